ECO eco1: status capture across a core reset (runs E1 and E2)
==============================================================

1. Cause
--------

``STATUS`` could read a mixture of old and reset values once, when a core
reset met a status capture by the APB side. The held status ``sts_data`` in
``lze_top_config`` was reset with ``rst_n`` while the APB side might be
capturing it. It is the status-direction twin of review finding A7. The
failing case, the fix and the bench runs on RTL are recorded in
``runs/status_capture.rst``.

2. Patch and netlist difference
-------------------------------

``eco/eco1/rtl.patch`` takes ``sts_data`` out of the reset and loads it only
when a transfer starts (``rst_n && sts_start``). From run E3 on, it also
changes how the lane's assertion ``a_no_load_in_record`` is armed (section
6), which synthesis does not see. ``eco/eco1/tb.patch`` adds
the resets run's case and its assertion. Neither the reference model nor the
constraints change. make applies both patches to a copy in
``build/eco1/src`` and synthesizes the copy with the top's own settings.

Synthesis restructured far more than the change: 1,191 register, macro and
port inputs of the top had a different cone structure after the patch,
though the design had 14,668 cells against 14,665 before. ``eco/eco1/cones.py``
therefore compares each endpoint's function by simulation over 2,048
patterns, half of them random and half near a common pattern, so that
compares of two registers find them equal often enough. Only the D inputs of
the 17 ``u_config.sts_data`` registers differ. Every new cone is then rebuilt
from the routed database's own nets, matched by structure or, where the
function is neither nearly always 0 nor nearly always 1, by simulated
function. The load enable ``rst_n && sts_start`` already existed in the
layout (net ``_08774_``), so the patch needs 17 AO32 cells and one
inverter, and frees the 17 AO32 cells of the old cones and the slew buffer
that drove them (``load_slew14906``).

The ECO's own targets in ``signoff/koel_lze_eco1.toml`` were set from the
patch's report, before run E1:

================  =======  ====================================================
Figure            Ceiling  Derivation
================  =======  ====================================================
cells_moved       0        The frozen placement
cells_added       24       18 from the patch, one buffer for the enable net,
                           which takes 18 new loads, and five in hand
cells_removed     20       18 cells left without loads, and two in hand
nets_rerouted     100      64 nets whose pins change (19 new, 45 that gain or
                           lose a pin), and about half as many again for
                           neighbours that the router rips up
================  =======  ====================================================

3. Steps
--------

``make eco1`` runs the steps below on the top that make rebuilt from release
1.1's files, after ``make eco1-start-check`` has compared it with release
1.1's digests (``runs/rebuild_repeat.rst``).

1. ``eco/eco1/connectivity.tcl`` lists the routed database's connections.
2. ``eco/eco1/cones.py`` writes the edit (``patch.tcl``) and its report.
3. ``eco/eco1/eco.tcl`` makes the new cells and nets, moves the register
   pins, removes the dead cells, takes each new cell to LVT and a cell of wide
   fanout to a stronger size, gives the new loads of an existing net a buffer
   of their own, places each new cell at its register or at the middle of its
   neighbours, takes the fill out, legalizes with every other cell locked,
   and puts the fill back where no new cell stands. New fill fills the gaps.
4. ``eco/eco1/eco_route.tcl`` removes the wires of the 64 touched nets, routes
   them, extracts, requires the changed registers to keep the flow's setup
   margin of 10 ps and positive hold, checks the placement and routing, and
   writes the final database, DEF, netlist and parasitics.
5. KLayout streams the GDS as for the flow's top.

The scan chains are unchanged, since no register was replaced or moved.

4. What failed on the way
-------------------------

- Change detection by cone structure selected 1,191 endpoints for a
  17-register change; detection moved to simulation.
- Full and half adders, with two outputs, read their own second output as an
  input and closed a loop in the simulation; inputs are now taken from the
  cell's input pins alone.
- The first edit rebuilt the whole new cone from synthesis: 29 cells of
  drive strength 1, and setup at -416 ps on the placement's estimate. Reuse by
  function brought it to 18 cells; routed and extracted, setup was still
  -96.1 ps, from an inverter of size 1 driving 17 loads and 18 new loads on
  the existing enable net. LVT, sizing and the buffer for the new loads gave
  +178.6 ps setup and +39.5 ps hold at the changed registers (run E1).
- A frozen exception for the removed fill matched nothing, since sign-off
  does not count fill cells, and failed its own item; it was removed.
- Gate-level simulation of the final netlist from random start seed 3 stops
  at 2 ns on the lane's ``a_no_load_in_record`` (section 6).

5. Results
----------

Run E1 is the ECO and a whole sign-off run of ``koel_lze_eco1`` in the
development build, whose rebuilt start equalled release 1.1's (run B2). Run
E2 is the same ECO in release 1.2's ``make signoff`` from an empty build
folder; its ECO'd DEF and netlist equal E1's. The table compares release
1.1's top (run T9) with E1, and the figures are sign-off's. Power and drop
of E1 come from a power and drop run beside it that counts the lanes with
the lane's own run, since E1's own run read no lane run.

===================================  ===============  ===============
Figure                               T9               E1
===================================  ===============  ===============
Cells added, removed, moved                           19, 18, 0
Cells resized                                         0
Nets rerouted                                         91
Setup slack, func and BIST, SS       +10.90 ps        +10.86 ps
Setup slack, func and BIST, TT       +140.02 ps       +139.99 ps
Setup slack, func and BIST, FF       +204.15 ps       +204.16 ps
Setup slack, shift, SS               +4,480.7 ps      +4,480.7 ps
Hold slack, every mode, SS           +39.91 ps        +40.06 ps
Hold slack, every mode, TT           +25.71 ps        +25.74 ps
Hold slack, every mode, FF           +14.83 ps        +14.83 ps
Power at the sign-off window         330.94 mW        330.94 mW
Top's drop                           1.572%           1.572%
Cell area                            3,711.05 um2     3,711.15 um2
Wire length                          1,179,098 um     1,179,207 um
DRC                                  0                0
===================================  ===============  ===============

The ECO's own check on extracted wires read +178.6 ps setup and +39.5 ps
hold at the 17 changed registers. Sign-off's frozen check passed ports,
pins, pin order, outline, clock tree, placement and the M8, V8 and M9
layers, so the grid is the one whose drop was signed off. The project's
checks on E2's layout passed: equivalence of both levels (the top against
the patched RTL), the scan shift through every chain, reset-X on RTL and
netlists, flat timing, SLVT (6.02%), the peak bound (VDD 2.269%, VSS
2.017% at 1.25 times) and both floorplan checks; the summed drop passed on
E1's power run (VDD 2.278%, VSS 1.843%). The floorplan check of the ECO'd
top failed once inside ``make signoff``, since its DEF was a prerequisite
and make then started the ECO on its own result; it passed when run again
after the rule was mended.

In E1, sign-off failed on ``gatesim`` (section 6) and on ``levels``, since
its lane run had been copied from release 1.1's build and had not judged
the rebuilt lane's GDS. E2, at the release bars with the lane's own run
L10, gave the same figures as E1 (setup +10.86 ps, hold +14.83 ps, 330.94
mW, 1.572%, DRC 0, frozen 19/18/0/91) and ended::

  SIGNOFF FAIL koel_lze_eco1 (not signed off): 30 passed; failed: gatesim; not applicable: antenna, rebuilt, faults

The summed drop of E2 with L10 passed (VDD 2.278%, VSS 1.843%).

6. Gate-level stop from a random start (run E3)
-----------------------------------------------

Sign-off's gate-level runs start every register at random with seeds 1 to 3,
and at ones. In E1 and E2, the final netlist of the ECO'd top stopped at
2 ns from seed 3 in every bench run::

  [2000] %Error: lze_lane.sv:220: Assertion failed in koel_lze_tb.dut.u_u_lane0.a_no_load_in_record: 'assert' failed.

Cause, by reasoning from the RTL: the core reset reaches the lane through
the top's two-stage synchronizer and the lane's reset register, all plain
flip-flops. From a random start these three hold values of their own for the
first three edges, so the lane's ``reset_n`` can be low for one or two cycles
and then high before the core reset arrives. The lane's assertion armed on
one low cycle and then judged ``ld_valid`` and ``ld_first`` from the loader,
which had not yet been reset. The design's state before its first reset is
arbitrary; only the check's arming was wrong. The synthesized netlist of the
patched RTL passed the same seed, and of seeds 1 to 120 only seed 3 stopped
the ECO'd netlist in the first 6 s of the errors run, so the stop depends on
which random values the simulator gives which register.

Fix: ``eco/eco1/rtl.patch`` also changes the lane's assertion, which now
starts once ``reset_n`` has been low for three cycles in a row; a core reset
of the specified length gives the lane far more. The assertion and its
arming logic drive nothing, so synthesis and the lane's layout, abstract and
views are unchanged. Review row A12 records it. Since the ECO'd top's
description names the patched copy's lane RTL, release 1.2's ``make
signoff`` signs off the lane (its release 1.1 layout) on the same copy
(``-D lane_design=build/eco1/lze_lane.json``), so that both runs read one
lane RTL. Every bench run passes on the patched copy (``make eco1-bench``),
and ``make eco1-lane-load-assertion`` sees the assertion still fire on a
load after a record's first beat and stay silent on a load into an idle
lane.

Run E3 took sign-off's gate-level group alone on the development build's
ECO'd top (rebuilt start equal to release 1.1's digests), once with a scratch
description that named release 1.1's lane RTL and once with the patched
copy (``runs/excerpts/eco1_gatesim_E3.txt``):

=========================================  ===================================
Lane RTL                                   gatesim
=========================================  ===================================
Release 1.1 (armed by one cycle)           FAIL, 12 of 24: every final run
                                           stops at seed 3 on the assertion
Patched copy (armed by three cycles)       PASS, 24 of 24
=========================================  ===================================

The top's own assertions (in the store, the distributor, the slot table and
the register file) arm the same way on one cycle of the synchronized reset.
They are in no netlist of the top; they run as RTL in the lane's gate-level
runs, from random starts, and passed there. They were left as they are.

7. Release 1.2 run (runs B4, L11, E4)
-------------------------------------

``make signoff SIGNOFF_ARGS=--release`` ran once on a clean clone of commit
14988b6, from an empty build folder, with nothing changed during the run:

- B4: both levels rebuilt from release 1.1's files; ``eco1-start-check``
  found both routed DEFs equal to release 1.1's digests. The ECO added 19
  cells and removed 18, and its final DEF and netlist are byte-identical to
  those of the development build's ECO (run E3).
- L11: the lane's release 1.1 layout, signed off on the patched copy's
  sources: SIGNOFF PASS at the release bars, figures equal to L10's.
- E4: the ECO'd top: SIGNOFF PASS at the release bars, 31 checks passed
  (frozen 10 of 10, goals 7 of 7, levels against L11, gate-level 24 of 24,
  DRC, record), none open. Setup +10.86 ps at SS, hold +14.83 ps at FF,
  power 330.94 mW, drop 1.572%, ECO 19 added, 18 removed, 0 moved, 91 nets
  rerouted: E1's figures.
- The project's checks on the same layouts, in the same run: all PASS
  (equivalence of both levels, the top against the patched copy; scan shift
  through every chain; reset-X on RTL and netlists; flat timing, insertion
  547.9 ps and skew 63.5 ps at SS; SLVT; summed drop VDD 2.278%, VSS
  1.843%; peak bound VDD 2.269%, VSS 2.017%; both floorplan checks).
  ``make signoff`` ended with status 0.

Excerpts are in ``runs/excerpts/release_1_2_signoff.txt`` and
``runs/excerpts/checks_release_1_2.txt``.
