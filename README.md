# Koel-LZE

Koel-LZE is the dictionary-preload LZ77 match engine of a storage offload
processor, built in ASAP7 at 1.1 GHz. A lane partition (`lze_lane`, eight
SRAMs) is hardened once and placed four times under the top (`koel_lze`),
which holds the 12-SRAM tenant image store, the AXI4 fetch engine, the
loader, the distributor, the token merger, the APB registers and the test
logic. The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the review tables in `doc/design_review.rst`, and what
chip integration needs in `doc/integration.rst`.

![Top layout](runs/koel_lze.png)

## Release 1.2

Release 1.2 is release 1.1 with one functional ECO (eco1) on the routed top:
`STATUS` no longer reads a mixture of old and reset values when a core reset
meets a status capture by the APB side, provided that `rst_n` is held low for
at least 30 ns (section 5.6 of the specification). The frozen RTL, bench,
constraints and flow scripts are release 1.1's. The change is a patch in
`eco/eco1/` that make applies to a copy, and a scripted ECO on the routed top
that make rebuilds from release 1.1's files and compares, DEF item by DEF
item, with release 1.1's digests before the ECO runs. The lane's layout,
abstract and views are release 1.1's; its RTL in the patched copy differs
only in how its load assertion is armed, which synthesis does not see
(review row A12), and the lane is signed off on that copy.

`make signoff SIGNOFF_ARGS=--release` ran once on a clean clone of commit
14988b6 from an empty build folder, with nothing changed during the run.
The rebuild gave both levels of release 1.1 exactly (run B4, compared with
the digests), the ECO then added 19 cells and removed 18 with none moved,
and both sign-off runs gave SIGNOFF PASS at the release bars: the lane on
the patched copy (run L11) and the ECO'd top (run E4), whose frozen, goals,
levels, gate-level and DRC checks passed. Every project check passed on the
same layouts. The gate-level stop from random start seed 3 that failed
release 1.2's earlier runs E1 and E2 came from how the lane's load assertion
was armed, not from the design (runs/eco1.rst, section 6, and run E3, which
shows it failing with release 1.1's lane RTL and passing with the patched
copy on the same netlist).

The ECO's record is `runs/eco1.rst`, the failing case and the fix on RTL are
in `runs/status_capture.rst`, and the rebuild's repeat in
`runs/rebuild_repeat.rst`.

Release 1.1 is commit c800c6d (runs L9 and T9) and release 1.0 commit
9dfc163 (runs L7 and T7); each builds from its commit as before.

## Targets and results

Release 1.2's figures come from its `make signoff` at commit 14988b6: the
lane's from run L11, the top's from run E4, and the project's checks from the
same run (runs B4, L11, E4). SRAM timing and power rest on typical-only
models, so those figures are estimates. The table gives each target with
release 1.2's figure and release 1.1's (commit c800c6d) beside it.

| Target | Limit | Release 1.2 (L11, E4) | Release 1.1 (L9, T9) | Source |
|---|---|---|---|---|
| Sign-off, release bars | SIGNOFF PASS | lane PASS; top PASS | lane PASS; top PASS | sign-off |
| STATUS across a core reset | no mixture | fixed for a reset of 30 ns or more | mixture possible | bench (resets run) |
| ECO: cells moved, added, removed, nets rerouted | 0, <= 24, <= 20, <= 100 | 0, 19, 18, 91 | | sign-off (frozen) |
| Core clock at SS, setup slack | 0.909 ns, >= 0 | lane +3.5 ps, top +10.9 ps | lane +3.5 ps, top +10.9 ps | sign-off |
| Hold slack at FF | >= 0 | lane +7.2 ps, top +14.8 ps | lane +7.2 ps, top +14.8 ps | sign-off |
| Flat timing across the hierarchy, every mode | >= 0 | no violation | setup +40.7 ps (SS), hold +7.4 ps (FF) | own check |
| Clock insertion, every register and SRAM pin | <= 595 ps | 547.9 ps (SS), 412.7 ps (TT), 339.0 ps (FF) | same | own check |
| Clock skew, every register and SRAM pin | <= 100 ps | 63.5 ps (SS), 40.3 ps (TT), 27.6 ps (FF) | same | own check |
| 4 KB record with its image resident | <= 2,600 cycles | 2,351 | 2,351 | bench |
| Image load | about 680 cycles | 655 | 655 | bench |
| Static IR drop at 1.25 times the requirements' peak (bound) | <= 3% per rail | VDD 2.27%, VSS 2.02% (estimate) | VDD 2.27%, VSS 2.02% | own solve (`make ir-peak`) |
| Top's drop at the sign-off workload | <= 1.9% | VDD 1.57%, VSS 1.22% | same | sign-off |
| Lane's own drop at the sign-off workload | <= 0.5% | VDD 0.25%, VSS 0.25% | same | sign-off |
| SLVT share | <= 28% | 6.02% of 171,291 logic cells | 6.02% of 171,290 | own check |
| Channels beside lanes | <= 12 um | 10.8 um | 10.8 um | floorplan check |
| Power at the sign-off window | estimate | lane 58.0 mW, top 330.9 mW | same | sign-off |
| DRC | 0 | 0 at both levels | 0 at both levels | sign-off |
| Coverage (lines, branches) | >= 90% | lane 100/100, top PASS | lane 100/100, top 100/99.8 | sign-off |

The summed drop of both levels at 1.25 times the sign-off workload (`make
check-ir` on L11 and E4) is VDD 2.28% and VSS 1.84%, as on release 1.1.

The unit sizes behind the cell figures are in section 2 of the
specification, and the worst paths of both levels in the sign-off runs'
reports and, for runs L9 and T9, in `runs/timing.rst`.

## Hand-off views

`make handoff` writes the views that chip integration takes into
build/handoff/, one folder for each level, from the final layouts of the
flow. It never starts the flow: it fails when a final layout or a lane view
is missing or older than its database. Each view is read back by a tool
other than the one that wrote it (the GDS by gdstk, the LEF by KLayout, the
rest by OpenSTA in each mode), and a view that fails to read fails the
target. `make handoff-check-bad` shows every read-back failing on a
truncated or altered copy. ASAP7 has one set of extraction rules, so a
level's three SPEF files hold the same extraction. None of these files is
committed. The views are listed below, with LEVEL standing for `lze_lane`
or `koel_lze`.

| View | Files |
|---|---|
| GDS, the top's with the lanes merged in | LEVEL.gds |
| LEF abstract with pins, obstructions and supply pins | LEVEL.lef |
| Liberty at SS, TT and FF | LEVEL_ss.lib, LEVEL_tt.lib, LEVEL_ff.lib |
| Routed netlist without taps, fill and decaps | LEVEL.v |
| Parasitics for each corner | LEVEL_ss.spef, LEVEL_tt.spef, LEVEL_ff.spef |
| Stand-alone constraints for each mode | LEVEL_func.sdc, LEVEL_shift.sdc, LEVEL_bist.sdc |

The grid description and the bump table (`doc/bumps.csv`, written by
`make bump-table`) are in section 8 of the specification, and the drop maps
of both levels in runs/ (`make ir-maps`).

## Status

Closed: specification, models, RTL and bench, constraints by mode, flow to
GDS at both levels, sign-off of both levels at the release bars (L9, T9),
the project's checks, every finding of the three review tables (R1 to R9,
S1 to S6, A1 to A10, and B1 to B3 for the reserved window bank), review
row A11 (STATUS across a core reset) by ECO eco1 with the rebuild of release
1.1 checked against its digests, release 1.2's sign-off of both levels at
the release bars in one `make signoff` (B4, L11, E4), review row A12 (the
lane's load assertion armed from a random start), the timing reports from
sign-off's port budget references, the drop
at the requirements' peak, the hand-off views, and the recovery of hold
buffers (8,631 against the target of 15,700; 1.8% and 1.0% of the chain
connections against 5%).

Open:
- The lane synthesizes to 31,675 cells against the 24,000 estimate, and the
  placed logic to 171,290 cells against the 112,000 estimate. Registers that
  hold data make up a third of the lane (section 2 of the specification).
  One comparator gives 25,571 cells but misses the 2,600-cycle record target
  (runs/lane_size.rst).
- The lane's routed utilization is 51.1% against the planned 53%, since the
  outline was sized for release 1.0's buffers. The outline was kept.
- The lane's setup slack is +3.5 ps (release 1.0: +11.5 ps), on the port path
  from `ld_first` to `u_load.rec_ready`, whose register is clocked 45 ps ahead
  of the mean arrival that the port budgets count from.
- Seven mutants survive the sign-off command's draw in runs L9 and T9, the
  same as in L7 and T7 and within its bars. One is proved equivalent (`make
  mutant-proofs`), two are caught by white-box probes that run outside the
  sign-off bench (`make bench-probes`), and four stay open with their
  reasons, among them top 98, which wants a run that sends every kind of
  record to each lane (runs/mutant_survivors.rst).
- The clock skew with the 5% derates applied to the spread reads 133.7 ps at
  SS. The limit is judged on plain arrivals (63.5 ps).
- The STATUS fix of release 1.2 holds only for a core reset of at least
  three `pclk` periods (30 ns). After a shorter one STATUS can still read a
  mixture once, or keep the status sent before the reset until the error
  state next changes (runs/status_capture.rst). A wait in the core before its
  first status transfer would lift the condition; it was not made.
- The top's own assertions (store, distributor, slot table, register file)
  arm on one cycle of the synchronized reset, as the lane's did before
  release 1.2 (review row A12). They are in no netlist of the top and passed
  the lane's gate-level runs; they were left as they are.
- The window stall bound when record rows arrive slower than the ingress
  rate (review finding B3) is derived and not run.
- The bump table and the grid, clock and drop tables of the specification
  come from L9 and T9; the grid is unchanged by the ECO (sign-off's frozen
  check on M8, V8 and M9). The drop maps in runs/ come from E1's layout and
  were not redrawn from E4's; E4's DEF is byte-identical to E3's (the same
  ECO in the development rebuild), and E1's gave the same sign-off figures.
  The timing reports (`make timing-reports`, runs/timing.rst) come from the
  release run's L11 and E4, with the same figures as from L9 and E1, and
  count the port budgets from sign-off's reference registers.
- The flow's session reads hold up to 80 ps above sign-off at the store's
  SRAM enable pins (run H2), which sign-off times with 20 ps or more in hand.
  The cause was not found.

## Tools and test

The project needs the `signoff` command (the sign-off; only SIGNOFF PASS is
signed off), make, Python 3 with numpy and the klayout module, Verilator,
KLayout, OpenROAD and OpenSTA, Yosys with ABC (mutant proofs), plus the
synthesis, layout, simulation and equivalence tools named in tools/README.rst.
The other Python packages, matplotlib for the drop maps and gdstk for the view
read-back, are pinned in requirements.txt. make installs them into a virtual
environment in the build folder that also sees the system's packages
(`make python-packages`, done by every target that needs it). No check's
verdict depends on them.

Test command: `.ci/run`. It passed in 15 minutes 24 seconds on commit
a1af422 with an empty HOME, coverage and mutants included. CI runs lock,
design and bench of the ECO's configuration (`make ci-function-eco1`, which
now also runs the patched copy's lane load assertion, `make
eco1-lane-load-assertion`; 1 minute 47 seconds alone on a clean clone) and
the digest compare's bad inputs (`make eco1-start-check-bad`). The whole of
`.ci/run` was not run again for the release commit.

`make` rebuilds everything from committed files; `make signoff` rebuilds
both levels, checks the rebuild against release 1.1's digests, runs ECO
eco1, and runs the lane's and the ECO'd top's sign-off and the project's
checks; `make bench` runs the testbench;
`make handoff` builds the hand-off views.
