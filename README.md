# Aladfar-XENG

Aladfar-XENG is the fast-dump correlator core of a radio-array X-engine, in
ASAP7. It correlates eight dual-polarization antennas (16 inputs of 4-bit
complex samples), sends full-resolution visibilities to the chip's DRAM
integrator, and runs an incoherent dedispersion trigger that freezes a ring
of the last 30 dumps. Four identical slices (`xeng_slice`, 14 SRAMs each)
are hardened once and placed four times under an L-shaped top (`xeng_top`,
two SRAMs). The base revision is timed at 735 ps (1.36 GHz) and the ECO
revision at 709 ps (1.41 GHz).

![Routed top level of the ECO revision (run signoff-5): four slices, the top logic in the south-west slot and the PHY notch in the north-east](doc/images/xeng_top_routed.png)

## Status

The slice gives SIGNOFF PASS in both revisions. The top passes every check
of the sign-off command in both revisions but the static drop check, whose
model of the slices' load is listed as a fault of the command; the
project's own drop check stands in for it. So the top is SIGNOFF OPEN, not
signed off.

- Slice, base revision: `SIGNOFF PASS xeng_slice` (26 checks), runs
  `signoff-1` to `signoff-5`.
- Slice, ECO revision: `SIGNOFF PASS xeng_slice-eco` (27 checks, the
  frozen check included), runs `signoff-4` and `signoff-5`.
- Top, ECO revision: `SIGNOFF OPEN xeng_top-eco`, 28 checks pass, setup
  (+16.1 ps at 709 ps), frozen, levels and DRC included; `ir` stays open
  under its pending row (run `signoff-5`).
- Top, base revision: `SIGNOFF OPEN xeng_top`, 27 checks pass, setup
  (+14.8 ps at 735 ps), levels and DRC included; `ir` stays open under
  its pending row (run `signoff-5`).
- The top's drop check loads each slice's 132.9 mW at one node in its
  centre and reads 2.67% (2.62% in the base revision), against the 2.0%
  limit; a run of it alone with the command's version 1.6d gave the same.
  This is listed as a fault of the command (`tool:` in
  [signoff/pending](signoff/pending)), and `make checks-ir` stands in: the
  flow's own analysis, which spreads each slice's current over its supply
  pins and feeds the grid at the 50 um bump sites, reads 1.22% on VDD and
  1.69% on VSS.
- DRC: the 14 markers of the M4 end-to-end spacing rule that the top's DRC
  found inside the slices in `signoff-3` and `signoff-4` are gone. They were
  supply vias on the memories' M4 bars, whose pads stood 39 nm from wires
  ending on memory pins; the memories have no drawn layout, so the bars are
  not in the GDS and the pads stood alone. The finish stage now removes
  every supply via within 0.08 um of a memory's signal pin, and `make
  checks` counts them on the routed layouts. The DRC deck runs on a sample
  of windows at each level (84 of 416 in the slice, 562 of 2809 at the
  top), so a fault outside the sample would not show.
- The ECO revision is a script on each level's routed database: one round
  in the slice and two at the top, each on the sign-off command's own
  extraction of the layout it starts from. It resizes cells only (23 in the
  slice, 158 at the top with 24 of them moved, 0.04% and 0.40% of the
  instances) and keeps ports, pins, outline and clock tree.
- Six mutants survive the bench (four in the slice's draw, two in the
  top's); the test plan argues for each that it shows nothing at the ports
  within the interface's rules. A re-arm in the cycle after a freeze drops
  that crossing's record, which the interface now states.
- The RTL is frozen at commit 34392a5. The landing checks (`make ci`)
  passed 21 of 21 from a clean clone at commit fddd039 (run `ci-trial-7`).

Figures come from the clean clone of `signoff-5`: layouts built at commit
b6398c4, the slice's two configurations and the first run of the top's
ECO revision signed off there, and the top's two configurations and the
slice's base configuration again at 3446fcf, whose layout flow is the
same (see [runs/signoff-5.rst](runs/signoff-5.rst)). Timing through the
memories rests on their typical-only views with a 10% derate, so it is an
estimate.

| target | limit | slice | top | run |
|---|---|---|---|---|
| setup at 735 ps, SS, 5% OCV (sign-off) | >= 0 | +35.7 ps | +14.8 ps | signoff-5 |
| hold at FF (sign-off) | >= 0 | +6.1 ps | +10.6 ps | signoff-5 |
| setup at 709 ps, ECO revision (sign-off) | >= 0 | +20.2 ps | +16.1 ps | signoff-5 |
| hold at FF, ECO revision (sign-off) | >= 0 | +6.1 ps | +9.3 ps | signoff-5 |
| instances touched by the ECO rounds | <= 3% | 23 resized (0.04%) | 158 resized, 24 of them moved (0.40%) | signoff-5 |
| static IR drop, sign-off | 0.5% slice, 2.0% top | 0.203% (0.207% ECO) | 2.62% (2.67% ECO), tool fault, listed | signoff-5 |
| static IR drop, flow's own check (top fed at bump sites) | 0.5% slice, 2.0% top | 0.25% | 1.69% | signoff-5 |
| DRC markers beyond a stock block, sampled windows | 0 | 0 | 0 | signoff-5 |
| router violations, unrouted nets | 0 | 0, 0 | 0, 0 | signoff-5 |
| power, workload at TT | -- | 132.9 mW (135.7 mW ECO) | 562.1 mW (574.1 mW ECO) | signoff-5 |
| SLVT share of routed cells | <= 28% | 9.4% (9.5% ECO) | 10.5% | signoff-4 |
| flat timing at 709 ps, flow's parasitics | >= 0 | -- | +12.2 ps setup, +7.0 ps hold | signoff-5 |
| channels between slices | <= 12 um | -- | 11.88 to 11.90 um | signoff-5 |
| cycles per block x tile columns | <= 6144 | 768 x 8 = 6144 | 6144 (goal check) | signoff-5 |
| coverage, lines / branches | >= 90% | 100% / 99.3% | 100% / 99.0% | signoff-5 |
| mutants caught, all / control | 85% / 70% | 90% / 95% | 97% / 95% | signoff-5 |
| synthesized cells (planned) | 58,000 / 28,000 | 45,806 | 17,720 | signoff-5 |

What is open stands in [signoff/pending](signoff/pending), each row with its
figure and cause.

## Using the repository

The flow needs the machine's EDA tools and the sign-off command `signoff`,
which is the project's sign-off. [tools/README.rst](tools/README.rst) lists
the tools, their versions and which one runs each step. Results go to
`build/`.

| command | what it does |
|---|---|
| `make ci` | the landing checks (below), ending with `N passed, N failed` |
| `make signoff` | every level to GDS with both revisions, the sign-off command on all four configurations, then the project's own checks (`SIGNOFF_ARGS="--record -j 6"` passes options) |
| `make synth` | synthesis of both levels |
| `make final-slice gds-slice views-slice` | the slice from floorplan to routed database, GDS and timing views |
| `make final-top gds-top` | the same for the top |
| `make eco-revision` | the ECO rounds at 709 ps on both routed databases (one in the slice, two at the top), with GDS and the slice's views |
| `make equiv` | equivalence of the last netlists with the RTL (`EQUIV_NETLIST_<level>=build/<level>/final_proof.v` for the routed ones) |
| `make early` | the sign-off command's constraint and tap checks on the placed layouts |
| `make checks checks-slack checks-route checks-ir` | utilization, channels, floorplan and scan targets, supply vias beside memory pins, the ECO rounds' share and moves, stage slack, routing and static drop |
| `make checks-fail` | each of those checks on its bad input in tests/cases |
| `make xcheck assertions scan-shift flat-timing flat-timing-eco` | four-state reset check, trigger latency assertions, scan shift through every chain, flat timing across the levels in both revisions |
| `make pin-order` | the pin list of each level for the hand-off |
| `make handoff` | each revision's views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC, pin order, sign-off verdict) in `build/handoff/base/` and `build/handoff/eco709/`, with a manifest; run after `make signoff` |

`.ci/run` installs what it needs and runs `make ci`. The landing checks run
the testbench, coverage and mutants at both levels beside the full-size
flow through routing and GDS, then early sign-off, equivalence of the
routed netlists and the project's own checks, each own check also on a bad
input.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and outcomes
- [doc/design_review.rst](doc/design_review.rst): review findings and their fixes
- [doc/testplan.rst](doc/testplan.rst): testbench runs and what they cover
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/](runs/): the table of runs and a record of each run that decided something
