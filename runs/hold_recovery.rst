Hold buffer recovery
====================

Release 1.0 signed off with 39,304 hold buffers among its 202,881 placed
logic cells, and 18,589 repair buffers. This record gives the cause, the
attempts H1 to H5 and the release runs L8, T8, L9 and T9 that followed.

1. Cause
--------

``make buffer-census`` on the release 1.0 layouts (L7, T7) counted the hold
buffers by what their chains serve (``census_release_1_0/``).

==========================  ===========  ===========
Hold buffers                Lane (each)  Top
==========================  ===========  ===========
All                         8,528        5,192
Serving a scan input (SI)   6,846        1,699
Serving a data input (D)    1,421        2,629
Serving an SRAM pin         167          336
Other gate inputs           94           528
Chain connections with one  55.9%        32.8%
==========================  ===========  ===========

Four fifths of the lane's hold buffers served scan inputs, on chains stitched
by location before the clock tree. The ten worst SI hold paths at FF were
connections between clock leaves, captured 21 to 29 ps (lane) and 42 to 46 ps
(top) later than launched, as in these lines of ``paths_lze_lane_func_FF.txt``::

       slack   launch  capture  skew   path
    1   14.6    139.0    168.0  29.0   match_distance[1] -> s7_distance[18]
    2   14.7    136.8    162.1  25.3   s0_bytes[56] -> issue_bytes[80]

Hold repair then aimed at 10 ps above the 8 ps uncertainty after the tree and
global routing and at 15 ps in the ECO, and the router's repair padded every
end that met that aim narrowly, for crosstalk that sign-off does not time.
The derates are in the SDC already. The cause was confirmed: chains ordered
without regard to the clock leaves, and margins stacked on the uncertainty.

2. Attempts
-----------

Each attempt rebuilt both levels with four threads a step (H1's top with
eight), and was judged by the sign-off command's slack and electrical groups
alone (``--only slack,electrical``), which set the worst slack below.

=====  ===========================================  ========  ========  ==================  ==================
Run    Change                                       Lane      Top       Lane setup / hold   Top setup / hold
                                                    hold buf  hold buf  (sign-off)          (sign-off)
=====  ===========================================  ========  ========  ==================  ==================
H1     chains by clock leaf after the tree;         2,012     1,991     +3.2 / +12.8 ps     not run (flow:
       margins 5 ps (tree, global route) and 3 ps                                           +11.4 / +10.6 ps)
       (ECO), padding on
H2     margin as a 3 ps guard on the hold           1,460     1,885     +13.4 / +1.0 ps,    +10.4 / +4.6 ps
       uncertainty, padding off                                         ``ld_valid``
                                                                        without a buffer
H3     guard 5 ps, port nets untouchable            1,536     stopped   stopped (flow:      --
                                                                        -5.0 ps setup)
H4     guard 8 ps, bare inputs buffered again       1,835     stopped   stopped (flow:      --
                                                                        -3.9 ps setup)
H5     H4, an inverter accepted at a port, and the  1,532     2,376     +3.5 / +7.2 ps      see below
       new buffer set before the last setup repair
=====  ===========================================  ========  ========  ==================  ==================

H1 ordered each chain by clock leaf once the tree was built (section 6.3 of
the specification) and lowered the margins. The lane's hold buffers fell from
8,528 to 2,012, but 866 of them were the router's padding at global routing
of ends that met the aim already (``RSZ-9495``).

H2 moved the margin into the SDC as a guard on the hold uncertainty, which
only the flow's sessions add, and set the router's own margin just under
zero, which ends the padding. The hold target was met with room. Sign-off
failed its electrical group on one lane input, ``ld_valid``, whose buffer setup
repair had taken out at global routing.

On H2's layouts ``make hold-gap`` compared the flow's session with sign-off
endpoint by endpoint. The flow read FF hold up to 7.1 ps above sign-off among
the endpoints within 20 ps of the limit, more than H2's guard of 3 ps, so the
guard had held only because those endpoints had slack to spare. Section 9.8
of the specification takes the guard from this measure.

H3 set the port nets untouchable to keep their buffers. Setup repair then
could not mend the lane's port paths, and the ECO ended 5.0 ps short of
setup, so the run was stopped. H4 instead buffered each bare input again
after the hold repair, but also buffered ``ld_valid``, which drove an
inverter and no logic, after the last setup repair of the tree, and the lane
ended 3.9 ps short. It was stopped. H5 accepts an inverter at a port, as
sign-off does, and buffers again before the last setup repair of the tree
and of the ECO.

The top's worst SS setup path of release 1.0, from ``m_axis_tready`` to the
merger's clock gate enable (+17.4 ps), passed ``hold22501``. On H2 the same
path had no hold buffer and +32.0 ps, and on T9 +31.9 ps, also without one.

3. Release runs
---------------

The release build began in an empty build folder with H5's settings and four
threads a step. The top's ECO first stopped on a fault of its slew repair,
which passed a violating driver pin to a buffer as a load (``RSZ-3006``,
mended at commit ca45c2c), and ``make signoff`` was run again in the same
folder. The sign-off figures of both levels were then recorded, with the
command's ``--record`` on some of its checks, since a release compares them
with the record.

The release target's runs L8 and T8 followed. L8 gave SIGNOFF PASS. T8 failed
one item of its crossings group::

    FAIL  crossings    9 of 10 items passed, 135 s
          fail reset/rst_n: rst_n to u_core_reset_sync.stage1: stage 1 of 2
          (u_core_reset_sync.stage1) must feed one flip-flop of its own clock
          and nothing else, and feeds scan_out[16], u_core_reset_sync.stage2

The new chain order had ended the top's chain 16 on the first stage of the
core reset synchronizer. The order moves a first stage off a chain's end, but
it looked for an asynchronous input only at the flip-flop's D, and after the
tree that D is driven through a repair buffer. The same run showed seven port
buffers on unused bits of ``apb_pwdata`` that drove nothing, put in by the new
check for bare inputs, which counted an input without loads as bare. Commit
c800c6d mends both: the first stage is found behind buffers and inverters, and
an input without loads is left as it is. Since it changes a script of every
stage, both levels were laid out again in the same folder, the lane exactly
as before, and the release target ran once more as runs L9 and T9.

The table compares each level with release 1.0. The buffer counts come from
``make buffer-census`` (``census_release_1_1/``), the rest from the sign-off
runs. Power and the SRAM paths rest on typical-only SRAM models and are
estimates.

====================================  ============  ============  ============  ============
Figure                                Lane, L7      Lane, L9      Top, T7       Top, T9
====================================  ============  ============  ============  ============
Hold buffers                          8,528         1,532         5,192         2,503
Serving a scan input                  6,846         190           1,699         44
Serving a data input                  1,421         1,024         2,629         2,068
Serving an SRAM pin                   167           160           336           287
Serving other gate inputs             94            158           528           104
Chain connections with a hold buffer  55.9%         1.8%          32.8%         1.0%
Repair buffers                        2,437         2,464         8,689         8,390
Placed logic cells                    43,319        36,343        29,605        25,918
Cell area without fill                6,935 um2     6,402 um2     4,035 um2     3,711 um2
Routed wire length                    389,779 um    409,581 um    1,163,170 um  1,179,098 um
Power at the sign-off window          58.5 mW       58.0 mW       333.0 mW      330.9 mW
Setup slack at SS                     +11.5 ps      +3.5 ps       +15.8 ps      +10.9 ps
Hold slack at FF                      +14.6 ps      +7.2 ps       +19.0 ps      +14.8 ps
DRC                                   0             0             0             0
====================================  ============  ============  ============  ============

Both levels together now hold 8,631 hold buffers (4 x 1,532 + 2,503),
against 39,304 in release 1.0 and the target of 15,700, and 1.8% of the
lane's and 1.0% of the top's chain connections carry one, against the target
of 5%. The placed logic fell from 202,881 to 171,290 cells.
Power at the sign-off window fell by 0.5 mW in each lane and by 2.0 mW at
the top, lanes included (estimates), since most of the buffers that left
stood on scan connections, which toggle with functional data.

``make hold-gap`` on L9 found the flow's session at most 5.4 ps above sign-off
among the 368 lane endpoints within 20 ps of the limit, and on T9 at most
1.7 ps among the top's 31 such endpoints, both inside the guard of 8 ps.

The lane's routed wire grew, since a chain now crosses a band from leaf to
leaf, up to some 40 um a connection. Its setup slack fell to +3.5 ps, on the
port path from ``ld_first`` to ``u_load.rec_ready``, whose register is clocked
45 ps ahead of the mean arrival that the port budgets count from. That path
met +11.5 ps in release 1.0 after a different course of setup repair.

The hold buffers left serve data inputs. Most of them stand on the paths from
input ports (the lane's ``ld_data`` and ``rec_data``, the top's
``m_axi_rdata`` and ``s_axis_tdata``), whose budgets give no minimum delay
outside the block, and on SRAM write data and address pins, which need 50 ps
of hold.

4. Repair buffers
-----------------

The repair buffers have causes of their own, and few of them served the
chains. In the lane, 487 of the 1,413 ``load_slew`` buffers are the
``scan_en`` tree to 10,308 flip-flops at a fanout of 24, and 865 drive other
gate inputs on functional nets of high fanout. At the top, ``load_slew`` and
``rebuffer`` buffers drive the record and load buses, which are driven once
along the spine to all four lanes (1,908 at lane pins), and the store's
address, data and control pins (1,908 at SRAM pins). The 1,702 ``max_length``
buffers at the top split the spine's long wires. The ``input`` buffers are
the port buffers, most of which now drive a hold chain. The repair buffers at
scan inputs fell from 57 to 22 in the lane and from 60 to 37 at the top, and
those that feed hold chains from 384 to 364 in the lane and from 516 to 322
at the top. The rest have the floorplan's causes, the spine's broadcast buses
and the store's wide SRAM ports, and were left as they are.
