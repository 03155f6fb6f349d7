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

## Release 2.0

Release 2.0 is an area recovery. The RTL is release 1.1's with the STATUS
fix of ECO eco1 in it (section 5.6 of the specification: `STATUS` no longer
reads a mixture when a core reset meets a status capture, provided that
`rst_n` is held low for at least 30 ns), and nothing else. Both levels were
floorplanned again and laid out from synthesis on smaller outlines: the lane
on 153.792 by 183.87 um (28,278 um2, routed at 53.3%), derived from release
1.1's routed area for 53% utilization, and the top on 483.84 by 431.46 um
(208,758 um2). The bump array was placed again over the new outline. The
record of the re-floorplan and of every run that decided something is
`runs/release_2_0.rst`.

**Release 2.0 is signed off at commit 24f6d3f.** `make signoff
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release` ran once on a clean clone of that
commit from an empty build folder (runs B7, L17, T18, 2 h 12 min on this
machine) and ended "both levels and every check passed": SIGNOFF PASS for
the lane (29 passed) and for the top (30 passed, the run record compared),
and every project check passing on the same layouts (equivalence, scan
shift through every chain, reset-X, flat timing, SLVT, summed drop and peak
bound, clock, both floorplan checks, placed and routed). The routed DEFs of
that build equal the digests in `flow/digests/` (`make rebuild-check`). The
two release runs before it at this outline failed at the top: T14 on five
pins over the slew limit, repaired by the ECO on its routed wires, and T17
on its record check alone, one figure missing from `runs/signoff.csv`
(`runs/release_2_0.rst`, sections 6 to 8).

Release 1.2 is commit 14988b6 (runs L11 and E4), where ECO eco1, its
configuration and release 1.1's DEF digests remain and build from that
commit. Release 1.1 is commit c800c6d (runs L9 and T9)
and release 1.0 commit 9dfc163 (runs L7 and T7).

## Targets and results

Release 2.0's figures come from its `make signoff` at commit 24f6d3f: the
lane's from run L17, the top's from run T18, and the project's checks from the
same run (B7, L17, T18). SRAM timing and power rest on typical-only models,
so those figures are estimates. The table gives each target with release
2.0's figure and release 1.2's (commit 14988b6) beside it.

| Target | Limit | Release 2.0 (L17, T18) | Release 1.2 (L11, E4) | Source |
|---|---|---|---|---|
| Sign-off, release bars | SIGNOFF PASS | lane PASS; top PASS | lane PASS; top PASS | sign-off |
| Lane outline | <= 28,300 um2, 1:1.2 | 153.792 × 183.87 um, 28,278 um2, 1:1.196 | 156.384 × 187.65 um, 29,346 um2 | floorplan check, sign-off |
| Lane utilization at routing | 53% within one point | 53.3% | 51.1% | floorplan check (routed) |
| Top outline | <= 209,000 um2 | 483.84 × 431.46 um, 208,758 um2 | 489.024 × 439.02 um, 214,691 um2 | floorplan check, sign-off |
| STATUS across a core reset | no mixture | in the RTL, for a reset of 30 ns or more | ECO eco1, same condition | bench (resets run) |
| Core clock at SS, setup slack | 0.909 ns, >= 0 | lane +17.7 ps, top +9.1 ps | lane +3.5 ps, top +10.9 ps | sign-off |
| Hold slack at FF | >= 0 | lane +12.5 ps, top +12.8 ps | lane +7.2 ps, top +14.8 ps | sign-off |
| Flat timing across the hierarchy, every mode | >= 0 | setup +8.5 ps (BIST, SS), hold +12.6 ps (FF) | no violation | own check |
| Clock insertion, every register and SRAM pin | <= 595 ps | 549.8 ps (SS), 413.9 ps (TT), 339.9 ps (FF) | 547.9, 412.7, 339.0 ps | own check |
| Clock skew, every register and SRAM pin | <= 100 ps | 48.5 ps (SS), 28.7 ps (TT), 19.7 ps (FF) | 63.5, 40.3, 27.6 ps | own check |
| 4 KB record with its image resident | <= 2,600 cycles | 2,351 | 2,351 | bench |
| Image load | about 680 cycles | 655 | 655 | bench |
| Summed drop at 1.25 times the sign-off load | <= 3% per rail | VDD 2.03%, VSS 2.08% (estimate) | VDD 2.28%, VSS 1.84% | own check (`make check-ir`) |
| Static IR drop at 1.25 times the requirements' peak (bound) | <= 3% per rail | VDD 1.91%, VSS 1.75% (estimate) | VDD 2.27%, VSS 2.02% | own solve (`make ir-peak`) |
| Top's drop at the sign-off workload | <= 1.9% | VDD 1.36%, VSS 1.44% | VDD 1.57%, VSS 1.22% | sign-off |
| Lane's own drop at the sign-off workload | <= 0.5% | 0.27% | 0.25% | sign-off |
| SLVT share | <= 28% | 6.08% of 175,540 logic cells | 6.02% of 171,291 | own check |
| Channels beside lanes | <= 12 um | 10.8 um | 10.8 um | floorplan check |
| Hold buffers, both levels | <= 15,700, <= 5% of chain connections | 11,175; lane 1.9%, top 0.8% | 8,631; 1.8%, 1.0% | `make buffer-census` |
| Power at the sign-off window | estimate | lane 58.3 mW, top 332.7 mW | lane 58.0 mW, top 330.9 mW | sign-off |
| DRC | 0 | 0 at both levels | 0 at both levels | sign-off |

The worst setup path of the lane is the port path from `ld_first` to
`u_load.rec_ready` (+17.7 ps), limited by the port budget: the spine takes
60% of the period ahead of the pin, and the register's capture clock leads
the reference by 34.5 ps, about 26 ps of it the derates on the two clock
paths. The top's worst setup path is +9.1 ps at SS (`runs/timing.rst`). The worst hold paths of both levels are inputs with a
minimum delay of 0. The unit sizes behind the cell figures are in section 2
of the specification, and the ten worst paths of both levels at SS and FF
in `runs/timing.rst` (`make timing-reports`).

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
GDS at both levels, the project's checks, every finding of the review tables
(R1 to R9, S1 to S6, A1 to A12, B1 to B3, and C1 to C6 for release 2.0's
outlines), the STATUS fix in the RTL, and release 2.0: SIGNOFF PASS at the
release bars at both levels in one release run at commit 24f6d3f (L17, T18)
with every project check passing, the outlines (lane routed at 53.3%, within
one point of the specification's 53%, in 28,278 um2; top 208,758 um2), the
top's slew on its routed wires (T14's five pins), the lane's setup margin
(+17.7 ps, release 1.2: +3.5 ps), the drop at the requirements' peak, and
hold buffers within the targets (11,175 against 15,700; 1.9% and 0.8% of the
chain connections against 5%). The timing reports, drop maps, bump table,
layout pictures and the specification's and integration notes' figures come
from that run, and `make handoff` wrote and read back every view on its
layouts.

Open:
- The status check (`tb/lze_tb_status_check.sv`) is not in the sign-off
  bench's description: it binds into the register file, and the sign-off
  command's design check fails a bench that reaches inside the design
  (`bench/inside`). It runs in the project's own bench runs (`make
  bench-resets`) on the RTL; no gate-level run checks it. The resets run's
  case `status_meets_core_reset` runs in the sign-off bench at both levels.
- The lane synthesizes to 31,675 cells against the 24,000 estimate, and the
  placed logic to 175,540 cells against the 112,000 estimate. Registers that
  hold data make up a third of the lane (section 2 of the specification).
  One comparator gives 25,571 cells but misses the 2,600-cycle record target
  (runs/lane_size.rst).
- Mutants that survive the sign-off command's draw are listed with their
  reasons in runs/mutant_survivors.rst; four stay open (19, 20, 98 and 105 in
  release 1.1's draw).
- The clock skew with the 5% derates applied to the spread reads 122.8 ps at
  SS (flat check on the layouts of L17 and T18). The limit is judged on plain
  arrivals (48.5 ps).
- The STATUS fix holds only for a core reset of at least three `pclk`
  periods (30 ns). After a shorter one STATUS can still read a mixture once,
  or keep the status sent before the reset until the error state next
  changes (runs/status_capture.rst). A wait in the core before its first
  status transfer would lift the condition; it was not made.
- The top's own assertions (store, distributor, slot table, register file)
  arm on one cycle of the synchronized reset, as the lane's did before
  release 1.2 (review row A12). They are in no netlist of the top; they were
  left as they are.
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

Test command: `.ci/run`. It passed in 14 minutes 35 seconds on commit
55025ca (release 1.2) with an empty HOME, coverage and mutants included. For
release 2.0 CI no longer runs the ECO's configuration; it runs the lane's
load assertion (`make lane-load-assertion`) and the rebuild check's bad
inputs (`make rebuild-check-bad`), both of which passed alone. The whole of `.ci/run` passed on a clean clone of commit 911ba2e (release
2.0 signed off) with an empty HOME in 13 minutes.

`make` rebuilds everything from committed files; `make signoff` rebuilds
both levels and runs the sign-off of each and the project's checks; `make
rebuild-check` compares a rebuilt routing with release 2.0's DEF digests
(`flow/digests/`); `make bench` runs the testbench; `make handoff` builds
the hand-off views.
