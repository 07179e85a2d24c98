Aladfar-XENG specification
==========================

Aladfar-XENG is the fast-dump correlator core of the X-engine. It correlates
eight dual-polarization antennas (16 inputs of 4-bit complex samples) across
its share of the band, sends full-resolution visibilities to the chip's DRAM
integrator, and runs an incoherent dedispersion trigger that freezes a ring
of the last 30 dumps when a dispersed pulse crosses a threshold. An array
uses 64 of these chips.

The core is four identical slices (``xeng_slice``), hardened once and placed
four times, under a top level (``xeng_top``) that holds the stream
plumbing, the visibility merge, the dedispersion engine, the trigger and the
register port. Ports, formats and registers are in Aladfar-XENG interface.

Clocks and targets
------------------

==================  ====================================================
item                value
==================  ====================================================
``clk``             735 ps (1.36 GHz) base, 709 ps (1.41 GHz) ECO, 690 ps
                    (1.45 GHz) speed grade
``reg_clk``         10 ns, asynchronous to ``clk``
modes               ``func``; ``shift`` (both clocks at 10 ns, ``scan_en``
                    = 1, ``test_mode`` = 1)
timing corners      SS 0.63 V 100 C for setup and hold, FF for hold, 5% OCV
uncertainty         setup 3% of the period, hold 8 ps
port budgets        35% on sample streams, 50% on visibilities and
                    ``trig_out``, 45% of ``reg_clk`` on the register port
SLVT share          at most 28% of cells at each level
==================  ====================================================

The RTL is designed for 709 ps from its first synthesis, so the base
revision closes at 735 ps with the ECO's margin in most paths. At 709 ps we
keep 22 ps for setup uncertainty and about 35 ps for OCV, which leaves about
570 ps per stage for clock-to-output, logic, wire and setup at SS. The
SRAM's clock-to-output is 218 ps in its typical-only view and 240 ps with the
10% derate that such a view takes.

Data flow
---------

Each slice takes its own sample stream and owns a quarter of the chip's
channels. A block is 256 sample times of one channel. Every block is
correlated in the tile, its products are added into the sub-band
accumulator, and its 16 autocorrelations are added into the block's power
band. When a sub-band sees its first block of a new dump, it sends the
completed sums of the previous dump on its visibility stream and writes a
requantized copy into the ring. At every new dump a slice sends the powers
of its 64 bands to the top, where the dedispersion engine adds them into
128 dispersion-measure trials and compares boxcar sums with thresholds.

Slice
-----

Input bank
~~~~~~~~~~

Four 256x64 memories form two ping-pong sets, each a group-A bank and a
group-B bank addressed by sample time. One set fills from the stream while
the tile reads the other. A set is released when the tile has finished its
last pass over it. The header of a block is kept with its set: band, dump
number, dump start, and whether the block is accepted (blocks before the
first dump start after reset are not).

Tile and passes
~~~~~~~~~~~~~~~

The tile has 8 rows and ``TILE_COLS`` columns of cells. Cell (r, c)
multiplies row operand r by the conjugate of column operand c,
(a + jb)(c - jd) = (ac + bd) + j(bc - ad), and adds 256 products (one per
sample time) into 17-bit signed real and imaginary sums. A cell has three
stages: multiply, complex sum, accumulate.

At ``TILE_COLS`` = 8 a block takes three passes of 256 cycles:

======  =============  ================  ===================================
pass    row operands   column operands   unique products
======  =============  ================  ===================================
AA      inputs 0-7     inputs 0-7        36 (r <= c), 8 of them autos
BB      inputs 8-15    inputs 8-15       36 (r <= c), 8 of them autos
AB      inputs 0-7     inputs 8-15       64
======  =============  ================  ===================================

At ``TILE_COLS`` = 4 each pass is split into a pass over columns 0-3 and
one over columns 4-7 of its operand group, six passes in all. Only 8 and 4
are supported.

Operand fetch reads A[t] and B[t] of the set under correlation in each cycle
and selects row and column operands for the pass (set and group, a 4:1
select). Read and select are registered at the memory outputs in one cycle.
A second stage of duplicated registers drives each operand to its cells.

Products and word order
~~~~~~~~~~~~~~~~~~~~~~~

At each pass end the cells' sums move to shadow registers and the
accumulators restart. A collector drains only the unique products, one
every two cycles, through a registered eight-way column mux and a registered
row select. Within each pass the cross products leave in row-major order
(row, then column), followed by the autocorrelations in input order. Two
autocorrelations of consecutive inputs share one sub-band word, lower input
in the upper half. The word index of a product is its place in this
sequence, counting an autocorrelation pair once, over the passes in order.
A block therefore has 120 cross words and 8 autocorrelation words, 128 in
all. The table in Aladfar-XENG interface (Visibility stream) gives the
indices at ``TILE_COLS`` = 8.

If the shadow registers still hold products at the next pass end, the tile
holds, and the input bank and ``smp_ready`` hold behind it.

Sub-band accumulator and dump rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two 256x64 memories hold four sub-bands of 128 words. Sub-band s is bits
5:4 of the block's band. Each word is a read-modify-write.

Each sub-band keeps a started bit and the dump number of its sums. For a
block of sub-band s with dump number D:

* not started (after reset): each word is written with the block's product,
  nothing is sent, and the sub-band starts with dump D.
* started, same dump: each product is added into its word.
* started, other dump: each completed word is read and sent on the
  visibility stream, and the block's product is written in its place. The
  frame carries the sums' dump number and is late if D is not that number
  plus one (mod 2^16). The sub-band then holds dump D.

The write happens only when the visibility FIFO has taken the completed
word, so backpressure stalls the collector and never loses a sum. The header
word of a frame enters the FIFO before its first data word.

Products are sign-extended from 17 to 32 bits, autocorrelations are the
real part of the product of an input with itself. The rule looks only at the
dump number, so a block with the dump start bit and the sums' own dump
number adds into them. The two halves of an autocorrelation word make one
read-modify-write, so a block takes 128 word operations.

Visibility output
~~~~~~~~~~~~~~~~~

A 32-word FIFO in each slice carries each frame onto the slice's stream.
Four slices in step offer up to two words per cycle while an AB pass drains,
against an average of 0.67 that the merged stream carries, so the FIFO and
the stall above carry the peak.

Ring
~~~~

Eight 256x128 memories, 2,048 words, of which 2,040 hold 30 dump slots of 4
sub-band frames of 17 words. A requantizer shifts each sum right by RSHIFT
and saturates it to 8 bits. Eight products fill a 128-bit word, 16 words per
frame, and the frame's header word is written last. Slot k holds dump
numbers D with D mod 30 = k. A valid bit per slot and sub-band (120 in all)
is cleared by reset, by re-arm and by the frame's first word, and set by its
last. While ``freeze`` is 1 no ring word is written, and a frame that was
being written is abandoned.

The largest delay (24 dumps) and the widest boxcar (8) span 32 dumps, so for
that case the two oldest dumps of the lowest bands are already overwritten
when the freeze arrives. This is a limit of the requirements' ring depth.

After reset the slice writes zeros over all eight ring memories (256
cycles), so that a ring read never meets an unwritten word. A frame is
written only if ``freeze`` stays 0 from its header's arrival at the ring
until its last word, so a frame caught by a freeze stays abandoned even if a
re-arm comes before its last word. A frame whose header arrives while frozen writes
nothing, so the slot keeps its old valid bit until a re-arm.

The slice reports to the top the oldest of the dumps that its four
sub-bands last wrote to the ring whole (``status_ring_dump``).

Band power
~~~~~~~~~~

Each block's 16 autocorrelations are summed into its band (64 bands per
slice), in 32-bit unsigned sums that wrap. At every new dump the 64 sums
are closed at once: they are requantized (shift right by PSHIFT, saturate to 255) into a
snapshot, labelled with the dump number that ends, and sent on the ``pwr_``
stream. A band that got no block is sent as 0 with the empty flag. A new
dump is seen when the first product of its first block reaches the store,
about 520 cycles after the block's last beat at full rate, not when its
header is taken. A header with the dump start bit and the current dump
number closes a snapshot under that same number while the sub-bands go on
adding, and the engine drops that second snapshot as soon as it arrives,
since it has taken the slice's first snapshot of that dump (Dedispersion
engine). The top
gets exactly 256 bands for every dump. A snapshot that finds the previous one
still unsent (its 64th beat not yet taken) is dropped and flagged as an
overrun. Closing reads the 64 sums into the snapshot one per cycle, which
holds the product stream for about 66 cycles once per dump. The tile has
room for that, because a pass drains in at most 128 of its 256 cycles.

Top
---

Streams
~~~~~~~

Each sample stream is registered at its pin and again at the slice
boundary, with skid buffers so that ``ready`` is registered at every stage.
Any top-level wire of more than about 250 um gets a register stage. The
four slice visibility streams merge into one with per-word round robin, the
slice tag and the last-word flag.

Dedispersion engine
~~~~~~~~~~~~~~~~~~~

The engine adds band powers into 128 dispersion-measure trials. The delay of
trial d (0 to 127) in band b (0 to 255, 64 * slice + slice band) is
``min(24, (d * COEFF[b]) >> 7)`` dumps. The power of band b in dump t is
added into the partial sum of trial d at slot ``(t + delay) mod 32``.

The partial-sum memory (one 256x256) holds 32 slots by 8 groups of 16
trials; word ``8 * slot + group`` holds trials ``16 * group`` to
``16 * group + 15`` as 16-bit lanes, lane i in bits 16i+15:16i. One
read-add-write covers a whole word with 16 lane adders: a band adds its
power to every lane of the word whose trial has that word's delay. Because
the delay rises with the trial, a band touches at most 32 words, so a dump
takes at most 256 x 32 x 2 = 16,384 memory cycles. The sum is written in the
cycle after its read, so a read never meets a pending write.

The shortest dump is therefore 24 blocks (18,432 cycles at ``TILE_COLS`` =
8). That is the worst case: the scatter takes two cycles per word of every
non-empty band, and a slice drops a snapshot, flagged as an overrun, only
when it closes a dump while its previous snapshot is still unsent. The
engine takes a slice's snapshot of dump t once it has evaluated dump t-1,
without waiting for the other slices, so a slice overruns when it closes a
dump before the engine has evaluated the dump two before it. After a jump
of J dump numbers the engine evaluates the numbers in between, about 140
cycles each, during the second dump after the jump, so J times 140 cycles
must fit in that dump as well. Bands with zero power add nothing and are
skipped like empty ones. Dump numbers are compared modulo 2^16 (newer means
a positive 16-bit difference).

The engine processes dump numbers in order. After reset it starts at the
newest dump among the four slices' first snapshots, the first dump that all
four received in full, and drops older snapshots. For dump t it scatters the
snapshot of each slice whose next snapshot is dump t (a slice whose next
snapshot is newer contributes nothing to t, and an older one is dropped).
Empty bands are skipped. Once the engine has taken a slice's snapshot of
dump t, or the slice has offered a newer one, the slice is done with t. A
snapshot that is older than t, or of dump t from a slice that is done with
it, is dropped as soon as it arrives, also while dump t waits for its
evaluation.

Trigger and freeze
~~~~~~~~~~~~~~~~~~

Dump t is evaluated once its scatter is done and the rings hold it: every
slice's report (``status_ring_dump``) is valid and is dump t or newer, or
every slice already offers a newer snapshot, or the rings are frozen. This
waits for the last sub-band's first block of the next dump, so the frozen
rings hold the dump that crossed in every sub-band that receives a block in
the next dump. A sub-band that receives none writes that frame only with
its next block, which can come after the freeze.

For each group g (0 to 7) the engine reads slot t, word
``8 (t mod 32) + g``, once for every pair p (0 to 7) of its trials, in step
with that pair's word ``8 g + p`` of the boxcar memory (the second
256x256). A boxcar word holds, for trials 2p and 2p+1 of the group (bits
127:0 for the even trial), the boxcar sums of widths 1 to 7 that ended at
the previous dump, in fields of 16, 17, 18, 18, 19, 19 and 19 bits from bit
0 up. The boxcar of width w at dump t is the new dedispersed sum plus the
stored sum of width w-1, one adder level after the read. Each of the eight
is compared with its own threshold (a crossing is a sum greater than
THRESHOLD[w-1]), and the sums of widths 1 to 7 are written back. The slot
word is written with zeros in the cycle after the group's last read. A boxcar
of width w is compared only once w dumps have been evaluated since reset,
counting the dump being evaluated,
and only while the trigger is enabled.

A crossing drives ``trig_out`` and the freeze of all four rings exactly 6
cycles after its read: read, register, add, compare, freeze, wire stage,
slice register, with equal register depth to every slice and to the pin. That is
within the 7 cycles that let the board align freezes across chips.

Start-up: after reset the engine writes zeros over both 256x256 before it
takes a band power. Memories start with random contents in gate-level
simulation, so nothing reads a word before it has been written.

Register port
~~~~~~~~~~~~~

The register port is a four-phase request and acknowledge in the
``reg_clk`` domain, with two-stage synchronizers on ``req`` and ``ack`` and
address and data held stable across them. Read data is captured in the
``reg_clk`` domain when the synchronized acknowledge rises, while the core
holds it. The core-side handshake registers are reset with the register
port, not by ``rst_n``, and a request is not acknowledged while the core is
in reset. Configuration registers are in the ``clk`` domain, reset by the
register port's reset.

Resets
~~~~~~

Each reset is sampled by a synchronizer without an asynchronous clear, in
each domain that uses it, so both edges are synchronous there. Flip-flops
use the synchronized reset synchronously, since no ASAP7 scan flop has an
asynchronous reset. Slices get the core reset from the top as a registered,
synchronous input of equal depth. Lengths and effects are in Aladfar-XENG
interface (Clocks and resets).

Floorplan
---------

Utilization is counted as standard cells and macros over the core. A slice
synthesizes to 45,806 cells (14,860 flip-flops) with ``TILE_COLS`` at 8, the
top of its range, in about 7,360 um2, beside 15,450 um2 of macros. At a
starting utilization of 62% its core is 149.472 x 250.56 um and its die
153.792 x 254.88 um (39,199 um2, within the outline of 39,200 um2). The
routed slice holds 55,267 placed cells in 9,661 um2, 67.5% of the core with
taps and macros. The top synthesizes to 17,720 cells and holds 30,452 once
placed and routed, so the core places about 251,500 cells in all.

The plan first counted about 58,000 synthesized cells per slice in
8,500 um2 and 28,000 at the top. Synthesis maps the tile into fewer cells
than that estimate, and the tile cannot grow past 8 columns, so the
measured size above is the plan. The design is neither padded nor cut.

Inside a slice the input banks lie along the north edge, the tile in the
middle and the sub-band accumulator beside it. The ring is a 2 x 4 block of
about 95 x 168 um on the east side, in pairs that face two shared 14 um pin
channels. Macro pins (all on one edge, M4) face the logic that uses them,
with room for about five hold buffers per pin. Macros sit flush with the
core edge or leave at least 14 um of rows, because shorter rows get no
taps. In master coordinates the stream pins are on the north edge and every
other interface (``vis_``, ``pwr_``, ``freeze``, ``ring_rd_``, ``cfg_``,
``status_``, reset and scan) on the west edge. Slices route on M1 to M6 with
supply pins on M6.

The top is a square of side S with a north-east notch of 35% of the width
by 40% of the height for the link-layer PHY. Three columns of slice width w
and two rows of slice height h fill it, with channels of 12 um between
slices. Column 2 must end at least 15 um west of the notch:

.. math::

   2w + 12 + 15 \le 0.65 S

which gives S of at least 3.08w + 42 um. Two slice rows of 254.88 um and a
channel of 11.88 um make a core of 521.64 um, so S is 525.96 um
(276,634 um2 for the bounding square, within the outline of 276,640 um2).
That is 11 um more than the bound for w = 153.792 um, and the east column
keeps about 36 um of rows beside ``u_slice3``.

============================  ============  ===========
place                         column, row   orientation
============================  ============  ===========
top logic                     1, bottom     --
``u_slice0``                  1, top        R180
``u_slice1``                  2, top        MX
``u_slice2``                  2, bottom     R0
``u_slice3``                  3, bottom     R0
============================  ============  ===========

``u_slice0`` is turned R180 so that its interfaces face the channel between
columns 1 and 2 (with MX they would face the chip's west edge, where there
is no channel). Its stream pins and those of ``u_slice1`` face the central
horizontal channel, and ``u_slice2`` and ``u_slice3`` face theirs toward
it from below. The strip between ``u_slice3`` and the notch holds the port
registers of the two streams that enter on the notch's south edge. The two
on its west edge enter beside ``u_slice1``. Register port and trigger pins
are on the west edge of the top logic, visibility pins on its south edge.

The top routes signals on M1 to M7, so it crosses slices only on M7
(vertical). Power uses M8 and M9, fed at bump sites of each rail every
50 um. The static IR drop limit of 2.5% per rail is shared as 0.5% in the
slice and 2.0% at the top.

Test
----

Full scan with mux-D scan flops, four chains per slice and four in the top's
own logic, 20 chains at the top's ports. Clock gates take ``scan_en`` as
their test enable, and ``test_mode`` bypasses the reset synchronizers so
that scan controls reset. No chain ends on a synchronizer's first stage.

RTL freeze
----------

The RTL is frozen at commit 34392a5, after the first full pass through
routing and sign-off at both levels. From then on an RTL change needs a
reason from a report, a review or a failing test, and the ECO revision
changes no RTL.

ECO revision
------------

After netlist freeze the clock rises to 709 ps. RTL, floorplan, pins, macro
placement and clock tree stay frozen. Rounds may resize cells, swap Vt, add
buffers and move cells by up to 10 um, touching at most 3% of each level's
instances in total, and the one slice master must close in all four
placements. Placement whitespace near the tile and the channel drivers is
kept for it.

The ECO is a script on the base revision's routed database (``make
eco-revision``): one round in the slice and two at the top. A round reads
the parasitics that the sign-off command's own extraction gives for the
layout it starts from (the flow's own final extraction now equals it), and
reads the port budgets again on them. It
repairs setup at 709 ps to its margin and hold misses, with sizing,
threshold swaps and buffers only, legalizes only the cells it changed
within 10 um, and routes their nets again. The slice's round works to
20 ps. The top's first round (``eco709_1``) works to 40 ps on the base
layout; the nets that it routes again read up to 15 ps slower at sign-off
than it estimated, so a second round starts from the first round's layout,
on the sign-off command's extraction of that layout, and works to 15 ps.
The last round writes ``eco709`` beside the base revision's ``final``
database, with its own GDS, and the slice's round writes the views that
the top's rounds and sign-off read. Each round prints how many instances
it touched, and stops without writing its database when a cell moves
farther than 10 um; ``make checks-eco`` (a step of ``make signoff``) sums
the rounds of each level against the limits. The ECO
revision's sign-off configurations (``xeng_slice-eco``, ``xeng_top-eco``)
include the same limits, time ``clk`` at 709 ps and freeze ports, logic,
clock tree, pins, pin order and outline against the base revision.

Speed grade
-----------

The speed grade runs ``clk`` at 690 ps (1.45 GHz) on the same silicon plan,
under the ECO revision's rules. Its rounds start from the ECO revision's
routed databases (``make speed-revision``), so the 709 ps rounds count
against its 3% share, and ``[frozen]`` still compares against the base
revision's layout. The setup uncertainty stays at 22.1 ps, so every path
inside a level loses 19 ps against 709 ps. Port budgets are shares of the
period and lose 65% of that (about 12 ps) on a stream port.

Timed at 690 ps on sign-off's extraction, the released layouts missed in two
places. The slice's worst paths were the tile's accumulators, whose delay
lies in 15 to 20 cells of adder logic and a few ps of wire, so sizing and
threshold swaps mend them. At the top every one of the 50 worst endpoints
ran from a slice's visibility or power outputs over the channels to the
links of stream 3, with up to 143 ps of wire already behind SLVT repeaters.
Such a path starts inside the slice, where its register (an RVT flop of
drive 1) and two small buffers take 186 ps after the register's clock. On
``vis_valid`` the output arrives 537 ps after the clock edge, against 632
ps required with the slice's budget of 50% (345 ps), so it keeps 94.6 ps
and no repair touches it. The slice's round therefore repairs its outputs
against 65% of the period (448.5 ps), where ``vis_valid`` requires 528 ps
and misses by 9 ps, while the constraints and sign-off keep 50%. The top's
channel paths gain what the slice takes off (38 ps on ``vis_valid``, 48 ps
on ``pwr_valid``, up to 40 ps on ``vis_data``). The share applies to every
output, so outputs that the top does not need faster (``status_*``, most
of ``ring_rd_data``) are repaired too, which costs instances but not
timing. Since the faster outputs also shorten scan shift paths, the round
pads hold back to 6 ps, the hold that the slice had before.

The slice's round (``eco690``) works to 20 ps. The top's first round
(``eco690_1``) works to 20 ps on the slice's new views and the second
(``eco690``) to 15 ps on the first round's layout. Every round reads
OpenROAD's extraction of the layout it starts from, which equals sign-off's,
and its report after routing reads OpenROAD's extraction of its result, so
the margin need not cover a gap between extractions as the 709 ps rounds'
did. Each round also sets the repair's area price to 20 (``eco690_area_price`` and
kin), because the 709 ps rounds stopped short of their margin where the
default price of area over slack ended the repair with room to spare. The
slice's 690 ps views are written from OpenROAD's extraction, as the final
parasitics are. The base and 709 ps views, written from ``final`` and
``eco709``, keep the router's, on which the top was placed. A round bounds
only its own moves, so ``make checks-eco`` also holds each revision's last
layout to 10 um from the base revision's.

The speed grade's configurations (``xeng_slice-eco690``,
``xeng_top-eco690``) include the same limits, time ``clk`` at 690 ps, hold
it by a goal on the period, run the workload at 690 ps and feed the top's
drop check at the bump sites. ``make signoff`` builds and signs off all
three revisions and runs each revision's own checks, and ``make handoff``
writes ``build/handoff/eco690``.

Forced freeze revision
----------------------

A board that sees ``trig_out`` rise on one chip must hold the rings of the
other chips over the same dumps. The forced freeze revision adds a FREEZE
register that freezes the four rings at once through the ``freeze`` path of
a crossing, and an ID register that tells it from the released revisions.
What software and the board see is in Aladfar-XENG interface (Trigger,
Register map, Outcomes where requests meet). It is the ECO revision's top
at 709 ps with a functional patch, on the ECO revision's slice, whose
``freeze`` input already exists. The speed grade stays as released.

Function
~~~~~~~~

- A FREEZE write that the core takes at edge W raises the request at W.
  The freeze logic sets the freeze at W+1, unless the rings are frozen or a
  crossing reaches it in the same cycle, in which case the crossing freezes
  and records as before.
- The freeze reaches the rings and ``trig_out`` at W+3, as for a crossing.
  The last ring write can fall at W+3, each slice's report of the oldest
  of the dumps that its four sub-bands last wrote to the ring whole
  (``status_ring_dump``, ``status_ring_valid``) is in the top's link
  registers at W+6, and the record is written at W+9 from the oldest of the
  four reports. The reports do not change from W+6 on, because the rings
  are frozen.
- The link registers of the four slices lie up to 370 um apart, so the
  compare of the four reports is timed over those three cycles
  (``xeng_top_freeze.sdc``), and the assertion ``reports_steady`` checks
  that the reports are steady in the three cycles before each capture, in
  the trigger and ``freeze`` runs of the testbench with the assertions on
  (``make freeze-assertions``).
- The access sequence counts eight cycles after a FREEZE write before it is
  done, so the core's acknowledge rises at W+9 with the record.
- The crossing's latency assertion (``pin_from_crossing``) holds for
  crossings alone, and ``pin_from_request`` checks that every rise of
  ``trig_out`` follows a crossing or a FREEZE write three edges earlier.
- ID is read through the access data register's bit 0, so that no other
  register's next state changes for it.

Patch and layout round
~~~~~~~~~~~~~~~~~~~~~~

The RTL, model and testbench changes are patches in ``eco/freeze`` that
``make`` applies, without fuzz, to a copy under ``build/freeze``. The
released RTL and testbench stay as they are, so ``make`` still builds every
released revision. The patched copy is synthesized with the released
settings at 709 ps.

The revision takes two rounds on the ECO revision's routed top with the
engine mend (``mend709``, ``make freeze-revision``). No tool computes a functional patch, so the first round
(``freeze709_1``) copies it:

- The registers whose next state the patch changes are listed by RTL name
  in ``eco/freeze/points.txt`` (52 of them), and the patched netlist names
  the 11 that it adds. The cone of each, back to registers, ports and
  boxes, is copied from the patched netlist into the routed database. Each
  changed register keeps its clock gate. The four gates of the trigger
  record, whose registers are all changed, take the patched enable.
- Added flops are scan flops of the same drive. Each takes the clock net
  and the scan chain of the nearest released flop on the same clock and
  gate, which is a leaf of the tree and a ``clk`` chain. An added flop
  behind a gate that the released netlist lacks takes the gate's enable
  into its data instead.
- Gates left without a load are removed.
- The new cells start at the mean place of their neighbours and are moved
  there again over 30 passes, so that a cone gathers between its sources
  and its register, and are then legalized into free sites with every
  released cell locked.
- In those passes a cell whose place falls on a hard macro moves beside
  the macro's edge that faces the released cells its cone ends at, by a
  wire distance that runs around a macro in between. The compare of the
  ring reports reads links on both sides of ``u_slice2``, and so gathers
  on its registers' side, and each far link crosses the slice once.
- A released net whose new loads lie more than 15 um from its driver hands
  them to a buffer beside the driver, since its extracted wire would hide
  them from the repair.
- Slew and load are repaired on the new nets alone, and setup and hold on
  failing paths alone, with sizing, threshold swaps and buffers.
- The nets of new, changed and rewired cells are routed again, and the
  router is called again while it leaves violations.
- New flops carry the released flops' escaped brackets in their names, so
  that the layout's netlist and its DEF name them alike.

The second round (``freeze709``) is the timing rounds' script on the first
round's routed layout and extraction, with the revision's constraints, and
repairs what the rerouted wires left short. Moves are held to 10 um from the base layout, and the round's instances
are summed with the ECO revision's timing and mend rounds against the 3%
share (``make checks-eco``). The sign-off configuration's ``except`` list holds the
cells whose change the frozen check sees, found by comparing the ECO
revision's DEF with the last round's: every removed and moved cell and the
added flops, which join the clock tree. An added gate or buffer changes
neither the start cells' placement nor the clock tree, so it is not listed
(``make frozen-except``, checked by ``make check-frozen-except``).

The sign-off configuration ``xeng_top-freeze709`` includes the locked top
limits, holds ``clk`` at 709 ps by a goal on the period, reads the patched
copy's design description and testbench, compares with the patched
synthesis, reads the ECO revision's slice, and freezes ports, pins, pin
order, outline, placement and clock tree against the ECO revision's top.
