Timing reports of runs L9 and T9
================================

The first ``make timing-reports`` on release 1.1's layouts stopped at the
lane. Its own session read the lane's worst setup slack at SS as +2.4 ps,
while sign-off read +3.5 ps. The two may differ by at most 1.0 ps. The
session's other corners sat 0.2 to 1.1 ps from the runs at both levels, as
the table in section 2 shows.

1. Cause and fix
----------------

Port delays count from the register whose clock arrival is nearest the
mean arrival at every register. The SDC helper that picks it leaves the
SRAMs out of the mean only when it can read the layout database. The
session reads the netlist alone, so it counted the lane's 8 SRAM clock pins
as well (10,316 sinks against sign-off's 10,308), and its mean came 2.6 fs
earlier. Registers lie that close to the mean. The table gives the distance
of the two candidates from each mean, as an own session on run L9's lane at
SS measured it (midway between early and late arrival).

==============================  ================  ==================
Register                        With the SRAMs    Without the SRAMs
==============================  ================  ==================
``u_load.port_data[13]``        0.3 fs (picked)   2.3 fs
``u_matcher.s6_data[429]``      1.4 fs            1.2 fs (picked)
==============================  ================  ==================

Sign-off picked ``u_matcher.s6_data[429]``, and with the other register the
session's port paths lost 1.1 ps. The session now reads sign-off's pick for
each clock from the run's timing facts (``timing/MODE/CORNER/sta.tsv``) and
counts the port budgets from it. Where the run records no pick for a clock
that the constraints measure, the session stops before it reads the design,
and ``make timing-reports-bad`` plants that fault. Every excerpt names both
registers. The session's own pick differed from sign-off's for ``clk`` at
every corner of both levels, and agreed for ``pclk``, which reaches no SRAM.

A second stop followed once every session agreed. In shift mode at FF, the
top's worst setup slack from the timer (4.733419 ns) stands 3 fs off its
least endpoint slack, which is the report's figure (4.733416 ns). An own
session gives the same pair. The script now takes the report's figure and
allows the timer's own worst slack 0.01 ps from it. The 1.0 ps allowed
between the session and the run is unchanged.

2. Before and after
-------------------

The table gives the worst setup and hold slack in func mode, in ps, from the
sessions of the stopped run and of the run after the fix, beside sign-off's.

========  ======  =================  =================  =================
Level     Corner  Before             After              Sign-off
========  ======  =================  =================  =================
lze_lane  SS      +2.373, +29.297    +3.512, +30.438    +3.512, +30.438
lze_lane  TT      +94.250, +17.251   +93.327, +16.330   +93.327, +16.330
lze_lane  FF      +142.289, +8.183   +141.310, +7.206   +141.310, +7.206
koel_lze  SS      +11.983, +39.909   +10.903, +39.909   +10.903, +39.909
koel_lze  TT      +140.219, +25.708  +140.016, +25.708  +140.016, +25.708
koel_lze  FF      +204.478, +14.831  +204.146, +14.831  +204.146, +14.831
========  ======  =================  =================  =================

The top's SS setup (1.1 ps off) would have stopped the report as well. The
tables in ``timing.rst`` and ``excerpts/timing_paths_*.txt`` were written by
the run after the fix, which took 268 s on the release build. The sessions
run in func mode only. Shift and BIST modes come from the runs' own endpoint
slacks and were not timed again.
