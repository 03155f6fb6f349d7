Surviving mutants
=================

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic at each level. In runs L6 and T5 both levels met the
check's bars, and seven mutants survived, four at the top and three at the
lane. Each survivor was read against the RTL and the specification. None of
them was found to change an output that the specification defines under
legal inputs, so no bench check was added. No proof of equivalence is kept
in the project, so each entry below is an argument only, and every survivor
stays listed as open.

1. Top (run T5)
---------------

The table lists the top's survivors as the check reports them.

====  ==========================  ==============================================================
No.   Place                       Change
====  ==========================  ==============================================================
10    lze_select.sv line 158      ``take_match`` condition stuck at 1, in ``u_lane3.u_select.work_distance``
19    lze_clock_gate.sv line 13   CLK inverted at ``u_lane1.u_load.g_load_entry[0].u_entry_gate``
93    lze_merger.sv line 56       ``start_lane == l`` stuck at 1, in ``u_merger.active_next``
105   lze_bucket.sv line 132      ``issue_valid & s2_valid`` stuck at 1, in ``u_lane2.u_bucket.insert_enter``
====  ==========================  ==============================================================

Mutant 10 changes ``work_distance`` only for a position that takes no match,
whose distance is never read. A model check of a hand-made mutated copy of
``lze_select`` against the original, from a zero start state, found no
difference at any output. That check ran outside the project and compared a
reading of the mutation, not the sign-off command's own netlist.

Mutant 19 clocks the first load-buffer entry of lane 1 on the falling edge,
so it captures the same ingress data half a cycle early. The entry being
written is the head only when the buffer is empty, when nothing pops it, or
full, which the 12-credit rule forbids. The early value shows on the
buffer's output while it is empty, but that output reaches only SRAM write
data, and only under a hash or window write.

Mutant 93 raises ``active_next`` for every lane at a record start. It feeds
only the ``tok_ready`` and ``lane_ready`` registers, which change only for an
idle lane or one that ends in that cycle. Such a lane has no token pending,
so the extra ready meets ``tok_valid`` low.

Mutant 105 differs only when an insert is pending and no group issues, which
happens only in the cycle after a record's last group. The write registers
that it loads are cleared at the next record's start before any lookup
reads them. The specification discards the last pending insert of a record
(section 4.2).

2. Lane (run L6)
----------------

The table lists the lane's survivors.

====  ===========================  ==============================================================
No.   Place                        Change
====  ===========================  ==============================================================
7     lze_select.sv line 131       ``chain_count[0]`` stuck at 1, in ``chain_length``
20    lze_matcher.sv line 148      bit 1 of the reset value of ``read_recent`` inverted
24    lze_load_engine.sv line 218  ``~head_first`` stuck at 1, in ``load_window_write``
====  ===========================  ==============================================================

Mutant 7 was found equivalent by the same outside model check as mutant 10,
with the same limits.

Mutant 20 makes one capture register take SRAM output for one cycle after
reset. The captured data is used only for a bank that the stage has read,
and every read refreshes it first.

Mutant 24 also writes a load's header beat into the window. After reset it
lands in window bytes 0 to 31, which a full prefix rewrites or which lie
below the lowest candidate position that the specification allows. After an
earlier load it lands at the start of the record area, which the record
writes before any read, and bytes past the record's length are never
compared.
