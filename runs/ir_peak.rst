Drop at the requirements' peak
==============================

The requirements measure the static drop at 1.25 times a peak in which every
lane runs incompressible records while the store fetches one image and loads
another. The design never overlaps a fetch and a load, so the sign-off
windows hold one store stream (three lanes on records and a fetch), and the
loader and its bus were missing from the drop (review finding A3). This run
bounds the requirements' peak with the project's own solve on the closure
layouts, the routed top of run T7 with the lane of run L7. It replaces the
bound of runs L6 and T6.

1. Method
---------

The workload was run on the routed top's netlist, with the lanes' RTL, the
kit's combinational cell models and the bench's SRAM, clock gate and flop
state models. It passed (``BENCH PASS``, 25 egress records, 0 errors) and
placed the load that follows the last fetch of the random records::

    6354.075 ns cycle 6982: fetch of tenant 13 ends
    9013.095 ns cycle 9904: tenant 13: fetch cycles 6271 to 6982, record beats into the lane from cycle 7637
    FIGURE load_cycles 655

The top's activity was dumped over those 655 cycles (6,354.075 to 6,949.470
ns) and its instance power taken at TT with the extracted parasitics, with
every one of the 110,983 pins annotated. The load stream is the loader's 329
cells and the 1,724 buffers and inverters of the load bus (1,462 buffers and
262 inverters), traced from the lanes' ``ld_*`` pins to the first cell of
another kind.

The load of the solve is the sign-off window's instance power of run T7, in
which each cell of the load stream takes the larger of its two window powers.
Every store SRAM adds the requirements' 4.0 mW for an access every cycle, and
every lane draws the lane's peak power of run L7 (58.48 mW) at its M6 pins.
The lane's own drop is its worst rail of run L7, 1.63 mV, taken for both
rails. Both lane figures were read from run L7's sign-off report. Both rails
were solved on the routed top grid with the sign-off configuration's bump feed
points as sources. The top's worst drop and the lane's own worst drop of run L7 were added,
scaled by 1.25 and held to 3%.

2. Workload failure on the closure netlist
------------------------------------------

With the kit's sequential models, the first run on the netlist of run T7
failed the workload on the four phrase records (10 errors), while the random
and two_positions records passed::

    error: 18083.975 ns cycle 19872: stream 13 record 10: token 0 is 0342a290, expected 80040547
    error: 19933.095 ns cycle 21904: stream 13 record 10: 1162 tokens, expected 521

The sign-off gate-level run of the same netlist passes this workload. The
fetch address was not the cause, because a dump of the failing run shows the
tenant 0xb0 fetch at ``0x5C_8A58_0000``, the image base plus 0xb0 times 32 KB. Every one
of the 72 combinational cell types of the netlist was also proven equal to
its Liberty function by a SAT miter, with no difference.

The cause is the kit's flop primitive (``altos_dff``) under the simulator. Its
state is updated by a blocking assignment in the active region, while the
lanes' registers and the SRAM models update in the nonblocking region. Clocks
reach the flops through the routed tree and the clock gates with zero delay,
so a flop whose clock is evaluated after its driver's takes the driver's new
value on the same edge. A chain of five scan flops on clocks of different
buffer depth, one of them gated, showed it at once. A one entering the chain
reached the second stage at the first edge and the last three at the second,
where one stage an edge is expected. With the primitive replaced by a module
that updates in the nonblocking region, the same chain moved one stage an
edge. Which pair of flops corrupted the phrase records was not traced.

The harness now copies the kit's models with that primitive removed and its
instances named, and takes the bench's module in its place. The copy stops
when any other use of the primitive is left, and it was seen to do so on a
model file whose instances were spaced differently. The workload then passed
on the same netlist with 0 errors. The earlier bound of run T6 was taken with
the old models, whose workload run passed, so its activity may include such
a race.

3. Result
---------

The solve's figures are given below for runs L6 and T6 (old models), for
the closure runs L7 and T7 and for release 1.1's runs L9 and T9. They rest on
the typical-only SRAM models, so they are estimates.

=========================================  ==================  ==================  ==================
Figure                                     Runs L6 and T6      Runs L7 and T7      Runs L9 and T9
=========================================  ==================  ==================  ==================
Top load                                   336.22 mW           336.22 mW           334.12 mW
Lane's peak power                          58.41 mW            58.48 mW            58.02 mW
Loader and load bus, cells                 1,994               2,053               1,866
Loader and load bus, load window           3.30 mW             3.36 mW             3.28 mW
Top drop, VDD                              11.00 mV (1.571%)   11.01 mV (1.573%)   10.93 mV (1.561%)
Top drop, VSS                              9.56 mV (1.366%)    9.57 mV (1.367%)    9.52 mV (1.360%)
Lane's own drop                            1.82 mV (0.260%)    1.63 mV (0.233%)    1.78 mV (0.254%)
Both levels at 1.25 times, VDD             2.289%              2.258%              2.269%
Both levels at 1.25 times, VSS             2.033%              2.001%              2.017%
=========================================  ==================  ==================  ==================

The report of the bound read::

    part                                            mW
    top cells, peak window                       14.03
    added for the load stream                     3.26
    store SRAMs with the access figure           85.02
    lanes, 4 at 58.48 mW                        233.91
    total                                       336.22
    stream instances 2053, of which 2053 draw power
    load 336.22 mW, supply 0.7 V, scale 1.25, limit 3%

    rail    top mV   top %  lane mV  lane %   sum %  x1.25 %  worst point of the top
    VDD      11.01   1.573     1.63   0.233   1.807    2.258  (410.8, 146.8) um u_lane2
    VSS       9.57   1.367     1.63   0.233   1.601    2.001  (4.8, 0.8) um trunk_root
    IR PEAK PASS
    ir_peak PASS 9 s, koel_lze.def with build/signoff/koel_lze and build/signoff/lze_lane

The load stream draws 3.36 mW in the load window, 3.26 mW more than in the
sign-off window. Both worst points are where run T6 had them. The VDD worst
point is at lane 2's pins. The VSS worst point is the clock trunk's first
buffer at the southwest corner, 74 um from the nearest VSS bump. The solve
with the load stream left at its sign-off window power was not repeated for
run T7.

On release 1.1's layouts, the routed top of run T9 with the lane of run L9,
``make ir-peak`` ran in the same ``make signoff`` as the sign-off runs. The
workload passed on the netlist (``BENCH PASS``, 25 egress records, 0 errors,
``load_cycles`` 655) over the same window, 6,354.075 to 6,949.470 ns, with
every one of the 103,412 pins annotated. The load stream is the loader's 329
cells and 1,537 cells of the load bus (1,275 buffers and 262 inverters),
fewer than in T7 mainly because the bus now carries 4 hold buffers in place
of 191. Its report read::

    part                                            mW
    top cells, peak window                       13.83
    added for the load stream                     3.18
    store SRAMs with the access figure           85.02
    lanes, 4 at 58.02 mW                        232.10
    total                                       334.12
    stream instances 1866, of which 1866 draw power
    load 334.12 mW, supply 0.7 V, scale 1.25, limit 3%

    rail    top mV   top %  lane mV  lane %   sum %  x1.25 %  worst point of the top
    VDD      10.93   1.561     1.78   0.254   1.815    2.269  (410.8, 146.8) um u_lane2
    VSS       9.52   1.360     1.78   0.254   1.613    2.017  (4.8, 0.8) um trunk_root
    IR PEAK PASS
    ir_peak PASS 6 s, koel_lze.def with build/signoff/koel_lze and build/signoff/lze_lane

The worst points are those of T7. The lane's own drop rose from 1.63 to
1.78 mV, and the sum on VDD by 0.011% to 2.269%, still 0.73% within the limit.

4. Failure on a bad input
-------------------------

``make ir-peak-bad`` gives every lane the power of four lanes (233.6 mW) and
must fail on VDD. It did on run T7::

    rail    top mV   top %  lane mV  lane %   sum %  x1.25 %  worst point of the top
    VDD      43.86   6.266     1.82   0.260   6.526    8.157  (410.8, 146.8) um u_lane2
    VSS      30.90   4.415     1.82   0.260   4.675    5.843  (86.8, 146.6) um u_lane0
    FAIL VDD: 8.157% at 1.25 x peak, over 3%
    FAIL VSS: 5.843% at 1.25 x peak, over 3%
    IR PEAK FAIL
    ir_peak: failure detected as expected

An earlier form of the solve, which read the lane's voltage files, was also
seen to fail with ``ir_peak FAIL`` when they were missing.

5. Run times
------------

At four threads, on the machine under the load of other jobs, the netlist
simulation's build took 13 minutes, each workload run 16 s, the window's power
about 1.5 minutes and the solve with its report 9 s. ``make ir-maps`` takes about 30 s.

6. Not checked
--------------

The two store streams were measured in separate windows and added cell by
cell, because the design cannot run them together. Cells of the store's read
path outside the traced load bus keep their power of the sign-off window. The
lanes keep the power of the lane's own peak window, which runs records, not a
load. The activity run used Verilator, because the team's simulator failed the
workload at its first fetch, on the RTL too. The replaced flop model drops
the primitive's unknown states, which a two-state run cannot show anyway. In
run T6 the east lanes' pins drop 2.3 mV more on VDD than the west lanes' (11.1
against 8.7 mV), which was not traced for run T7 or T9, where it is 10.8 and
11.0 mV against 8.5 and 8.7 mV. ``make ir-maps`` was not rerun on runs L7 and
T7. It was run on L9 and T9, and ``make ir-peak-bad`` was not.

For runs L7 and T7 the flow was not rerun. The solve read the routed DEF, parasitics and lane
views of runs T7 and L7 in place, read only, with the top's netlist copied
into the build folder, and the sign-off folders of both runs after their
ends.
