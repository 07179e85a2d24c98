# Aladfar-XENG

Aladfar-XENG is the fast-dump correlator core of a radio-array X-engine, in
ASAP7. It correlates eight dual-polarization antennas (16 inputs of 4-bit
complex samples), sends full-resolution visibilities to the chip's DRAM
integrator, and runs an incoherent dedispersion trigger that freezes a ring
of the last 30 dumps. Four identical slices (`xeng_slice`, 14 SRAMs each)
are hardened once and placed four times under an L-shaped top (`xeng_top`,
two SRAMs). One silicon plan comes in four revisions: the base at 735 ps
(1.36 GHz), the ECO revision at 709 ps (1.41 GHz) and the speed grade at
690 ps (1.45 GHz), the last two by timing ECO on the routed base layout,
and the forced freeze revision, the ECO revision's top at 709 ps with a
functional ECO that adds a FREEZE register.

![Routed top level of the ECO revision (run release-1.0, the same layout as signoff-5): four slices, the top logic in the south-west slot and the PHY notch in the north-east](doc/images/xeng_top_routed.png)

## Revisions

| revision | `clk` | layout | `xeng_slice` | `xeng_top` | run |
|---|---|---|---|---|---|
| base | 735 ps | `final` | SIGNOFF PASS, 27 passed | SIGNOFF OPEN, 27 passed, open: `ir` | release-1.1 |
| ECO | 709 ps | `eco709`: 1 round in the slice, 2 at the top | SIGNOFF PASS, 28 passed | SIGNOFF OPEN, 28 passed, open: `ir` | release-1.1 |
| speed grade | 690 ps | `eco690`: 1 more round in the slice, 2 more at the top | SIGNOFF PASS, 28 passed | SIGNOFF OPEN, 28 passed, open: `ir` | release-1.1 |
| forced freeze | 709 ps | `freeze709`: the ECO top with the FREEZE patch (round `freeze709_1`) and a repair (`freeze709`) | the ECO revision's | SIGNOFF FAIL, 29 passed, failed: `ir` (listed since) and `record` (no row yet) | freeze-signoff-dev |

Instances touched by the ECO rounds, summed against the base layout (run
release-1.1, limit 3% a level):

| revision | `xeng_slice` (of 61,274) | `xeng_top` (of 45,028) |
|---|---|---|
| ECO, 709 ps | 23 (0.04%): round `eco709` 23 | 160 (0.36%): rounds `eco709_1` 140, `eco709` 20 |
| speed grade, 690 ps | 599 (0.98%): the 709 ps round and round `eco690` 576 | 252 (0.56%): the two 709 ps rounds, `eco690_1` 65, `eco690` 27 |
| forced freeze, 709 ps | the ECO revision's slice | 928 (2.06%): the two 709 ps rounds, `freeze709_1` 767 (701 added, 65 removed, 1 resized), `freeze709` 1 (run freeze-dev-8) |

Release 1.1 is commit a22326e. It was built from a clean clone and signed
off whole in run `release-1.1`, with `make signoff` and then `make
handoff`, for all three revisions and six configurations (see
[runs/release-1.1.rst](runs/release-1.1.rst)). Its DEFs of the base and
ECO revisions have release 1.0's SHA-256 (release 1.0 is commit 55bdb46,
[runs/release-1.0.rst](runs/release-1.0.rst)). A rebuild of those
revisions from release 1.0's scripts (run `rel10-check`) wrote 24 of the
27 hand-off files of each. All of them equal release 1.1's byte for byte,
except the GDS files, which differ only in their date fields. The
rebuild's sign-off records and manifests could not be written, since its
GDS dates are not those that were signed off, so those were not
compared. Each figure below names the run that made it.
Every sign-off figure of release-1.1 equals that of the earlier run that
signed off the same configuration (release-1.0, or `grade-signoff-dev` for
the speed grade). A clean clone has no locked files beside it, so `lock`
is N/A there. That is why the speed grade counts 28 passed in place of
29.

The slice gives SIGNOFF PASS in every revision. The top passes every check
of the sign-off command in every revision but the static drop check, whose
model of the slices' load is listed as a fault of the command, so the top
is SIGNOFF OPEN and not signed off. The project's own drop check stands
in for it.

The forced freeze revision adds a FREEZE register (0x000A), which freezes
the four rings at once, an ID register (0x000B, 1 in this revision and 0 in
the others) and two bits of the trigger record (Aladfar-XENG interface,
Register map). It is a functional ECO on the ECO revision's routed top: the
patch in `eco/freeze` applies to a copy of the RTL and testbench under
`build/freeze`, so the released files stay as they are, and two rounds
copy the patched cones into the layout and repair it
([runs/freeze709.rst](runs/freeze709.rst)). Its figures come from the
development runs `freeze-dev-8` (layout) and `freeze-signoff-dev`
(sign-off) on the ECO revision's build from release 1.1, with the patches,
scripts and settings of commit 993cc1c. The commits after it change
comments, the landing checks, `make signoff`'s lanes, the records, and
move steps that the rounds share into procedures; the ECO revision's top
round and both forced freeze rounds run again after that move gave the
same DEFs. Release 1.2, a clean-clone `make signoff` and `make handoff`
of all four revisions, has not been run yet.

## Status

Closed:

- Timing at 735, 709 and 690 ps at both levels, hold at FF, DRC, LVS,
  routing, power grid, equivalence, crossings, the testbench on RTL and
  netlists, and the outline (a locked goal on the die area).
- The ECO revision and the speed grade: rounds that resize cells, swap
  thresholds, add buffers and move cells within 10 um of the base layout,
  within the 3% share (`make checks-eco` sums the rounds and compares each
  revision's cells with the base layout), each held to its clock by a goal
  on the period.
- The speed grade's slice views read OpenROAD's extraction, as sign-off
  does. Against views of the same layout from the router's extraction the
  largest arc differs by 8.56 ps.
- The flow's final parasitics are OpenROAD's extraction, the one sign-off
  runs, so the flow's final slack equals sign-off's.
- The hand-off views of every revision (`make handoff`, run
  release-1.1), with the top's L outline in its LEF and timing models
  within 4 ps of the routed top.
- Release 1.1: all six configurations from one clean clone, with the
  released revisions unchanged (above).
- The forced freeze revision's function and layout (runs `freeze-dev-8`
  and `freeze-signoff-dev`): the patched testbench's twelve runs on the
  patched RTL and on both netlists, coverage and mutants; the rounds'
  netlist proved equal to the patched RTL; 928 instances touched in all
  (2.06%) with no released cell moved by the rounds; 709 ps met at
  sign-off and in flat timing; the scan shift through every chain and the
  four-state reset check on its netlist. Its added flops are on `clk`
  chains 17 and 18. Its drop check is open as in the other top revisions.

Open:

- The top's static drop check. Fed at the 16 um bump pads, sign-off reads
  3.74% on VDD and 4.46% on VSS (3.82% and 4.56% in the ECO revision,
  3.89% and 4.64% in the speed grade) at the single node at each slice's centre
  where it puts that slice's 190 mA, against 2.0%; every other node read
  at most 1.5% in run `drop-feed-2` on the base layout. This is listed as a
  fault of the command (`tool:` rows in [signoff/pending](signoff/pending)),
  and `make checks-ir checks-ir-eco` stands in: the flow's own analysis,
  which spreads each slice's current over its supply pins, reads 1.22% on
  VDD and 1.69% on VSS at the same pads (1.28% and 1.78% in the speed
  grade). Run release-1.1 tried the rows again with the command's
  version 1.6d and read the same figures.
- The DRC deck runs on a sample of windows at each level (84 of 416 in the
  slice, 562 of 2,809 at the top), so a fault outside the sample would not
  show.
- Timing through the memories rests on their typical-only views with a
  10% derate, so it is an estimate. The top's worst paths at 690 ps run
  through its 256x256 memory.
- Six mutants survive the testbench (four in the slice's draw, two in the
  top's); the test plan argues for each that it shows nothing at the ports
  within the interface's rules.
- Release 1.2 has not been built: the forced freeze revision's figures
  come from development runs on a build whose released DEFs carry release
  1.1's SHA-256 (its top's `eco709` round, run again with the changed round
  script, gave the released DEF), and `make signoff` with the fourth
  revision has not run from a clean clone. Release 1.1's run took 4 h 46
  min, and the forced freeze sign-off adds about 65 to 85 min after the
  other top runs, since one top run held up to 28.4 GB and two do not fit
  side by side, so the whole run is expected to take about 6 h, over the
  5 h 30 min that release 1.2 allows. The sign-off record (`record`) of
  the new configuration has no row in runs/signoff.csv until that run.
- The forced freeze record's capture cycle (W+9) is not seen at the ports:
  a record taken at W+7 or W+8 reads the same there, and only the RTL's
  assertion `reports_steady` catches it (doc/testplan.rst, Not covered).
- The base and ECO revisions' slice views still read the router's
  extraction, up to 8.6 ps from sign-off's on an arc, because the top
  placed on views from the other extraction missed 735 ps by 127 ps
  ([runs/extraction.rst](runs/extraction.rst),
  [runs/dump-loop.rst](runs/dump-loop.rst)).

| target | limit | slice | top | run |
|---|---|---|---|---|
| setup at 735 ps, SS, 5% OCV (sign-off) | >= 0 | +35.7 ps | +14.8 ps | release-1.1 |
| hold at FF (sign-off) | >= 0 | +6.1 ps | +10.6 ps | release-1.1 |
| setup at 709 ps, ECO revision (sign-off) | >= 0 | +20.2 ps | +16.1 ps | release-1.1 |
| hold at FF, ECO revision (sign-off) | >= 0 | +6.1 ps | +9.3 ps | release-1.1 |
| setup at 690 ps, speed grade (sign-off) | >= 0 | +16.3 ps | +5.4 ps | release-1.1 |
| hold at FF, speed grade (sign-off) | >= 0 | +5.9 ps | +9.3 ps | release-1.1 |
| setup at 709 ps, forced freeze revision (sign-off) | >= 0 | (ECO revision's) | +10.2 ps | freeze-signoff-dev |
| hold at FF, forced freeze revision (sign-off) | >= 0 | (ECO revision's) | +9.4 ps | freeze-signoff-dev |
| instances touched, forced freeze revision (709 ps rounds and the two freeze rounds) | <= 3%, moves <= 10 um | -- | 928 (2.06%), farthest 1.67 um, no move in the freeze rounds | freeze-dev-8 |
| flat timing at 709 ps, forced freeze revision | >= 0 | -- | setup +3.7 ps, hold +6.0 ps | freeze-dev-8 |
| static drop, forced freeze revision (sign-off; flow's own check) | 2.0% top | -- | 4.56% at the slice nodes, tool fault, listed; 1.74% own | freeze-signoff-dev; freeze-dev-8 |
| coverage and mutants, forced freeze revision's patched testbench | >= 90%; 85% / 70% | -- | 100% / 99.07%; 97% / 95% | freeze-signoff-dev |
| instances touched by the ECO rounds, ECO revision (sum of rounds) | <= 3%, moves <= 10 um | 23 resized (0.04%), no move | 160 (0.36%), farthest 1.67 um | release-1.1 |
| instances touched by the ECO rounds, speed grade (709 ps and 690 ps rounds) | <= 3%, moves <= 10 um | 599 (0.98%), farthest 1.94 um | 252 (0.56%), farthest 1.67 um | release-1.1 |
| instances changed against base (sign-off's frozen check) | -- | 23 resized (709 ps); 578 resized, 18 added, 58 moved (690 ps) | 158 resized, 24 moved (709 ps); 241 resized, 40 moved (690 ps) | release-1.1 |
| final flow slack against sign-off, top | a few ps | -- | +14.7 against +14.8 ps at 735 ps; +5.0 against +5.4 ps at 690 ps | release-1.1 |
| static IR drop, sign-off (top fed at the bump pads) | 0.5% slice, 2.0% top | 0.203% (0.207% ECO, 0.210% speed grade) | 4.46% (4.56% ECO, 4.64% speed grade) at the slice nodes, tool fault, listed | release-1.1 |
| static IR drop, flow's own check (top fed at the bump pads) | 0.5% slice, 2.0% top | 0.24% (0.26% speed grade) | 1.69% (1.78% speed grade) | release-1.1 |
| DRC markers beyond a stock block, sampled windows | 0 | 0 | 0 | release-1.1 |
| router violations | 0 | 0 | 0 | release-1.1 |
| power, workload at TT | -- | 132.9 mW (135.7 ECO, 138.0 speed grade) | 562.1 mW (574.1 ECO, 584.0 mW speed grade) | release-1.1 |
| SLVT share of routed cells | <= 28% | 9.4% (9.5% ECO, 9.9% speed grade) | 10.5% (10.5% ECO, 10.6% speed grade) | release-1.1 |
| channels between slices | <= 12 um | -- | 11.9 um (5 cuts) | release-1.1 |
| flat timing across both levels, flow's parasitics | >= 0 | -- | setup +19.4, +11.5 and +5.0 ps at 735, 709 and 690 ps; hold +6.0, +6.0 and +5.9 ps | release-1.1 |
| outline (goal) | 39,200 / 276,640 um2 | 39,199 um2 | 276,634 um2 | release-1.1 |
| cycles per block x tile columns | <= 6144 | 768 x 8 = 6144 | 6144 (goal check) | release-1.1 |
| coverage, lines / branches | >= 90% | 100% / 99.3% | 100% / 99.0% | release-1.1 |
| mutants caught, all / control | 85% / 70% | 90% / 95% | 97% / 95% | release-1.1 |
| synthesized cells | -- | 45,806 | 17,720 | release-1.1 |
| placed cells | -- | 55,267 (221,068 in four) | 30,452 | 251,520 in all, release-1.1 |

Sign-off's power adds the specification's assumed memory power (3 mW a
256x64, 4 mW a 256x128, 6 mW a 256x256; 50 mW a slice and 12 mW at the top)
to the memory models' own power. Of the slice's 132.9 mW, 103.1 mW is
memory power (53.1 mW from the models and 50.0 mW assumed) and 29.7 mW
logic; the ECO revision's slice has 105.0 mW of memory power and 30.7 mW of
logic, the speed grade's 106.6 mW and 31.5 mW. The top's 562.1 mW holds
the four slices (531.4 mW), its two memories (19.6 mW, 12.0 of it assumed)
and 11.1 mW of its own logic (574.1 mW: 542.7, 19.9 and 11.5 in the ECO
revision; 584.0 mW: 552.1, 20.0 and 11.8 in the speed grade).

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
| `make signoff` | every level to GDS in all four revisions, the sign-off command on all seven configurations (the slice's beside the top's layout stages, the top's two at a time), then the project's own checks (`SIGNOFF_ARGS="--record -j 6"` passes options) |
| `make synth` | synthesis of both levels |
| `make final-slice gds-slice views-slice` | the slice from floorplan to routed database, GDS and timing views |
| `make final-top gds-top` | the same for the top |
| `make eco-revision` | the ECO rounds at 709 ps on both routed databases (one in the slice, two at the top), with GDS and the slice's views |
| `make speed-revision` | the speed grade's rounds at 690 ps on the ECO revision's databases (one in the slice, two at the top), with GDS and the slice's views |
| `make freeze-sources freeze-synth` | the forced freeze revision's patched copy of the RTL and testbench (patches in `eco/freeze`) under `build/freeze`, and its synthesis |
| `make freeze-revision` | the forced freeze rounds on the ECO revision's routed top (`freeze709_1`, the patch, and `freeze709`, a repair), with GDS |
| `make checks-freeze` | the forced freeze revision's own checks: four-state reset check on its RTL and netlist, latency assertions, equivalence with the patched RTL, scan shift, flat timing, slack, drop and SLVT share |
| `make equiv` | equivalence of the last netlists with the RTL (`EQUIV_NETLIST_<level>=build/<level>/final_proof.v` for the routed ones) |
| `make early` | the sign-off command's constraint and tap checks on the placed layouts |
| `make checks checks-slack checks-route checks-ir` | utilization, channels, floorplan and scan targets, supply vias beside memory pins, SLVT share, stage slack, routing and static drop of the base revision |
| `make checks-eco checks-cells-routed checks-slack-eco checks-slack-eco690 checks-ir-eco` | each ECO revision's rounds against the share and the move limit, its routed SLVT share, last round's slack and static drop |
| `make checks-fail` | each of those checks on its bad input in tests/cases |
| `make xcheck assertions scan-shift flat-timing flat-timing-eco flat-timing-eco690` | four-state reset check, trigger latency assertions, scan shift through every chain, flat timing across the levels in each revision |
| `make pin-order` | the pin list of each level for the hand-off |
| `make handoff` | each revision's views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC, pin order, sign-off verdict) in `build/handoff/base/`, `eco709/`, `eco690/` and `freeze709/`, with a manifest; run after `make signoff` |

`.ci/run` installs what it needs and runs `make ci`. The landing checks run
the testbench, coverage and mutants at both levels beside the full-size
flow through routing and GDS, then early sign-off, equivalence of the
routed netlists and the project's own checks on the base revision, each
own check also on a bad input. They also run the forced freeze revision's
patched testbench on its patched RTL, its four-state reset check and its
latency assertions with their bad inputs. The ECO rounds and their sums
are built by `make signoff` only. The landing checks passed 21 of 21 from
a clean clone at commit 4ac9854 in 18 minutes with the machine to itself
(run `ci-trial-12`), and 27 of 27 at commit 5d312ca in 24 minutes (run
`ci-trial-15`); the commits after it change only `make signoff`'s kept
files and the records.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and outcomes
- [doc/design_review.rst](doc/design_review.rst): review findings and their fixes
- [doc/testplan.rst](doc/testplan.rst): testbench runs and what they cover
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/](runs/): the table of runs and a record of each run that decided something
