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

## Release 1.0

Release 1.0 is the commit that carries this README. Its layouts were
rebuilt from an empty build folder at commit ee0ef14 with four threads a
step, and `make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release` then ran at
commit 5dcf179, whose flow inputs are the same, as runs L7 (lane) and T7
(top). Both levels gave SIGNOFF PASS at the release bars, with nothing
pending. The project's checks in that target passed but for one: the bound
on the drop at the requirements' peak stopped because its simulation of the
routed top failed, through a race in the kit's flip-flop models and not in
the design. With the harness mended (commit 357f852), that check and the
floorplan checks, which the failure had cut off, passed on the same layouts.
Later commits change only documents, run records and that harness. The
release is recorded in `runs/release_1_0.rst` and the closure runs in
`runs/closure.rst`.

## Targets and results

Every figure below comes from runs L7 and T7 at commit 5dcf179, or from the
project's own checks on the same layouts. SRAM timing and power rest on
typical-only models, so those figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, release bars | SIGNOFF PASS | lane PASS; top PASS | L7, T7 |
| Core clock at SS, setup slack | 0.909 ns, >= 0 | lane +11.5 ps, top +15.8 ps | L7, T7 |
| Hold slack at FF | >= 0 | lane +14.6 ps, top +19.0 ps | L7, T7 |
| Flat timing across the hierarchy, every mode | >= 0 | setup +24.6 ps (SS), hold +39.9 ps (SS), +15.1 ps (FF) | own check |
| Clock insertion, every register and SRAM pin | <= 595 ps | 550.4 ps (SS), 412.9 ps (TT), 339.2 ps (FF) | own check |
| Clock skew, every register and SRAM pin | <= 100 ps | 52.3 ps (SS), 29.2 ps (TT), 19.3 ps (FF) | own check |
| 4 KB record with its image resident, worst of the random, conflict-free, phrase and four-bank records | <= 2,600 cycles | 2,351 (four-bank record behind three other records) | bench, L7, T7 |
| Image load | about 680 cycles | 655 | bench, L7, T7 |
| Static IR drop at 1.25 times the sign-off workload (three lanes on records, one fetch), both levels summed | <= 3% per rail | VDD 2.26%, VSS 1.82% | own check on L7, T7 |
| Static IR drop at 1.25 times the requirements' peak (a fetch and a load at once, which this design never runs, bounded by adding the loader and load bus at their load power) | <= 3% per rail | VDD 2.26%, VSS 2.00% (estimate) | own solve (`make ir-peak`) on L7, T7 |
| Lane's own drop at the sign-off workload | <= 0.5% | VDD 0.22%, VSS 0.23% | L7 |
| SLVT share | <= 28% | 5.46% of 202,881 logic cells | own check |
| Lane utilization (routed) | 53% | 53.0% | floorplan check on the final lane DEF |
| Channels beside lanes | <= 12 um | 10.8 um | floorplan check |
| Outline | lane <= 29,346 um2, top <= 214,692 um2 | lane 156.384 x 187.65 um (29,345.5 um2), top 489.024 x 439.02 um (214,691 um2) | L7, T7 |
| Lane cells | about 24,000 (estimate) | 31,675 synthesized, 10,308 of them registers | L7 |
| Top's own cells | about 16,000 (estimate) | 15,383 synthesized | T7 |
| Placed total | about 112,000 cells (estimate), 44 SRAMs | 202,881 logic cells (141,995 synthesized, 2,993 clock tree, 39,304 hold and 18,589 repair buffers) beside 502,128 physical-only cells (35,156 taps, 353,021 decaps, 113,951 fill); 44 SRAMs (12 in the top, 8 in each lane) | own count (`make placed-cells`) on L7, T7 |
| Power at the sign-off window | estimate | lane 58.5 mW, top 333.0 mW | L7, T7 |
| DRC | 0 | 0 at both levels | L7, T7 |
| Coverage (lines, branches) | >= 90% | lane 100/100, top 100/99.8 | L7, T7 |

The unit sizes behind the cell figures are in section 2 of the
specification, and the timing tables of both levels, with the worst paths,
in `runs/timing.rst`.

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
GDS at both levels, sign-off of both levels at the release bars (L7, T7),
the project's checks, every finding of the three review tables (R1 to R9,
S1 to S6, A1 to A10, and B1 to B3 for the reserved window bank), the drop
at the requirements' peak, and the hand-off views.

Open:
- The lane synthesizes to 31,675 cells against the 24,000 estimate, and the
  placed logic to 202,881 cells against the 112,000 estimate. Registers that
  hold data make up a third of the lane (section 2 of the specification).
  One comparator gives 25,571 cells but misses the 2,600-cycle record target
  (runs/lane_size.rst).
- Seven mutants survive the sign-off command's draw in runs L7 and T7,
  within its bars. One is proved equivalent (`make mutant-proofs`), two are
  caught by white-box probes that run outside the sign-off bench (`make
  bench-probes`), and four stay open with their reasons, among them top 98, new in this
  draw and in want of a run that sends every kind of record to each lane
  (runs/mutant_survivors.rst).
- The clock skew with the 5% derates applied to the spread reads 124.7 ps at
  SS. The limit is judged on plain arrivals.
- STATUS can read a mixed value once after a core reset that meets an APB
  read, the status-direction twin of review finding A7
  (runs/review_a7.rst). It is not fixed.
- The window stall bound when record rows arrive slower than the ingress
  rate (review finding B3) is derived and not run.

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

Test command: `.ci/run`. On a clean clone of commit 0ee3995 with an empty
HOME it gave CI PASS in 11 minutes 18 seconds, coverage and mutants
included.

`make` rebuilds everything from committed files; `make signoff` runs both
levels' sign-off and the project's checks; `make bench` runs the testbench;
`make handoff` builds the hand-off views.
