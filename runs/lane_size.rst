Lane size against COMPARATORS
=============================

The lane was synthesized at commit 48de992 with ``COMPARATORS`` at 1 and at
2, with the same constraints and libraries (SS, LVT and RVT), to see which
setting comes nearest the planned 24,000 cells. The RTL accepts only 1 or 2
(the specification, section 2, gives the reasons for leaving out 3 and 4).
The table gives the synthesis report's counts.

===========  ======  =========  ===========  ==================
COMPARATORS  Cells   Registers  Area (um2)   4 KB record
===========  ======  =========  ===========  ==================
1            25,571  9,693      12,699       4,096 cycles or more
2            31,253  10,308     13,408       2,144 cycles (bench)
===========  ======  =========  ===========  ==================

One comparator comes nearer the planned size, but it issues one position a
cycle, so a 4 KB record takes at least 4,096 cycles against the
requirement of 2,600. The lane keeps 2, and its 31,253 cells (31,245 as the
sign-off command counts them) stay an open item against the plan. The run
with 1 was not placed, and its record cycles are the bound that one position
a cycle gives, not a bench figure.
