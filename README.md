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
functional ECO that adds a FREEZE register. Every revision's top ends with
the engine mend's round, a functional ECO on its routed layout
([runs/engine-mend.rst](runs/engine-mend.rst)).

![Routed top level of the ECO revision with the engine mend (layout mend709, run mend-dev-2): four slices, the top logic in the south-west slot and the PHY notch in the north-east](doc/images/xeng_top_routed.png)

## Revisions

| revision | `clk` | layout | `xeng_slice` | `xeng_top` | run |
|---|---|---|---|---|---|
| base | 735 ps | slice `final`; top `mend735`, the mend's round on `final` | SIGNOFF PASS, 29 passed | SIGNOFF OPEN, 30 passed, open: `ir` | mend-signoff-dev-2 |
| ECO | 709 ps | slice `eco709`; top `mend709`: 2 timing rounds, then the mend's round (`mend709_1`) and a repair | SIGNOFF PASS, 30 passed | SIGNOFF OPEN, 30 passed, open: `ir` | mend-signoff-dev (slice), mend-signoff-dev-2 (top) |
| speed grade | 690 ps | slice `eco690`; top `mend690`: 2 more timing rounds, then the mend's round (`mend690_1`) and a repair | SIGNOFF PASS, 30 passed | SIGNOFF OPEN, 30 passed, open: `ir` | mend-signoff-dev-2 |
| forced freeze | 709 ps | `freeze709`: the ECO revision's mended top with the FREEZE patch (round `freeze709_1`) and a repair (`freeze709`) | the ECO revision's | SIGNOFF OPEN, 29 passed, open: `ir` | mend-signoff-dev-2 |

The slices have no mend: their layouts and DEFs are release 1.1's. Every
revision's slice was signed off again with the testbench's new run
`dumprepeat` (runs mend-signoff-dev and mend-signoff-dev-2). Each top is
open on the sign-off command's drop check alone, which is listed as a
fault of the command; the flow's own drop check stands in (Status,
below). The tops are therefore not signed off in any revision.

Instances touched by the rounds, summed against the base layout (limit 3%
a level; slice counts run release-1.1, top counts runs mend-dev-2 and
mend-dev-3):

| revision | `xeng_slice` (of 61,274) | `xeng_top` (of 45,028) |
|---|---|---|
| base, 735 ps | -- | 144 (0.32%): round `mend735` 144 (135 added, 9 resized) |
| ECO, 709 ps | 23 (0.04%): round `eco709` 23 | 344 (0.76%): rounds `eco709_1` 140, `eco709` 20, `mend709_1` 155, `mend709` 29 |
| speed grade, 690 ps | 599 (0.98%): the 709 ps round and round `eco690` 576 | 488 (1.08%): the two 709 ps rounds, `eco690_1` 65, `eco690` 27, `mend690_1` 164, `mend690` 72 |
| forced freeze, 709 ps | the ECO revision's slice | 1,110 (2.47%): the two 709 ps rounds, `mend709_1` 155, `mend709` 29, `freeze709_1` 766 (701 added, 65 removed), `freeze709` 0 |

Release 1.1 is commit a22326e, built from a clean clone and signed off
whole in run `release-1.1` ([runs/release-1.1.rst](runs/release-1.1.rst)).
The released DEFs of both levels in all three revisions keep release 1.1's
SHA-256, since the top is synthesized from the RTL as released: rtl/ with
the engine mend of `eco/engine` taken back. A build of commit 8196ccf from
a clean clone (run `clean-rebuild-1`, `make mend-revisions
freeze-revision`) gave every stage's DEF, GDS and SPEF of both levels,
mend and forced freeze rounds included, with the content of the build
that was signed off; the GDS and SPEF files differ only in their date
stamps. The figures of runs mend-dev-3 and mend-signoff-dev-2 are of those
layouts. The commits after 8196ccf change the documents, the records, the
pending list, the code of the bump sources generator, whose output is
byte for byte the same, and comments in the RTL and in the forced freeze
patches, after which the three top netlists are byte for byte the same
(run `comment-synth-1`), and the steps of `make signoff`, which now make
the mended top's synthesis among the top's layout steps, with a check of
the configurations' inputs (run `clean-signoff-1`).

The engine mend drops a power stream's head of the current dump from a
slice that is done with that dump (Aladfar-XENG specification, Dedispersion
engine). Before it, a dump restarted under its own number, with a
sub-band that got no block, stopped the engine for good. A round on each
revision's routed top adds the mend's logic beside the four power links
and builds the M8 and M9 mesh again at 8 um, which holds the top's own
drop under the slices' full power (the memories' assumed power included)
to 1.37% to 1.42% on VSS. At the ECO revision's and the speed grade's
clocks a repair round follows the patch. Each round's netlist is proved
equal to rtl/.

The forced freeze revision adds a FREEZE register (0x000A), which freezes
the four rings at once, an ID register (0x000B, 1 in this revision and 0 in
the others) and two bits of the trigger record (Aladfar-XENG interface,
Register map). It is a functional ECO on the ECO revision's routed top: the
patch in `eco/freeze` applies to a copy of the RTL and testbench under
`build/freeze`, and two rounds copy the patched cones into the layout and
repair it ([runs/freeze709.rst](runs/freeze709.rst)). Its rounds start from
`mend709`. The patch's compare reads the ring links of all four slices,
which lie on both sides of `u_slice2`, so the patch round moves a new cell
that falls on a macro to the side facing its cone's registers
([runs/engine-mend.rst](runs/engine-mend.rst)). The rounds meet 709 ps
(+7.1 ps in the flow, run mend-dev-3; +7.5 ps at sign-off, run
mend-signoff-dev-2), and the repair round touches nothing.
Release 1.2, a clean-clone `make signoff` and `make handoff` of all four
revisions, has not been run. Run `clean-signoff-1` ran `make signoff` from
a clean clone of commit 691d464 through the base revision's top, and was
then stopped ([runs/clean-signoff.rst](runs/clean-signoff.rst)): its
layouts have release 1.1's DEFs, the three slices are SIGNOFF PASS and the
base top is SIGNOFF OPEN on `ir` alone, with the figures of run
`mend-signoff-dev-2`. Run `clean-only-1` passed the size, equivalence and
gate-level simulation checks on that build's ECO and speed grade tops.

## Status

Closed:

- Timing at 735, 709 and 690 ps at both levels, hold at FF, DRC, LVS,
  routing, power grid, equivalence, crossings, frozen, the testbench on RTL
  and netlists, and the outline (a locked goal on the die area), at
  sign-off in every revision: the ECO revision's slice in
  mend-signoff-dev, and the other slices and all four mended tops in
  mend-signoff-dev-2. Each top's verdict is SIGNOFF OPEN on the command's
  drop check alone (below), so the tops are not signed off.
- The engine mend: the testbench's run `dumprepeat` fails on the engine
  before it and passes after it, with the ten other runs, coverage (100% of
  lines, 99.05% of branches) and mutants (97% and 95%) met (run
  mend-function-dev); each revision's round proved equal to rtl/, with no
  router violation and no cell moved or removed (mend-dev-2).
- The top's own drop analysis loads each slice with its view's power plus
  the memories' assumed power (180.0, 184.0 and 187.0 mW in the three
  revisions, against sign-off's 132.9 to 138.0 mW) and reads 0.96% on VDD
  and 1.37% on VSS on the base revision's mended top (0.98% and 1.40% at
  709 ps, 1.00% and 1.42% at 690 ps), against 2.0%.
- The ECO revision and the speed grade: rounds that resize cells, swap
  thresholds, add buffers and move cells within 10 um of the base layout,
  within the 3% share (`make checks-eco` sums the rounds and compares each
  revision's cells with the base layout), each held to its clock by a goal
  on the period.
- The speed grade's slice views read OpenROAD's extraction, as sign-off
  does. Against views of the same layout from the router's extraction the
  largest arc differs by 8.56 ps.
- The flow's final parasitics are OpenROAD's extraction, the one sign-off
  runs, so the flow's final slack equals sign-off's within a few ps: +7.0
  against +7.4 ps (ECO revision), +8.8 against +9.1 ps (speed grade) and
  +7.1 against +7.5 ps (forced freeze). On the mended base top the round
  read +1.6 ps where sign-off read +9.4 ps on the same end
  (`gen_stream[2].u_pwr_link.out_valid`); the two reports part at one
  OA33 stage whose three inputs share a net (55.5 against 48.1 ps), whose
  wires read alike on both extractions. Why sign-off's delay is shorter is
  not known ([runs/engine-mend.rst](runs/engine-mend.rst)).
- The hand-off views of all four mended revisions (`make handoff`, from
  the runs of mend-signoff-dev and mend-signoff-dev-2), with the top's L
  outline in its LEF and timing models within 3.97 ps of the routed top.
- The forced freeze revision on the mended ECO top: timing at 709 ps
  (+7.5 ps, hold +6.6 ps), its frozen check against `mend709` with the 76
  listed cells, the patched testbench, coverage (100% / 99.07%) and mutants
  (97% / 95%) at sign-off (mend-signoff-dev-2); its own checks
  (equivalence with the patched RTL, scan shift, reset check, flat timing
  +7.5 ps / +6.0 ps, drop 0.98% / 1.40%) in mend-dev-3.
- A clean rebuild of commit 8196ccf (run clean-rebuild-1) reproduced every
  stage of both levels in all four revisions.
- `make signoff` makes every file that a configuration reads before the
  run that reads it, the mended top's synthesis among the top's layout
  steps (`make check-signoff-inputs`, a landing check, run
  signoff-inputs-1). From a clean clone it built every revision and
  signed off the slices, and the base top's run read SIGNOFF OPEN on
  `ir` alone (run clean-signoff-1); the ECO and speed grade tops of that build passed
  size, equiv and gatesim (run clean-only-1).

Open:

- The top's static drop check of the sign-off command, which puts each
  slice's load on a single node at its centre. On the mended tops, fed at
  the 16 um bump pads, it reads 3.50% / 4.02% (base, runs mend-signoff-dev
  and mend-signoff-dev-2), 3.57% / 4.10% (ECO revision and forced freeze)
  and 3.64% / 4.17% (speed grade, run mend-signoff-dev-2) on VDD / VSS at
  those nodes, against 2.0%;
  on the 10 um mesh every other node read at most 1.5% (run `drop-feed-2`).
  It was run again with the command's version 1.6d in every configuration
  and reads the same way. It is listed as a fault of the command (`tool:`
  rows in [signoff/pending](signoff/pending)), and `make checks-ir
  checks-ir-eco check-ir-freeze` stands in, with the figures above.
- The DRC deck runs on a sample of windows at each level (84 of 416 in the
  slice, 562 of 2,809 at the top), so a fault outside the sample would not
  show.
- Timing through the memories rests on their typical-only views with a
  10% derate, so it is an estimate. The top's worst paths at 690 ps run
  through its 256x256 memory.
- Six mutants survive the testbench (four in the slice's draw, two in the
  top's); the test plan argues for each that it shows nothing at the ports
  within the interface's rules.
- The landing checks build the base revision's mend round only; the ECO
  rounds, the ECO revisions' mend rounds and the forced freeze rounds are
  built by `make signoff` alone.
- Release 1.2 has not been built (a clean-clone `make signoff` and `make
  handoff` of all four revisions). Run clean-signoff-1 was stopped after
  the base revision's top, so the ECO, speed grade and forced freeze tops
  and the own checks did not run whole in it. One top sign-off run held up
  to 28.4 GB of the machine's 47 GB, so the top's runs go one at a time.
- The forced freeze record's capture cycle (W+9) is not seen at the ports:
  a record taken at W+7 or W+8 reads the same there, and only the RTL's
  assertion `reports_steady` catches it (doc/testplan.rst, Not covered).
- The base and ECO revisions' slice views still read the router's
  extraction, up to 8.6 ps from sign-off's on an arc, because the top
  placed on views from the other extraction missed 735 ps by 127 ps
  ([runs/extraction.rst](runs/extraction.rst),
  [runs/dump-loop.rst](runs/dump-loop.rst)).
- The testbench's mend test cannot reach a slice that offered a newer dump
  and then heads its stream with the current one, since a newer snapshot
  blocks the stream until the engine moves on; that half of the rule is
  untested. The model drops a slice's second snapshot only once all four
  slices are scattered, which agrees with the engine while the slices are
  in step, as every run keeps them.

The figures below marked release-1.1 at the top are of the layouts before
the engine mend.

| target | limit | slice | top | run |
|---|---|---|---|---|
| setup at 735 ps, SS, 5% OCV, mended base top (sign-off) | >= 0 | +35.7 ps | +9.4 ps | mend-signoff-dev-2 |
| hold at FF, mended base top (sign-off) | >= 0 | +6.1 ps | +10.6 ps | mend-signoff-dev-2 |
| sign-off's frozen check, mended base top against `final` | 136 listed registers | -- | 135 added, 9 resized, 0 moved, 0 removed; 327 nets rerouted | mend-signoff-dev-2 |
| DRC markers beyond a stock block, sampled windows, mended base top | 0 | -- | 0 | mend-signoff-dev-2 |
| setup at 735 ps, mended top (flow, on sign-off's extraction) | >= 0 | -- | +1.6 ps | mend-dev-2 |
| setup at 709 ps and 690 ps, SS, 5% OCV, mended ECO revision and speed grade (sign-off) | >= 0 | +20.2 ps, +16.3 ps | +7.4 ps, +9.1 ps | mend-signoff-dev (slice 709), mend-signoff-dev-2 |
| hold at FF, mended ECO revision and speed grade (sign-off) | >= 0 | +6.1 ps, +5.9 ps | +6.7 ps, +6.8 ps | mend-signoff-dev (slice 709), mend-signoff-dev-2 |
| static drop at the slice nodes, sign-off, mended tops (VDD / VSS) | 2.0% top | -- | 3.50 / 4.02%, 3.57 / 4.10%, 3.64 / 4.17% at 735, 709, 690 ps; tool fault, listed | mend-signoff-dev, mend-signoff-dev-2 |
| setup at 709 ps and 690 ps, mended tops (flow) | >= 0 | -- | +7.0 ps, +8.8 ps | mend-dev-2 |
| hold at FF, mended tops at 735, 709 and 690 ps (flow) | >= 0 | -- | +10.6, +9.3, +6.8 ps | mend-dev-2 |
| flat timing across both levels, mended tops | >= 0 | -- | setup +1.6, +10.0 and +8.8 ps at 735, 709 and 690 ps; hold +6.0, +6.0 and +5.9 ps | mend-dev-2 |
| static drop, flow's own check, mended tops (slices at 180.0, 184.0, 187.0 mW) | 2.0% top | 0.24% | VSS 1.37%, 1.40%, 1.42%; VDD 0.96%, 0.98%, 1.00% | mend-dev-2 |
| mend rounds' netlists against rtl/ | equivalent | -- | equivalent, all three | mend-dev-2 |
| setup at 735 ps, SS, 5% OCV (sign-off) | >= 0 | +35.7 ps | +14.8 ps | release-1.1 |
| hold at FF (sign-off) | >= 0 | +6.1 ps | +10.6 ps | release-1.1 |
| setup at 709 ps, ECO revision (sign-off) | >= 0 | +20.2 ps | +16.1 ps | release-1.1 |
| hold at FF, ECO revision (sign-off) | >= 0 | +6.1 ps | +9.3 ps | release-1.1 |
| setup at 690 ps, speed grade (sign-off) | >= 0 | +16.3 ps | +5.4 ps | release-1.1 |
| hold at FF, speed grade (sign-off) | >= 0 | +5.9 ps | +9.3 ps | release-1.1 |
| setup at 709 ps, forced freeze revision (sign-off) | >= 0 | (ECO revision's) | +7.5 ps | mend-signoff-dev-2 |
| hold at FF, forced freeze revision (sign-off) | >= 0 | (ECO revision's) | +6.6 ps | mend-signoff-dev-2 |
| instances touched, forced freeze revision (709 ps rounds, mend rounds and the two freeze rounds) | <= 3%, moves <= 10 um | -- | 1,110 (2.47%), farthest 1.67 um, no move in the freeze rounds | mend-dev-3 |
| flat timing at 709 ps, forced freeze revision | >= 0 | -- | setup +7.5 ps, hold +6.0 ps | mend-dev-3 |
| static drop, forced freeze revision (sign-off; flow's own check, 184.0 mW a slice) | 2.0% top | -- | 4.10% at the slice nodes, tool fault, listed; 1.40% own | mend-signoff-dev-2; mend-dev-3 |
| coverage and mutants, forced freeze revision's patched testbench | >= 90%; 85% / 70% | -- | 100% / 99.07%; 97% / 95% | mend-signoff-dev-2 |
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
| `make signoff` | every level to GDS in all four revisions with the mend's rounds and the mended top's synthesis, the sign-off command on all seven configurations (the slice's beside the top's layout stages, the top's one at a time), then the project's own checks (`SIGNOFF_ARGS="--record -j 6"` passes options) |
| `make synth` | synthesis of both levels |
| `make final-slice gds-slice views-slice` | the slice from floorplan to routed database, GDS and timing views |
| `make final-top gds-top` | the same for the top |
| `make eco-revision` | the ECO rounds at 709 ps on both routed databases (one in the slice, two at the top), with GDS and the slice's views |
| `make speed-revision` | the speed grade's rounds at 690 ps on the ECO revision's databases (one in the slice, two at the top), with GDS and the slice's views |
| `make engine-synth mend-revisions` | the synthesis of rtl/ with the engine mend (into `build/engine`), and the mend's rounds on the three revisions' routed tops (`mend735`; `mend709_1` and `mend709`; `mend690_1` and `mend690`), with GDS |
| `make equiv-mend check-mend-except` | each mend round's netlist against rtl/, and the configurations' frozen exceptions against the rounds' lists (`make mend-except` writes them) |
| `make freeze-sources freeze-synth` | the forced freeze revision's patched copy of the RTL and testbench (patches in `eco/freeze`) under `build/freeze`, and its synthesis |
| `make freeze-revision` | the forced freeze rounds on the ECO revision's mended top (`freeze709_1`, the patch, and `freeze709`, a repair), with GDS |
| `make checks-freeze` | the forced freeze revision's own checks: four-state reset check on its RTL and netlist, latency assertions, equivalence with the patched RTL, scan shift, flat timing, slack, drop and SLVT share |
| `make equiv` | equivalence of the last netlists with the RTL (`EQUIV_NETLIST_<level>=build/<level>/final_proof.v` for the routed ones) |
| `make early` | the sign-off command's constraint and tap checks on the placed layouts |
| `make checks checks-slack checks-route checks-ir` | utilization, channels, floorplan and scan targets, supply vias beside memory pins, SLVT share, stage slack, routing and static drop of the base revision |
| `make checks-eco checks-cells-routed checks-slack-eco checks-slack-eco690 checks-ir-eco` | each ECO revision's rounds against the share and the move limit, its routed SLVT share, last round's slack and static drop |
| `make checks-fail` | each of those checks on its bad input in tests/cases |
| `make check-signoff-inputs` | every file that a sign-off configuration names is made by a step of `make signoff` before the run that reads it, by make's own dependencies (`make check-fail-signoff-inputs` takes the mended top's synthesis out of the top's layout steps, and must fail) |
| `make xcheck assertions scan-shift flat-timing flat-timing-eco flat-timing-eco690` | four-state reset check, trigger latency assertions, scan shift through every chain, flat timing across the levels in each revision |
| `make pin-order` | the pin list of each level for the hand-off |
| `make handoff` | each revision's views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC, pin order, sign-off verdict) in `build/handoff/base/`, `eco709/`, `eco690/` and `freeze709/`, with a manifest; run after `make signoff` |

`.ci/run` installs what it needs and runs `make ci`. The landing checks
first check that `make signoff` makes every file that a sign-off
configuration reads before the run that reads it. They run the testbench, coverage and mutants at both levels beside the full-size
flow through routing and GDS, then the base revision's mend round and its
proof against rtl/, early sign-off, equivalence of the routed netlists and
the project's own checks on the base revision, each own check also on a
bad input. They also run the forced freeze revision's patched testbench on
its patched RTL, its four-state reset check and its latency assertions
with their bad inputs. The ECO rounds, the ECO revisions' mend rounds and
their sums, and the forced freeze rounds, are built by `make signoff`
only. The landing checks passed 30
of 30 from a clean clone at commit 8ba934e in 30 minutes (run
`ci-trial-16`), and 30 of 30 at commit d6b983e in 28 minutes (run
`ci-trial-17`), 30 of 30 at commit 5780f5c in 29 minutes (run
`ci-trial-18`), 30 of 30 at commit 7de4805 in 40 minutes beside a
sign-off run (run `ci-trial-19`), and 30 of 30 at commit 723bf0f in 37
minutes (run `ci-trial-21`), and 31 of 31 at commit 691d464, with the
check of the sign-off inputs, in 57 minutes beside a sign-off run (run
`ci-trial-22`); the commits after it change the README, the records and
the message that check prints when make cannot read the makefiles.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and outcomes
- [doc/design_review.rst](doc/design_review.rst): review findings and their fixes
- [doc/testplan.rst](doc/testplan.rst): testbench runs and what they cover
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/](runs/): the table of runs and a record of each run that decided something
