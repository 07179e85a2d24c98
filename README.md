# Aladfar-XENG

Aladfar-XENG is the fast-dump correlator core of a radio-array X-engine, in
ASAP7. It correlates eight dual-polarization antennas (16 inputs of 4-bit
complex samples), sends full-resolution visibilities to the chip's DRAM
integrator, and runs an incoherent dedispersion trigger that freezes a ring
of the last 30 dumps. Four identical slices (`xeng_slice`, 14 SRAMs each)
are hardened once and placed four times under an L-shaped top (`xeng_top`,
two SRAMs). The base revision is timed at 735 ps (1.36 GHz) and the ECO
revision at 709 ps (1.41 GHz).

![Routed top level of the ECO revision (run signoff-4): four slices, the top logic in the south-west slot and the PHY notch in the north-east](doc/images/xeng_top_routed.png)

## Status

The slice gives SIGNOFF PASS in both revisions, with one known DRC fault
that its sampled DRC missed (below). The top is not signed off in either
revision: the sign-off command's drop check and DRC fail there, and the ECO
revision misses setup by 5.9 ps.

- Slice, base revision: `SIGNOFF PASS xeng_slice` (26 checks), runs
  `signoff-1` to `signoff-4`.
- Slice, ECO revision: `SIGNOFF PASS xeng_slice-eco` (27 checks, the
  frozen check included), run `signoff-4`.
- Top, base revision: `SIGNOFF OPEN xeng_top`, every check passes but
  `ir` and `drc`, which stand in the pending list (runs `signoff-3` and
  `signoff-4`). ECO revision: the same two, and setup at 709 ps misses by
  5.9 ps on one endpoint from `u_slice3`; the 26 other checks pass, frozen
  and levels included (run `signoff-4`).
- The top's drop check loads each slice's 132.9 mW at one node in its
  centre and reads 2.62%, against the 2.0% limit. This is listed as a fault
  of the command (`tool:` in [signoff/pending](signoff/pending)), and
  `make checks-ir` stands in: the flow's own analysis, which spreads each
  slice's current over its supply pins and feeds the grid at the 50 um bump
  sites, reads 1.22% on VDD and 1.69% on VSS.
- DRC at the top finds 14 markers of the M4 end-to-end spacing rule inside
  the slices: a via of the slice's own routing lands 39 nm beyond the end of
  a pin of the accumulator's first memory. The slice's router passed them
  and the slice's own DRC, which runs on a sample of windows, missed them,
  so the slice's pass stands with this known fault
  (`drc-slice-m4-end-to-end` in the pending list). It is not fixed yet.
- The ECO revision is one scripted round on each level's routed database.
  It reads sign-off's own extraction of the base layout, resizes cells only
  (23 in the slice, 140 at the top, 0.04% and 0.31% of the instances) and
  keeps ports, pins, outline and clock tree.
- Six mutants survive the bench (four in the slice's draw, two in the
  top's); the test plan argues for each that it shows nothing at the ports
  within the interface's rules. A re-arm in the cycle after a freeze drops
  that crossing's record, which the interface now states.
- The RTL is frozen at commit 34392a5. The landing checks (`make ci`)
  passed 21 of 21 from a clean clone at commit 967d1e4 (run `ci-trial-5`).

Figures come from clean clones: `signoff-3` at commit ee3475f for the base
revision's sign-off, and `signoff-4` for the ECO revision (commit 4684586)
and the base revision again (commit 09f5077), on layouts built at bb1d300,
whose flow is the same, with the flow's own logs of those builds. The base layout is the same in both
builds. Timing through the memories rests on their typical-only views
with a 10% derate, so it is an estimate.

| target | limit | slice | top | run |
|---|---|---|---|---|
| setup at 735 ps, SS, 5% OCV (sign-off) | >= 0 | +35.7 ps | +14.8 ps | signoff-3 |
| hold at FF (sign-off) | >= 0 | +6.1 ps | +10.6 ps | signoff-3 |
| setup at 709 ps, ECO revision (sign-off) | >= 0 | +20.2 ps | -5.9 ps (1 endpoint, listed) | signoff-4 |
| hold at FF, ECO revision (sign-off) | >= 0 | +6.1 ps | +9.3 ps | signoff-4 |
| instances touched by the ECO round | <= 3% | 23 resized (0.04%) | 140 resized, 23 of them moved (0.31%) | signoff-4 |
| static IR drop, sign-off | 0.5% slice, 2.0% top | 0.203% (0.207% ECO) | 2.62% (2.67% ECO), tool fault, listed | signoff-3, signoff-4 |
| static IR drop, flow's own check (top fed at bump sites) | 0.5% slice, 2.0% top | 0.25% | 1.69% | signoff-4 |
| DRC markers beyond a stock block | 0 | 0 in its sampled windows | 14, inside the slices (listed) | signoff-3 |
| router violations, unrouted nets | 0 | 0, 0 | 0, 0 | signoff-3 |
| power, workload at TT | -- | 132.9 mW (135.7 mW ECO) | 562.1 mW (574.1 mW ECO) | signoff-3, signoff-4 |
| SLVT share of routed cells | <= 28% | 9.4% (9.5% ECO) | 10.5% | signoff-4 |
| flat timing at 709 ps, flow's parasitics | >= 0 | -- | +12.2 ps setup, +7.0 ps hold | signoff-4 |
| channels between slices | <= 12 um | -- | 11.88 to 11.90 um | top-route-1 |
| cycles per block x tile columns | <= 6144 | 768 x 8 = 6144 | 6144 (goal check) | signoff-3 |
| coverage, lines / branches | >= 90% | 100% / 99.3% | 100% / 99.0% | signoff-4 |
| mutants caught, all / control | 85% / 70% | 90% / 95% | 97% / 95% | signoff-4 |
| synthesized cells (planned) | 58,000 / 28,000 | 45,806 | 17,720 | signoff-3 |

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
| `make eco-revision` | the ECO round at 709 ps on both routed databases, with GDS and the slice's views |
| `make equiv` | equivalence of the last netlists with the RTL (`EQUIV_NETLIST_<level>=build/<level>/final_proof.v` for the routed ones) |
| `make early` | the sign-off command's constraint and tap checks on the placed layouts |
| `make checks checks-slack checks-route checks-ir` | utilization, channels, floorplan and scan targets, stage slack, routing and static drop |
| `make checks-fail` | each of those checks on its bad input in tests/cases |
| `make xcheck assertions scan-shift flat-timing flat-timing-eco` | four-state reset check, trigger latency assertions, scan shift through every chain, flat timing across the levels in both revisions |
| `make pin-order` | the pin list of each level for the hand-off |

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
