Status capture against a core reset (ECO eco1)
==============================================

1. Cause
--------

The core sends its error state to the APB side with a four-phase handshake
and holds the status data (``sts_data`` in ``lze_top_config``) from its
request until the acknowledge falls. The APB side captures the data two
``pclk`` edges after its synchronizer first saw the request, whether or not
the request is still high. The status data were reset with ``rst_n``, so a
core reset that cut a request which the APB side had already seen changed
the data under the capture that followed, up to two ``pclk`` periods later.
In silicon ``STATUS`` could then read a mixture of the status sent and the
reset status once, until the core's first status transfer after its reset
replaced it. This is the status-direction twin of review finding A7, noted
as unchanged in the run record *Configuration capture against an APB reset*.

2. Failing case
---------------

The resets run gained the case ``status_meets_core_reset``. Each of its 13
steps fails one fetch, so that ``STATUS`` reads a count of 1, then fails a
second whose last beat is released one ``clk`` edge after a ``pclk`` edge.
The core reset takes effect 4 to 40 ``clk`` cycles after that beat, from
before the core raises its request to after the APB side has captured it,
and it lasts more than three ``pclk`` periods. ``STATUS`` read in the reset
must hold the whole new status (count 2) or still the previous one (count
1), and the core's first transfer after the reset must bring 0. The case
fails if the delays do not give both outcomes.

An assertion stands in for the mixture, because zero-delay simulation
switches every bit at the same edge. ``a_status_stable`` in
``lze_tb_status_check`` requires the status data at each capture to equal
those seen at the two ``pclk`` edges before it, from the first APB reset on.
It is bound into ``lze_apb_regs`` by module name. A first version bound it
from the bench's top, and the sign-off command's design check rejected that
bench (``fail bench/inside: 1 places where the bench reaches inside the
design``). The check therefore stays out of ``tb/bench.f`` and the design
description, like the project's other white-box monitors, and make's eco1
bench targets add it to the files they build. The sign-off bench and the
gate-level runs check the case at the ports alone. On release 1.1's RTL with
the new bench and the check (``make eco1-case-before``) the run stopped at a
delay of 9 cycles, the first at which the APB side had seen the request::

  36447.775 ns cycle 40052: case status_meets_core_reset
  [38993000] %Error: lze_tb_status_check.sv:39: Assertion failed in koel_lze_tb.dut.u_apb_regs.u_status_check.a_status_stable: 'assert' failed.
  resets         Aborting...   1.69 s

3. Fix
------

The fix is a patch of ``lze_top_config`` alone (``eco/eco1/rtl.patch``). The
status data lose their reset and load only when a transfer starts outside
reset, which was already their load condition. A core reset therefore leaves
them as they were, and a capture already under way takes the whole status
that the core held. Otherwise ``STATUS`` keeps its previous value until the
core's first status transfer after the reset, which carries 0. That
transfer starts only once the synchronized acknowledge, which resets to 1,
has been seen low, three ``clk`` edges after the reset ends at the earliest.
The last capture of a cut request comes at most two ``pclk`` periods after
the request fell, so the first transfer comes after it when ``rst_n`` is
held low for at least three ``pclk`` periods (30 ns). The interface now
requires that. The synchronizers, the handshake's state, request and
acknowledge flip-flops, ``sts_fresh_q``, the APB side and the crossing's
constraints are unchanged. Neither the reference model, which leaves out
the ``STATUS`` crossing, nor the constraints need a change.

Unlike A7, where the capture runs on the fast clock and the restart on the
slow one, the argument here needs a minimum reset length, because the core
can restart within three ``clk`` edges. A copy of the case with shorter core
resets, run on the patched RTL and not kept, showed two effects for resets
of 21 ``clk`` cycles and less. The restart's data changed under the capture of the cut
request, and the APB side's acknowledge of that request was taken for the
restart's, whose data were then never captured. ``STATUS`` then kept the
status sent before the reset, while the core held 0, until the next change
of its error state. Release 1.1 cannot lose that transfer harmfully, because
its status data already held 0 from the reset on. In the table below an
unstable capture is one at which the condition of ``a_status_stable`` failed,
counted over delays 0 to 36 in steps of one cycle.

=====================  ======================  =============================
Core reset (cycles)    Unstable captures,      Steps ending with the old
                       patched / release 1.1   status kept, patched
=====================  ======================  =============================
5                      14 / 22                 3 (delays 21 to 23)
9                      11 / 22                 2
13                     6 / 22                  3
17                     3 / 22                  2
19                     1 / not run             2
21                     0 / not run             1
23 to 33               0 / not run             0
41                     0 / 22                  0
=====================  ======================  =============================

Release 1.1 kept no old status in any of these runs.

4. Results
----------

The table compares the resets run on release 1.1's RTL and on the patched
RTL, each with the patched bench and the check (``make eco1-case-before``
and ``make eco1-case-after``).

==================================  ========================  ==========================
Item                                Release 1.1's RTL         Patched RTL
==================================  ========================  ==========================
``a_status_stable``                 fails at delay 9          never fails
Steps with the new status captured  none reached              10 of 13 (delays 9 to 36)
Steps with the previous one kept    3 (delays 0 to 6)         3 of 13 (delays 0 to 6)
Run result                          aborted                   BENCH PASS, 2.08 s
==================================  ========================  ==========================

The patched run ends with these lines::

  36447.775 ns cycle 40052: case status_meets_core_reset
  45218.300 ns cycle 49690: core reset at the status capture: 10 took the status sent, 3 kept the previous one
  resets         BENCH PASS   2.08 s

On the patched copy all twelve bench runs pass with the check
(``make eco1-bench``). The sign-off command's design and bench groups pass
on the patched copy's design description, whose bench leaves the check
out::

  PASS  design       14 of 14 items passed, 8 s
  PASS  bench        16 of 16 items passed, 86 s

Its twelve runs took 24.1 s together, against the 40 s that the command
allows. The patched bench without the check was also built against release
1.1's synthesized netlist, flattened as the sign-off command flattens it.
Eleven runs pass there, and the resets run fails at the ports, with
``STATUS`` reading 0 in the core reset at the seven delays from 9 to 27::

  error: 39038.645 ns cycle 42899: delay 9: STATUS reads 00000000 in the core reset, neither the status sent nor the previous one

5. Not checked
--------------

The netlist ECO, equivalence, the crossings check, the gate-level runs on a
netlist of the patched RTL, coverage and the mutant draw were not run for
this change. The bench's other core resets last 3 to 10 cycles and meet no
status transfer, so they are shorter than the interface now requires but do
not exercise the case. Core resets shorter than three ``pclk`` periods are
left as section 3 describes, because only a wait in the core before its
first status transfer would cover them, and that needs flip-flops of its own.
