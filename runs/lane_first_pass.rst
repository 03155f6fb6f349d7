Lane first pass to GDS
======================

The lane was taken from its placed database (``8_detail_place``) through the
clock tree, global and detailed routing and fill to GDS, and its views (LEF,
Liberty at SS, TT and FF, netlist, SPEF) were written from the routed lane.
Repair after the tree loads SS and FF together.

1. Clock tree
-------------

The tree is built on the lane's clock net with BUFx12f to BUFx4f buffers, clock
wires estimated on M5 and skew bounded at 25 ps. Four ways of clocking the
eight SRAMs were tried at the tree stage. The table gives the mean clock
arrival, midway between early and late, at SS.

=============================================  ==========  ==========  ============
SRAM clock pins                                Registers   SRAMs       Hold buffers
=============================================  ==========  ==========  ============
Off the net, then on the nearest leaf net      256 ps      284 ps      4,075
Off the net, own BUFx4f under the leaf's feed  256 ps      284 ps      3,723
Off the net, own BUFx8 two levels up           257 ps      289 ps      3,859
Left on the net for the tree builder           282 ps      282 ps      3,549
=============================================  ==========  ==========  ============

Hung on the tree after the build, the SRAMs came 30 ps after the registers
that drive their inputs, which costs hold, and the nearest leaf could lie
behind a clock gate, which would gate an SRAM with an unrelated enable. Left
on the net, they were balanced with the registers within 10 ps, so the lane
keeps them there. The tree costs 26 ps of insertion against the hung variant.

2. Repair after the tree
------------------------

A hold margin of 20 ps at FF asked for 7,611 buffers and stopped at the
buffer limit (RSZ-0060). At 10 ps it took 3,190 at the tree and 1,535 more on
global routes, mostly on scan paths (Q to SI) and SRAM inputs.

The first global-route run showed -211 ps of setup and -238 ps of hold.
The paths had port delays without the mean clock arrival (``output external
delay -545.4`` from a clock at 0), because the stage read the constraints
before it marked the tree as built. Every stage after the tree now sets that
mark before it reads them, and the same run then showed -100 ps before
repair and +8.9 ps after it.

3. Fill
-------

Fill with the two filler cells alone put 358,677 instances into the lane.
Decap cells first brought that to 69,007, with the router's check still
clean after fill.

4. Sign-off
-----------

The first full run of the sign-off command on this layout gave the results
below.

==============================  =============================================
Group or figure                 Result
==============================  =============================================
Setup, worst over modes (SS)    +32 ps (func and bist), +3.67 ns (shift)
Hold, worst over modes (FF)     +6.8 ps
Clock latency, skew (SS)        265 ps, 21 ps
DRC, LVS, routing, grid         pass (0 router markers)
electrical                      fail: 7 ports wired into logic without a buffer
bench and what needs it         error: the store SRAM had no model entry
record                          error: no row in runs/signoff.csv
==============================  =============================================

The lane's sign-off configuration now names the store SRAM's model, which
the top's bench builds, and the tree stage puts a buffer on every port.
The second run (L2) judged every group. The table gives its results.

==============================  =============================================
Group or figure                 Result
==============================  =============================================
Setup, func and bist            +22 ps (SS), +112 ps (TT), +157 ps (FF)
Setup, shift                    +3.66 ns (SS)
Hold, every mode                +22.7 ps (SS), +18.0 ps (TT), +8.3 ps (FF)
Clock latency, skew, slew       262 ps, 19 ps (SS), 30 ps
electrical, DRC, LVS, routing   pass (0 router markers, 0 deck markers judged)
bench, coverage, mutants        pass (record 2,144 cycles, load 655 cycles)
Power at the peak window        58.4 mW, of which the SRAMs 41.4 mW
ir                              fail: 0.81% VDD, 0.75% VSS (limit 0.5%)
gatesim                         fail: the errors test on the routed netlist
==============================  =============================================

The drop peaks at 5.7 mV beside the west window and hash banks (x 40 to
60 um), where the SRAMs draw their current through the M5 straps that cross
their M4 supply pins. The routed netlist's simulation of the errors test
reports egress beats for a record that is not open, after the reset in the
middle of that test (``egress beat for stream 15, tenant 61, which has no
open record``, cycle 7,821 on); the synthesized netlist passes the same
test, and the equivalence check passes on the routed netlist.

5. Grid and timing ECO (L3)
---------------------------

The drop of run L2 peaked where the SRAMs take their current through the M5
straps that cross their M4 supply pins. The M5 strap pitch over the lane was
halved, which took the drop from 0.81% to 0.31% of the supply. A timing ECO
stage was added after detailed routing. It reads the router's extracted
wires, repairs setup against the functional constraints with a 10 ps margin
and hold at SS and FF, and routes the changed nets again. Run L3 stopped at
GDS. Its figures in the run table come from the flow's own estimate after
global routing.
