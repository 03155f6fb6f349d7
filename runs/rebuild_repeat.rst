Rebuild of release 1.1 (runs B1 to B3)
=======================================

1. Cause
--------

ECO eco1 starts from the routed top that make rebuilds from release 1.1's
files, so the rebuild must give release 1.1's layouts. ``make
eco1-start-check`` compares each level's rebuilt routed DEF with a digest of
release 1.1's (``eco/eco1/start/``, written by ``scripts/def_digest.py`` from
the release build of commit c800c6d).

The first rebuild (run B1, ``make route-top views-lane`` on an empty build
folder at commit 5710399, four threads a step, 19 minutes, on a machine that
ran other jobs beside it) gave the lane exactly, but not the top::

  FAIL build/koel_lze/12_final.def against eco/eco1/start/koel_lze.digest: COMPONENTS item 6 FILLER_0_3162 differs (225,876 items, digest 226,189)
    also: NETS item 12 _00012_ differs (29,253 items, digest 29,820)

Every stage of the top up to detailed placement was the same as release
1.1's. The logs of the clock tree stage agree up to the first pass of setup
repair, where that pass resized 3,608 cells against release 1.1's 3,603,
from the same netlist, placement, tree and slack (-227.3 ps). From there the
two runs part: 212 buffers inserted against 197, 7,854 cells resized against
7,743, and 1,909 hold buffers against 1,917.

2. Diagnosis
------------

The clock tree stage was run four times more from B1's placed top, on a
quieter machine: twice on four threads and twice on one. All four gave
release 1.1's tree stage exactly (the same DEF, apart from its date line).
Each of the other stages that repair timing was then run on one thread from
release 1.1's own inputs, and each gave release 1.1's result exactly.

==================  =======  ===================  =======================
Stage, level        Threads  Result               Wall time of its steps
==================  =======  ===================  =======================
9_cts, top          4, 4     release 1.1's        33 s
9_cts, top          1, 1     release 1.1's        69 s
9_cts, lane         1        release 1.1's        76 s (30 s on four)
10_global_route,    1        release 1.1's        57 s (23 s on four)
lane
11_eco, lane        1        release 1.1's        25 s (9 s on four)
10_global_route,    1        release 1.1's        144 s (76 s on four)
top
11_eco, top         1        release 1.1's        84 s (41 s on four)
==================  =======  ===================  =======================

Timing repair on several threads therefore depends on how the threads are
scheduled, which a busy machine changes. Repair on one thread gives the
result that the quiet runs on four threads gave, which is release 1.1's.
The release record saw the top differ between runs H5 and T9 as well. The
same cause is likely there, but it was not shown.

3. Fix
------

The stages that repair timing (tree, global route and the flow's own ECO)
run on one thread at both levels (``REPAIR_THREADS`` in ``mk/flow.mk``).
The other stages keep four. The flow's scripts are unchanged, and the
rebuild takes about five minutes more.

4. Result
---------

Run B2 rebuilt the top from the tree stage on, from B1's placed top, which
equals release 1.1's. In B2 the one-thread setting also reached detailed
routing and the final stage, which ran on one thread too; the setting has
since been kept to the repair stages alone (make's private variables). The routed DEFs of both
levels then equal release 1.1's::

  PASS build/lze_lane/12_final.def against eco/eco1/start/lze_lane.digest: ... COMPONENTS 112,047, PINS 481, SPECIALNETS 2, NETS 37,574
  PASS build/koel_lze/12_final.def against eco/eco1/start/koel_lze.digest: ... COMPONENTS 226,189, PINS 774, BLOCKAGES 5, SPECIALNETS 2, NETS 29,820
  eco1-start-check PASS 9 s

The rebuild of the top from the tree stage on took 34 minutes, most of it
in detailed routing on one thread.

Run B3 is the rebuild inside release 1.2's ``make signoff`` from an empty
build folder, on a clean clone, with the setting kept to the repair stages.
Both levels again equal release 1.1's::

  PASS build/lze_lane/12_final.def against eco/eco1/start/lze_lane.digest: ... COMPONENTS 112,047, PINS 481, SPECIALNETS 2, NETS 37,574
  PASS build/koel_lze/12_final.def against eco/eco1/start/koel_lze.digest: ... COMPONENTS 226,189, PINS 774, BLOCKAGES 5, SPECIALNETS 2, NETS 29,820
  eco1-start-check PASS 7 s

5. Bad input
------------

``make eco1-start-check-bad`` writes a digest of a small hand-written DEF
(``tests/cases/def_digest_bad``) and alters a copy three ways: one component
moved by a site, one net's wire lengthened, and the file cut short. Each
altered copy fails the compare, which names the altered item::

  FAIL .../move_component.def against .../lane_case.digest: COMPONENTS item 5 u_hasher.hash_q\[1\]$_DFF_P_ differs (10 items, digest 10)
  FAIL .../reroute_net.def against .../lane_case.digest: NETS item 4 hash_d\[1\] differs (5 items, digest 5)
  FAIL .../truncate.def against .../lane_case.digest: truncated: the DEF ends at line 81 inside NETS after item 5

A digest stores one byte per item and a 48-bit hash per block of 48 items,
so about one changed item in 256 is named only by its block. Whether a
section differs at all rests on its full SHA-256.
