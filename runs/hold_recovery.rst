Hold buffer recovery
====================

Release 1.0 signed off with 39,304 hold buffers among its 202,881 placed
logic cells, and 18,589 repair buffers. This record gives the cause, the
attempts H1 to H5 and the release runs L8 and T8 that followed.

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
the specification) and lowered the margins. The lane's SI hold buffers fell
from 6,846 to a few dozen, but half the rest was the router's padding of ends
that met the aim.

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
path had no hold buffer and +32.0 ps.
