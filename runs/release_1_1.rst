Release 1.1
===========

Release 1.1 is the commit that adds this record. It keeps release 1.0's RTL,
bench and constraints and lays both levels out again with the scan chains
ordered by clock leaf and the hold repair's derived guard
(``hold_recovery.rst``).

1. Runs
-------

The table gives what the release rests on.

==============================  ==============================================================
Item                            Value
==============================  ==============================================================
Layouts                         Both levels built in an empty build folder with four threads
                                a step. The build began at commit a5baa26, and after two
                                faults of the flow's scripts (commits ca45c2c and c800c6d) it
                                went on in the same folder, where the second laid out both
                                levels again from the floorplan. Synthesis ran once.
Sign-off target                 ``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release`` at
                                commit c800c6d, 142 minutes, rc 0
Lane verdict                    Run L9: SIGNOFF PASS at the release bars, 29 passed, nothing
                                pending
Top verdict                     Run T9: SIGNOFF PASS at the release bars, 30 passed, nothing
                                pending, record compared
Project's checks                Equivalence, scan shift through every chain, reset-X, flat
                                timing, SLVT share, summed drop, the peak bound and both
                                floorplan checks ran and passed in that target
                                (``excerpts/checks.txt``)
Hand-off views                  ``make handoff`` on the same layouts: every view of both levels
                                written and read back (22 minutes)
CI                              ``.ci/run`` on a clean clone of commit e213349 with an empty
                                HOME: CI PASS in 9 minutes 48 seconds
==============================  ==============================================================

Run L8 (SIGNOFF PASS) and run T8 (crossings failed) came before, from the same
target at commit b00bf23, and are recorded in ``hold_recovery.rst``. After the
target, the top's figures in ``signoff.csv`` were written again from T9's
layout by record runs of the sign-off command (power, slack, routing and
placement), since they had been recorded on T8's.

2. Figures
----------

The main figures are below, with release 1.0's beside them. Power and drop
rest on typical-only SRAM models and are estimates.

==============================================  ============================  ===========================
Figure                                          Release 1.1 (L9, T9)          Release 1.0 (L7, T7)
==============================================  ============================  ===========================
Setup slack at SS                               lane +3.5 ps, top +10.9 ps    lane +11.5 ps, top +15.8 ps
Hold slack at FF                                lane +7.2 ps, top +14.8 ps    lane +14.6 ps, top +19.0 ps
Flat timing, setup at SS / hold at FF           +40.7 ps / +7.4 ps            +24.6 ps / +15.1 ps
Clock insertion and skew at SS, flat            547.9 ps and 63.5 ps          550.4 ps and 52.3 ps
Hold buffers, both levels                       8,631                         39,304
Chain connections with a hold buffer            lane 1.8%, top 1.0%           lane 55.9%, top 32.8%
Placed logic cells                              171,290                       202,881
Power at the sign-off window                    lane 58.0 mW, top 330.9 mW    lane 58.5 mW, top 333.0 mW
record_cycles / load_cycles                     2,351 / 655 cycles            2,351 / 655 cycles
Drop at 1.25 times the sign-off window, summed  VDD 2.28%, VSS 1.84%          VDD 2.26%, VSS 1.82%
Drop at 1.25 times the requirements' peak       VDD 2.27%, VSS 2.02%          VDD 2.26%, VSS 2.00%
SLVT share                                      6.02% of 171,290 logic cells  5.46% of 202,881
DRC                                             0 judged at both levels       0 judged at both levels
==============================================  ============================  ===========================

3. Open at release
------------------

The README lists the open items. The DRC of both levels ran on a sample of
windows with one seed.
