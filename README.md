# Aladfar-XENG

Aladfar-XENG is the fast-dump correlator core of a radio-array X-engine, in
ASAP7. It correlates eight dual-polarization antennas (16 inputs of 4-bit
complex samples), sends full-resolution visibilities to the chip's DRAM
integrator, and runs an incoherent dedispersion trigger that freezes a ring
of the last 30 dumps. Four identical slices (`xeng_slice`, 14 SRAMs each)
are hardened once and placed four times under an L-shaped top (`xeng_top`,
two SRAMs). The base revision is timed at 735 ps (1.36 GHz) and the ECO
revision at 709 ps (1.41 GHz).

![Routed top level of the ECO revision (run release-1.0, the same layout as signoff-5): four slices, the top logic in the south-west slot and the PHY notch in the north-east](doc/images/xeng_top_routed.png)

## Status: Release 1.0 (commit 55bdb46)

Release 1.0 is commit 55bdb46, built from a clean clone and signed
off whole in run `release-1.0` (`make signoff`, then `make handoff`; see
[runs/release-1.0.rst](runs/release-1.0.rst)). Every figure below comes
from that run unless its row names another.

The slice gives SIGNOFF PASS in both revisions. The top passes every
check of the sign-off command in both revisions but the static drop check,
whose model of the slices' load is listed as a fault of the command, so
the top is SIGNOFF OPEN and not signed off. The project's own drop check
stands in for it.

| configuration | verdict | checks | run |
|---|---|---|---|
| `xeng_slice` (735 ps) | SIGNOFF PASS | 27 passed | release-1.0 |
| `xeng_slice-eco` (709 ps) | SIGNOFF PASS | 28 passed | release-1.0 |
| `xeng_top` (735 ps) | SIGNOFF OPEN | 27 passed; open: `ir` | release-1.0 |
| `xeng_top-eco` (709 ps) | SIGNOFF OPEN | 28 passed; open: `ir` | release-1.0 |

Closed:

- Timing at 735 ps and at 709 ps at both levels, hold at FF, DRC, LVS,
  routing, power grid, equivalence, crossings, the testbench on RTL and
  netlists, and the outline (a locked goal on the die area).
- The ECO revision: one round in the slice and two at the top, resizing
  cells only, within the 3% share and 10 um move limits (`make checks`
  sums the rounds), and held at 709 ps by a goal on the period.
- The flow's final parasitics are OpenROAD's extraction, the one sign-off
  runs, so the flow's final slack equals sign-off's.
- The hand-off views of both revisions (`make handoff`), with the top's L
  outline in its LEF and timing models within 4 ps of the routed top.

Open:

- The top's static drop check. Fed at the 16 um bump pads, sign-off reads
  3.74% on VDD and 4.46% on VSS (3.82% and 4.56% in the ECO revision) at
  the single node at each slice's centre where it puts that slice's
  190 mA, against 2.0%; every other node read at most 1.5% in run
  `drop-feed-2` on the same layout and sources. This is listed
  as a fault of the command (`tool:` rows in
  [signoff/pending](signoff/pending)), and `make checks-ir` stands in:
  the flow's own analysis, which spreads each slice's current over its
  supply pins, reads 1.22% on VDD and 1.69% on VSS at the same pads.
- The DRC deck runs on a sample of windows at each level (84 of 416 in the
  slice, 562 of 2,809 at the top), so a fault outside the sample would not
  show.
- Timing through the memories rests on their typical-only views with a
  10% derate, so it is an estimate.
- Six mutants survive the testbench (four in the slice's draw, two in the
  top's); the test plan argues for each that it shows nothing at the ports
  within the interface's rules.
- The slice's timing views still read the router's own extraction, whose
  arcs differ from sign-off's extraction by up to 8.6 ps, because the top
  placed on views from the new extraction missed 735 ps by 127 ps
  ([runs/extraction.rst](runs/extraction.rst)).

| target | limit | slice | top | run |
|---|---|---|---|---|
| setup at 735 ps, SS, 5% OCV (sign-off) | >= 0 | +35.7 ps | +14.8 ps | release-1.0 |
| hold at FF (sign-off) | >= 0 | +6.1 ps | +10.6 ps | release-1.0 |
| setup at 709 ps, ECO revision (sign-off) | >= 0 | +20.2 ps | +16.1 ps | release-1.0 |
| hold at FF, ECO revision (sign-off) | >= 0 | +6.1 ps | +9.3 ps | release-1.0 |
| instances touched by the ECO rounds (sum of rounds, `make checks`) | <= 3%, moves <= 10 um | 23 resized (0.04%), no move | 160 resized (0.36%), farthest 1.67 um | release-1.0 |
| instances changed, ECO revision against base (sign-off's frozen check) | -- | 23 resized, 0 moved | 158 resized, 24 of them moved (0.40%) | release-1.0 |
| final flow slack against sign-off, top at 735 ps | a few ps | -- | +14.7 ps against +14.8 ps | release-1.0 |
| static IR drop, sign-off (top fed at the bump pads) | 0.5% slice, 2.0% top | 0.203% (0.207% ECO) | 4.46% (4.56% ECO) at the slice nodes, tool fault, listed; at most 1.45% (1.48% ECO) at other nodes in drop-feed-2, same layout and sources | release-1.0 |
| static IR drop, flow's own check (top fed at the bump pads) | 0.5% slice, 2.0% top | 0.24% | 1.69% | release-1.0 |
| DRC markers beyond a stock block, sampled windows | 0 | 0 | 0 | release-1.0 |
| router violations | 0 | 0 | 0 | release-1.0 |
| power, workload at TT | -- | 132.9 mW (135.7 mW ECO) | 562.1 mW (574.1 mW ECO) | release-1.0 |
| SLVT share of routed cells | <= 28% | 9.4% (9.5% ECO) | 10.5% (10.5% ECO) | release-1.0 |
| channels between slices | <= 12 um | -- | 11.9 um (5 cuts) | release-1.0 |
| flat timing at 709 ps across both levels, ECO revision, flow's parasitics | >= 0 | -- | +11.5 ps setup, +6.0 ps hold (+19.4 ps and +6.0 ps at 735 ps) | release-1.0 |
| outline (goal) | 39,200 / 276,640 um2 | 39,199 um2 | 276,634 um2 | release-1.0 |
| cycles per block x tile columns | <= 6144 | 768 x 8 = 6144 | 6144 (goal check) | release-1.0 |
| coverage, lines / branches | >= 90% | 100% / 99.3% | 100% / 99.0% | release-1.0 |
| mutants caught, all / control | 85% / 70% | 90% / 95% | 97% / 95% | release-1.0 |
| synthesized cells | -- | 45,806 | 17,720 | release-1.0 |
| placed cells | -- | 55,267 (221,068 in four) | 30,452 | 251,520 in all, release-1.0 |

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
input. The own checks sum the ECO rounds, so they build both revisions. They
passed 21 of 21 from a clean clone at commit 55bdb46 in 65 minutes (run
`ci-trial-9`, at low priority beside `release-1.0`).

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and outcomes
- [doc/design_review.rst](doc/design_review.rst): review findings and their fixes
- [doc/testplan.rst](doc/testplan.rst): testbench runs and what they cover
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/](runs/): the table of runs and a record of each run that decided something
