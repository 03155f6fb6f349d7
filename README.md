# Koel-LZE

Koel-LZE is the dictionary-preload LZ77 match engine of a storage offload
processor, built in ASAP7 at 1.1 GHz. A lane partition (`lze_lane`, eight
SRAMs) is hardened once and placed four times under the top (`koel_lze`),
which holds the 12-SRAM tenant image store, the AXI4 fetch engine, the
loader, the distributor, the token merger, the APB registers and the test
logic. The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, and the review table in `doc/design_review.rst`.

![Top layout](runs/koel_lze.png)

## Targets and results

Figures come from the sign-off runs at commit 305b47d (lane run L5, own
checks) and the first-outline top run T4 (see runs/). SRAM timing and power
rest on typical-only models, so those figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup slack | 0.909 ns, >= 0 | lane +24.3 ps, top +16.6 ps | L5, T4 |
| Hold slack at FF | >= 0 | lane +14.6 ps, top +18.9 ps | L5, T4 |
| Flat timing across the hierarchy | >= 0 | pass | own check, L5 |
| 4 KB record with image resident | <= 2,600 cycles | 2,144 (16-byte phrases 2,136) | bench |
| Image load | about 680 cycles | 655 | bench |
| Static IR drop at 1.25x peak, per rail | <= 3% | lane 0.31% at peak; top 1.69% at peak (T4) | L5, T4 |
| Clock insertion / skew | <= 595 ps / <= 100 ps | see runs/excerpts/checks.txt | own check |
| SLVT share | <= 28% | 4.29% of all cells | own check |
| Lane utilization (routed) | 53% | 52.8% | L5 |
| Channels beside lanes | <= 12 um | 10.8 um | floorplan check |
| Lane cells | about 24,000 | 31,245 synthesized | L5 |
| Placed total | about 112,000 cells, 44 SRAMs | 200,685 cells with taps and buffers, 44 SRAMs | own check |
| Coverage (lines, branches) | >= 90% | lane 100/100, top 100/99.8 | L4, T4 |

Outlines: lane 156.384 x 187.65 um, top 489.024 x 439.02 um.

## Status

RTL freeze: commit 5ef6873. Later RTL changes need a reason from a report,
a review or a failing test.

Closed: specification, models, full RTL and bench, constraints by mode,
flow to GDS at both levels, lane sign-off (SIGNOFF PASS, run L5), the
project's own checks, the second review's six cases.

Open (signoff/pending and below):
- The top's sign-off on the final outlines (T5) was started and had not
  finished; the first-outline run T4 failed only `levels` and `record`.
- Lane synthesizes to 31,245 cells against 24,000 planned; the placed total
  is above the 112,000 estimate.
- Three mutants survive and are held to be equivalent by reasoning and
  simulation, with no proof: merger `active_next` start lane, lane 2 bucket
  `insert_enter` in a stall, and lane 1's load-entry clock gate inverted.
- doc/design_review.rst lists A1 (S0 refill starvation) and A3 (peak with one
  store stream) as open.

## Tools and test

The project needs the `signoff` command (the sign-off; only SIGNOFF PASS is
signed off), make, Python 3, Verilator, KLayout and OpenROAD, plus the
synthesis, layout, simulation and equivalence tools named in tools/README.rst.

Test command: `.ci/run`

`make` rebuilds everything from committed files; `make signoff` runs both
levels' sign-off and the project's checks; `make bench` runs the testbench.
