Sign-off of both levels
=======================

Both levels were rebuilt from the committed files, first on the outlines of
the first full pass (runs L4 and T4) and then on the lane outline set again
from that pass (runs L5 to L6 and T5 to T6). Each level was judged by the sign-off
command in all three modes at SS, TT and FF, the lane first, since the top
reads the lane's run. Each run used its own output folder, and the layout
steps ran at a fixed thread count.

1. First outlines (L4, T4)
--------------------------

The lane (152.064 by 182.25 um) routed with no violation. Its sign-off run
failed two checks.

=============  ======================================================================
Check          Finding
=============  ======================================================================
gatesim        Every run failed when the registers started at all ones.
record         The power window moved with the added store BIST run, and cell area
               grew with the new grid (6,936 against 6,620 um2).
=============  ======================================================================

The gate-level runs stopped in the first cycle::

    %Error: lze_store.sv:76: Assertion failed in koel_lze_tb.dut.u_store.a_load_meets_no_fetch

The store's assertion was armed by the core reset that its own
synchronizer delays, so it judged the arbitrary state before the first
reset. The store's, distributor's and slot table's assertions now start once a
reset has been applied, and the lane's gate-level runs then passed (24 of 24,
synthesized and final netlists).

The top (480.384 by 428.22 um) passed every check but two: ``levels``, because
the lane's run had failed, and ``record``, which had no row for the top yet.
Its figures were as follows.

==========================  ==========  ==========  ==========
Figure                      SS          TT          FF
==========================  ==========  ==========  ==========
Setup slack, func and bist  +16.6 ps    +145.1 ps   +213.5 ps
Hold slack, every mode      +48.4 ps    +32.5 ps    +18.9 ps
==========================  ==========  ==========  ==========

Its static drop was 1.69% (11.8 mV) over the bumps, with no DRC violation
(327,042 markers of the rules that stock blocks break too, not judged).

2. Lane outline from the first pass
-----------------------------------

The floorplan check on the routed lane read::

    FAIL utilization: 56.0% of 27632 um2 (cells, taps and macros over the core); target 53%

The clock tree and repair had added more than the outline allowed for. The
lane is now 156.384 by 187.65 um (1:1.1999), 5.9% more core, and the top grew
by two lane widths and heights to 489.024 by 439.02 um. The routed lane then
read 52.8%.

On the larger top one path missed setup at SS after the ECO stage::

    u_fetch.u_ar_gate.u_cell/ENA (ICGx1_ASAP7_75t_R) 1178.2 1202.0  -23.8 (VIOLATED)

``m_axi_arready`` reached the enable of the clock gate in front of the AXI4
address register, whose clock arrives 198 ps before the registers' mean. The
fetch now raises a burst request only when none is pending, so
``m_axi_arready`` drives ``m_axi_arvalid`` alone. A request every other cycle
is far more than 16-beat bursts need, and the bench's fetch figures did not
change. The ECO stage then closed at +10.6 ps setup and +19.3 ps hold on the
router's extracted wires.

The RTL was frozen after this change, at commit 5ef6873.

3. Final runs (L6, T5, T6)
--------------------------

Both levels were built again from commit 48de992 in an empty build folder,
at four layout threads, and judged again. The lane's run L6 gave the same
figures as L5, and the top's layout picture was the same file as before.
The lane passed every check.

The top's run T5 passed every check but ``levels`` and ``record``, which
failed only because their open items were still listed::

    fail pending/*: nothing fails under the pending row koel_lze:levels: remove the row
    SIGNOFF FAIL koel_lze (not signed off): 28 passed; failed: levels, record

T5 wrote the top's figures into the run record, and both items were closed.
Run T6 then compared its figures with that record and gave the verdict
below.

::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS koel_lze: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The table gives the worst slack of each mode and corner at both levels,
over register and port paths.

======  =======  ============  ============  ============  ============
Mode    Corner   Lane setup    Lane hold     Top setup     Top hold
======  =======  ============  ============  ============  ============
bist    FF       +156.6 ps     +14.6 ps      +178.5 ps     +17.5 ps
bist    SS       +24.3 ps      +28.2 ps      +8.1 ps       +53.0 ps
bist    TT       +108.1 ps     +23.4 ps      +115.4 ps     +33.4 ps
func    FF       +156.6 ps     +14.6 ps      +178.5 ps     +17.5 ps
func    SS       +24.3 ps      +28.2 ps      +8.1 ps       +53.0 ps
func    TT       +108.1 ps     +23.4 ps      +115.4 ps     +33.4 ps
shift   FF       +3793.0 ps    +14.6 ps      +4643.4 ps    +17.5 ps
shift   SS       +3660.7 ps    +28.2 ps      +4277.1 ps    +53.0 ps
shift   TT       +3744.5 ps    +23.4 ps      +4512.8 ps    +33.4 ps
======  =======  ============  ============  ============  ============

The drop at peak was 0.26% on each of the lane's rails, and 1.58% (VDD) and
1.17% (VSS) at the top over the bumps' feed points. DRC found no violation at either level
(the deck's markers in rules that stock blocks break too are not judged).
The run summaries are in ``excerpts/lze_lane_summary.txt`` and
``excerpts/koel_lze_summary.txt``, and the project's checks on the same
layouts in ``excerpts/checks.txt``.
