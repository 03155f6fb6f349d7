Release 2.0
===========

Release 2.0 carries the STATUS fix of ECO eco1 in the RTL and lays both
levels out again on smaller outlines. The lane was sized in release 1.0 for
39,304 hold buffers and routed at 51.1% once release 1.1 had recovered them,
and the top's outline followed from the lanes'. The RTL and bench are
release 1.1's with eco1's patches applied, the constraints are unchanged,
and the locked outline goals are 28,300 um2 for the lane and 209,000 um2 for
the top.

1. Floorplan
------------

The lane's outline was derived again from release 1.1's routed lane (run
L9), 6,402 um2 of cells and 8,539 um2 of macros and taps. For 53% at routing
the core must hold 28,191 um2, which gives 153.792 by 183.87 um with a free
row at the south and north edges (section 9.1 of the specification). The
SRAMs keep their places against the south, west and east edges, so the
comparators' strip narrows by 2.59 um and the area north of the hash banks
by 3.78 um. The top's outline follows from the new lanes, the store column,
the 8.64 um clock strip, the 10.8 um channels and the 63.18 um spine, whose
height was checked against the buses that cross it (section 9.2). The bump
array was placed again over the new outline at 50 um, with every pad inside
the die and each pad's centre midway between two M9 straps, so that every
bump, VDD as well as VSS, feeds two straps of its net.

The new sections of the specification were reviewed before any layout
(review findings C1 to C6). None broke a target. The strap counts over the
smaller lane, the spine's track count and the clock reach were corrected.

The table compares the outlines.

==============================  =====================  ======================  ==========
Figure                          Release 1.2            Release 2.0             Limit
==============================  =====================  ======================  ==========
Lane outline                    156.384 × 187.65 um    153.792 × 183.87 um     1:1.2
Lane area                       29,346 um2             28,278 um2              28,300 um2
Top outline                     489.024 × 439.02 um    483.84 × 431.46 um      none
Top area                        214,691 um2            208,758 um2             209,000 um2
Bumps                           90 from (25, 25) um    90 from (13.7, 15.73)   none
==============================  =====================  ======================  ==========

2. Runs
-------

The runs of this release are given below, in the order in which they ran.
Runs L12 to T13 are development runs in build folders that began empty;
B5, L15 and T14 are the first release run; the later release runs are in
sections 7 and 8.

=====  ==================================================================
Run    What it decided
=====  ==================================================================
L12    The lane on the new outline: routed at 53.3%, sign-off failed only
       its record check, on the outline's area, which ``--record`` then
       wrote again
L13    A clock buffer of its own for port captures ahead of the mean, in
       the ECO; it missed the register it was meant for and was taken out
L14    L12 rebuilt exactly; SIGNOFF PASS (29 passed)
T10    The top on the new outline: detailed routing stopped at 4,115
       violations at the store's first gap
T11    M5 straps clear of the store's pin edges: routed with no violation;
       the flat check missed hold by 0.6 ps at two ingress inputs
T12    Inputs' hold guard in the flow: flat hold met, flat setup missed by
       23.1 ps in the BIST mode
T13    BIST setup repaired in the ECO: flat check passed; its figures were
       recorded for the release
B5     The release build from an empty folder: both levels equal to L14
       and T13
L15    The lane's release sign-off
T14    The top's release sign-off
=====  ==================================================================

3. Lane
-------

Run L12 placed the lane at 52.2% and routed it at 53.3% (the floorplan
check's routed bound is 52 to 54%). Global routing ended with 22 gcell edges
over the router's own capacity along the south edge at the window banks'
pin channels, where release 1.1 had 6, and detailed routing closed with no
violation. The lane's layout picture is ``lze_lane.png``.

Sign-off's worst setup path is still the port path from ``ld_first`` to
``u_load.rec_ready``, now at +17.7 ps against +3.5 ps in release 1.2. The
figures below are from the release run's lane (L15, equal to L12) at SS,
beside release 1.2's run L11.

==============================  ==============  ==============
Figure                          L11             L15
==============================  ==============  ==============
Reference register's clock      263.5 ps        276.9 ps
Input delay                     545.4 ps        545.4 ps
Data path                       270.8 ps, 13    258.4 ps, 11
                                cells           cells
Capture clock                   226.5 ps        242.4 ps
Lead of the capture clock       37.0 ps         34.5 ps
Setup time                      25.2 ps         26.0 ps
Slack                           +3.5 ps         +17.7 ps
==============================  ==============  ==============

The register's clock leads the port budgets' reference by 35 to 37 ps in
both releases. About 26 ps of that lead is the derates on the two clock
paths, late at the reference and early at the capture, which share no
common path to credit back, and the rest is the tree itself. The cone from
the port is what changed: in release 1.1 setup repair had put two inverters
behind the input buffer, and the cone took 13 cells and 270.8 ps, while on
the smaller lane it takes 11 cells and 258.4 ps, with the OR5 and AO32 near
its end as before.

Run L13 tried to move the register's clock edge at its cause. The ECO stage
gave each register that captures from a port near the setup limit, and is
clocked ahead of the registers' mean arrival, a clock buffer of its own. On
the routed wires of the flow's session the register's late arrival was not
ahead of the mean, since the lead is mostly derate, so the step buffered
another register (``u_select.u_token_fifo.tok_data[33]``) and left the path
as it was. The step was taken out, and run L14 rebuilt L12's layout exactly
(the same reports at every stage).

4. Top
------

Run T10 placed and globally routed the new top like release 1.1's, but
detailed routing stopped after eight rounds with 4,115 violations, most in
the store's first gap between x = 220 and 230 um, beside the pin edge of the
second SRAM column. The top's M5 straps cross the store's gaps at a 5.4 um
pitch from the die's west edge. With the store 2.592 um further west than
in release 1.1, a VSS and VDD pair stood 1.4 um from that column's pin edge
and another 0.1 um from the first column's, both inside the pin edges'
halos, where release 1.1 had them 4.2 and 2.7 um away. Run T11 moved the
M5 offset from 1.188 to 3.996 um, which puts the straps where they stood
against the store in release 1.1, and detailed routing closed with no
violation.

The project's flat check on L12 and T11 then failed hold at FF by 0.6 ps on
two ingress inputs (``s_axis_tuser[0]`` and ``[12]`` to the distributor's
``peek_user_q``), which sign-off's top run passed with +12.5 and +8.2 ps.
Input ports count their delay from the register nearest the mean clock
arrival. The top's sessions see only the top's own registers, while flat
with the lanes the mean lies among the lanes' 41,232 registers, 9 to 13 ps
earlier at FF. The top's flow therefore moves the stream and AXI4 inputs'
minimum delay 12 ps earlier in its repair sessions (``port_hold_guard``),
as it adds the hold guard, and run T12 was built with it.

Run T12 carried 1,034 more cells than T11, most of them hold buffers on the
inputs, and its flat check passed hold at every corner. It failed setup in
the BIST mode by 23.1 ps at SS, on the store's BIST compare from
``u_store.g_sram[8]``'s read data to ``u_store_bist.mismatch_q[8]``. The
ECO repaired setup against the functional constraints alone, in which the
BIST compare is not timed, and T12's own tree took two delay cells behind
its tap where T11 took three, so the top's registers were clocked about
20 ps earlier against the store's SRAMs. The ECO now repairs setup in each
mode that a level names in its own ECO script, and the top names the BIST
mode too. Run T13 ran the ECO again on T12's routing: it resized two cells
on that path (-21.2 to +11.3 ps in the ECO's session), and the flat check
passed in every mode (setup +8.5 ps in BIST and +33.3 ps in the functional
mode at SS, hold +12.6 ps at FF; insertion 549.8 ps and skew 48.5 ps at
SS). Its figures were written to the run record (``signoff.csv``) by the
sign-off command's ``--record`` on the size, placement, routing and power
checks, with the lanes of L14, before the release run.

The table gives the top's runs against release 1.2's T9/E4.

==============================  ==============  ==============  ==============  ==============
Figure                          E4 (rel. 1.2)   T11             T12             T13
==============================  ==============  ==============  ==============  ==============
Detailed route violations       0               0               0               0
Flow ECO session, setup/hold    not kept        +19.2 / +2.6    +11.6 / +4.6    +11.6 / +4.6
Sign-off setup at SS            +10.9 ps        +26.4 ps        not run         +9.1 ps (T14)
Sign-off hold at FF             +14.8 ps        +8.2 ps         not run         +12.8 ps (T14)
Flat setup, worst mode          met             met             -23.1 ps        +8.5 ps
Flat hold at FF                 +7.4 ps (T9)    -0.6 ps         met             +12.6 ps
Top's hold buffers              2,503           2,074           not counted     3,107
Top drop at the sign-off load   1.57 / 1.22%    0.89 / 1.15%    not run         1.36 / 1.44%
==============================  ==============  ==============  ==============  ==============

5. Hold gap
-----------

``make hold-gap`` compares the flow's hold slack at FF with sign-off's,
endpoint by endpoint. On the release run's layouts the largest gap among
the endpoints within 20 ps of the limit was 4.9 ps in the lane (281
endpoints, L15) and 1.5 ps at the top (131, T14), inside the guard of 8 ps.

The largest gap of all at the top was 84.1 ps, at the write enable of
``u_store.g_sram[2]`` (flow 129.4 ps, sign-off 45.3 ps), with the store's
address pins next, as in run H2. It is not a difference between the two
sessions. The flow's session times the functional mode, while the list
taken from sign-off holds each endpoint's worst slack over the three modes.
In the functional mode the enable comes from ``u_fetch.end_slot[1]`` and
sign-off reads 127.0 ps; in the BIST mode it comes from the BIST
controller's ``bist_we`` through the wrapper's multiplexer and sign-off
reads 45.3 ps. The flow repairs the BIST mode's hold in its own sessions,
whose constraints leave the test controls free.

``make hold-gap-path`` reports one path of one mode in both sessions side by
side, here the write enable of ``u_store.g_sram[6]`` from
``u_fetch.row_q[8]`` in the functional mode on T11
(``excerpts/hold_gap_path_T11.txt``). Cells, arcs, derates, the 8 ps
uncertainty and the SRAM's 50 ps hold check are the same in both. The flow's
own extraction gives a launch clock 2.0 ps earlier, a data path 3.5 ps
longer, an SRAM clock 1.4 ps earlier and 0.3 ps less pessimism removal, so
the flow reads 67.5 ps against 64.9 ps. The guard stays at 8 ps.

6. Release run
--------------

``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` ran once on a clean
clone of commit f0fb18c from an empty build folder, from 05:56 to 08:20 on
this machine. The lane's sign-off ran beside the top's flow, and the layout
checks beside the top's sign-off.

==============================  ==============================================================
Item                            Result
==============================  ==============================================================
Rebuild (B5)                    Both routed DEFs byte-identical to L14 and T13
Lane (L15)                      SIGNOFF PASS at the release bars, 29 passed
Top (T14)                       SIGNOFF FAIL, 29 passed, failed: electrical (5 pins over the
                                0.32 ns slew limit at SS, worst ``_25087_/C1`` and
                                ``_23234_/B2`` at 0.41 ns)
Project checks                  All passed: equivalence, scan, reset-X, flat timing, SLVT,
                                summed drop (VDD 2.029%, VSS 2.080%), peak bound (VDD
                                1.906%, VSS 1.749%), floorplan checks placed and routed
Hold gap                        4.9 ps (lane) and 1.5 ps (top) among endpoints within 20 ps
Hold buffers                    11,175; chain connections buffered 1.9% (lane), 0.8% (top)
==============================  ==============================================================

The top's slew miss was listed in signoff/pending. The hand-off views were
not built from these layouts. Excerpts are in
``excerpts/release_2_0_T14_signoff.txt`` and the two summaries of that run.

7. Slew on the routed top, and the second release run
-----------------------------------------------------

All five pins over the limit in T14 are on one net, ``net1427``, driven by
a BUFx2 (``max_length1427``) to four loads about 50 um south of it. After
detailed routing (``11_detail_route``) the net had 90 um of wire; the ECO's
own detailed route, which takes in the cells that the ECO resized, ripped it
up beside them and routed it again with 189 um, and its slew at SS rose
from under the limit to 0.37 ns at the driver and 0.41 ns at the far loads.
The ECO's slew step had run before that route, so it could not see it.

The ECO now extracts its routed wires again after its route, and gives
every net still over the session's limit (0.29 ns) the same repair as
before the route (a buffer or inverter driver made the strongest, else a
buffer halfway to the loads), then places and routes the change, up to
three rounds (``flow/eco.tcl``). Two ways were tried on a copy of T13's
routed database:

=====  ==================================================================
Run    What it decided
=====  ==================================================================
T15    The changed nets wired afresh through an incremental global route:
       it moved their neighbours too, and left 14 pins over 0.29 ns in
       the flow's session, up to 0.67 ns; not kept
T16    The repair taken in by the detailed router alone, as before the
       route: 8 pins, then 1, then none over 0.29 ns (3 drivers made
       stronger, 1 buffer halfway); sign-off's electrical and slack
       groups passed (worst slew 0.272 ns at SS, setup +9.1 ps, hold
       +12.8 ps)
B6     The release build of commit 2b0036c from an empty folder: the lane
       equal to L14, the top equal to T16
L16    The lane's release sign-off: SIGNOFF PASS, 29 passed
T17    The top's release sign-off: 29 passed, electrical passed (worst
       slew 0.272 ns), failed the record check alone
=====  ==================================================================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` ran on a clean clone
of commit 2b0036c from an empty build folder. Every project check passed
(equivalence, scan, reset-X, flat timing, SLVT, floorplan placed and routed,
summed drop VDD 2.029% and VSS 2.080%, peak bound VDD 1.906%). The top
gave SIGNOFF FAIL on its record check alone: the figure ``max_delays_ns``
was missing from ``signoff.csv``, since ``scripts/signoff_figures.py``,
which wrote that file from T14, had left it out. The generator now keeps
it, and the record was written again from L16 and T17 (commit 0c234ed).
T17's figures: setup +9.1 ps at SS, hold +12.8 ps at FF, 332.7 mW, drop VDD
1.36% and VSS 1.44%, DRC 0. Excerpt: ``excerpts/release_2_0_T17_signoff.txt``.

A rerun of the top's sign-off alone at commit 0c234ed on B6's layouts was
started and stopped when the machine's runs were stopped, before its end; it gave no
verdict and is not counted. The whole release target was run once more
instead (section 8). The hand-off views of this section were built from a
development build whose routed DEFs equal B6's (``make rebuild-check``
passed there), and every view read back.

8. Release run at commit 24f6d3f
--------------------------------

``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` ran once on a clean
clone of commit 24f6d3f from an empty build folder, from 14:58 to 17:10 on
this machine, with nothing installed by hand (the Python packages were
installed by make into the build folder). The commit holds the slew rounds
of the ECO (2b0036c) and the corrected record (0c234ed).

==============================  ==============================================================
Item                            Result
==============================  ==============================================================
Rebuild (B7)                    Both routed DEFs equal release 2.0's digests (``make
                                rebuild-check`` PASS), that is equal to L14 and T16
Lane (L17)                      SIGNOFF PASS at the release bars, 29 passed
Top (T18)                       SIGNOFF PASS at the release bars, 30 passed, record
                                compared (33 of 33 items), DRC 0, worst slew under the limit
Project checks                  All passed: equivalence (both levels), scan (both levels),
                                reset-X (RTL and netlists), flat timing, SLVT 6.08%, summed
                                drop (VDD 2.029%, VSS 2.080%), peak bound (VDD 1.906%, VSS
                                1.749%), floorplan checks placed and routed at both levels
Run record                      ``make signoff-record`` on L17 and T18 wrote
                                ``signoff.csv`` byte for byte as committed
==============================  ==============================================================

The target ended "signoff: both levels and every check passed". Excerpt:
``excerpts/release_2_0_signoff.txt``; summaries:
``excerpts/lze_lane_summary.txt`` and ``excerpts/koel_lze_summary.txt``.
From the same build folder came ``make timing-reports`` (``timing.rst``, each
session within its tolerance of the run's slack), ``make ir-maps`` (the four
drop maps), ``make bump-table`` (``doc/bumps.csv``, unchanged), ``make
buffer-census``, ``make hold-gap``, ``make grid-summary``, ``make
pin-summary`` and ``make handoff``, and the layout pictures ``koel_lze.png``
and ``lze_lane.png`` are the build's own.

The table compares release 2.0 (this run) with release 1.2 (commit 14988b6,
runs L11 and E4; the flat figures of release 1.2 are those of T9 and E4 as
given in its timing report). Times in ps; setup at SS and hold at FF unless
named. Power and drop rest on typical-only SRAM models and are estimates.

=========================================  =========================  =========================
Figure                                     Release 1.2 (L11, E4)      Release 2.0 (L17, T18)
=========================================  =========================  =========================
Lane area                                  29,346 um2                 28,278 um2
Lane utilization at routing                51.1%                      53.3%
Top area                                   214,691 um2                208,758 um2
Lane cells after synthesis                 31,675                     31,675
Top cells after synthesis                  14,651                     15,518
Cell area, lane / top                      6,402 / 3,711 um2          6,456 / 3,848 um2
Placed logic cells, both levels            171,291                    175,540
Hold buffers, both levels                  8,631                      11,175
Chain connections buffered, lane / top     1.8% / 1.0%                1.9% / 0.8%
Lane setup, func SS / TT / FF              +3.5 / +93.3 / +141.3      +17.7 / +108.0 / +154.9
Lane hold, func SS / TT / FF               +30.4 / +16.3 / +7.2       +33.3 / +22.0 / +12.5
Top setup, func SS / TT / FF               +10.9 / +140.0 / +204.2    +9.1 / +130.9 / +198.5
Top hold, func SS / TT / FF                +40.1 / +25.7 / +14.8      +40.6 / +24.0 / +12.8
Setup, bist and shift at SS (lane, top)    +3.5, +10.9 / +3639.9,     +17.7, +9.1 / +3654.1,
                                           +4480.6                    +4372.5
Flat setup, worst mode at SS               +40.7                      +8.5 (bist)
Flat hold at FF, worst mode                +7.4 (shift)               +12.6
Insertion, flat, SS / TT / FF              547.9 / 412.7 / 339.0      549.8 / 413.9 / 339.9
Skew, flat, SS / TT / FF                   63.5 / 40.3 / 27.6         48.5 / 28.7 / 19.7
Top drop at the sign-off load, VDD / VSS   1.57% / 1.22%              1.36% / 1.44%
Lane drop at its sign-off load             0.25%                      0.27% / 0.23%
Summed drop at 1.25 times, VDD / VSS       2.278% / 1.843%            2.029% / 2.080%
Power, lane / top                          58.0 mW / 330.9 mW         58.3 mW / 332.7 mW
DRC, lane / top                            0 / 0                      0 / 0
=========================================  =========================  =========================

Worst paths. The lane's worst setup path is the port path from ``ld_first``
to ``u_load.rec_ready`` (+17.7 ps, section 3), limited by the port budget
and the capture register's clock lead of 34.5 ps, about 26 ps of it the
derates on two clock paths without a common part. The top's worst setup
path at SS is +9.1 ps (``timing.rst`` and
``excerpts/timing_paths_koel_lze_SS.txt``); the flat check's worst is the
store's BIST compare at +8.5 ps (section 4). The worst hold paths of both
levels at FF are inputs with a minimum delay of 0 (+12.5 and +12.8 ps).

The hold gap on these layouts (``make hold-gap``) is as in section 5:
4.86 ps in the lane among 281 endpoints within 20 ps of the limit, and
1.51 ps at the top among 131, inside the 8 ps guard; the largest gap of all,
84.06 ps at the store's write enable, is the mode difference explained
there.
