Aladfar-XENG test plan
======================

The testbench ``xeng_tb`` drives ``xeng_top`` through its ports only and
compares every output against a bit-exact reference model. The model and
the bench were written from Aladfar-XENG specification and Aladfar-XENG
interface, without the RTL, so that the two are independent. The bench is
``tb/xeng_tb.sv`` and the model ``tb/xeng_model.sv``. The bench imports
``xeng_pkg`` for ``TILE_COLS``, and the model supports 8 and 4 columns.

Testbench
---------

Each run plans its stimulus first, as blocks of 513 beats with random 4-bit
samples and a band drawn per block, so that every dump covers the four
sub-bands. A copy of the model is then run over the whole plan with the
trigger off, which gives every boxcar sum the engine will form. Blocks go
into that copy by their place in each slice's plan, because the slices
stream side by side and a slice that runs longer in one dump takes its
next header later than the others. Thresholds are taken from these sums.
A planted pulse crosses first only if its sum stands above every sum that
comes before it in evaluation order, and the plan fails otherwise. With
random stimulus the bench therefore stays exact for any seed, which the
gate-level runs need because they reseed it.

The model is fed with the beats that the design actually takes, so it is
never behind the design. It holds:

- the slices' block framing, dump rule, sub-band accumulators, frames,
  requantizer, ring and valid bits, band powers and snapshots,
- the engine's start rule, scatter with the delay formula, slots mod 32,
  boxcar history, threshold compares, record, freeze and re-arm,
- the register map, including ring reads and STATUS.

The register port is a four-phase master on ``reg_clk``. A request that
follows another starts as soon as the acknowledge is seen low. Streams and
``vis_ready`` are driven on the falling edge of ``clk`` and transfers are
decided there, so no check races the design's clock edge.

The bench counts the words of the frame that each slice is sending and
keeps the count at the cycle where ``trig_out`` rises. Since the freeze
reaches the rings in that cycle, a test can tell whether the freeze landed
inside a frame.

A freeze of one cycle needs a re-arm that takes effect in the cycle after
the freeze, and the documents fix neither end to the cycle. The trigger run
therefore measures both on a first freeze: the cycles from the header of the
block that closes the dump to the rise of ``trig_out``, and the cycles from
a re-arm request to its fall. At the base period the simulator rounds the
half period of ``clk`` to 368 ps, and ``reg_clk`` then returns to the same
phase of ``clk`` every 46 of its cycles (625 ``clk`` cycles). Each later
re-arm is requested a whole number of those steps after the measured one,
so it takes exactly as long, and the closing header is placed to match. The
bench finds the step from the clock periods of the run, and the run fails
if the freeze does not last exactly one cycle.

Checks
------

=========================  ==================================================
output                     check
=========================  ==================================================
``vis_data``,              every word taken, per slice in order, against the
``vis_slice``,             model's frames. Words left over at the end fail
``vis_last``               the run.
``trig_out``               every cycle. It may rise only after the model has
                           a crossing, must rise within 20,000 cycles of it,
                           and must stay 1 until a re-arm. A freeze placed
                           for one cycle must rise and fall in the cycles
                           planned for it.
``smpK_ready``             0 in reset. 1 for every beat of a block paced
                           slower than the tile. 0 while the visibility
                           stream is held.
``vis_valid``              0 in reset. 1 in each of the 120 cycles after a
                           long hold is released.
``reg_ack``                rises only with a request, holds while it is
                           held, falls within 16 ``reg_clk`` cycles. 0 in the
                           register port reset, and never rises while the
                           core has been in reset for more than 40 ns.
``reg_rdata``              the model's value of the register, stable while
                           ``reg_ack`` is 1.
=========================  ==================================================

Outputs are judged from 8 ``clk`` cycles after a reset pin falls (4 cycles
of ``reg_clk`` for the register port) until 2 cycles after it rises, which
covers the two-stage synchronizers. Before the first reset has acted
nothing is judged, because gate-level runs start from random state. A
watchdog ends a run that makes no progress for 60,000 cycles.

The block rate is the mean interval between header beats taken at a slice
input in steady state, with the first four blocks left out. It must be
exactly 768 cycles at ``TILE_COLS`` = 8 (1,536 at 4). The workload run
prints it as ``FIGURE cycles_per_block`` with ``FIGURE tile_columns``.

Runs
----

All runs together take about 560,000 cycles. The sign-off timed them at
30 to 39 s of CPU, depending on the load of the machine, against the 40 s
that it allows. The one-cycle freezes added about 13,500 cycles and 1 s.
The bench check measured 28 s before that change and 31 s after it. About
40% of the cycles go to register accesses, at about 115 ``clk`` cycles
each. Cycles are ``clk`` cycles at 735 ps. The repeated dump run adds
94,000 cycles and 4 to 8 s, and with it the bench check measured 41 to
48 s for the eleven runs on a shared machine, which the sign-off notes as
over its 40 s.

.. list-table::
   :header-rows: 1
   :widths: 22 50 10 10

   * - run
     - what it checks
     - review case
     - cycles
   * - ``+test=workload``
     - Four slices stream four dumps of eight blocks back to back at full
       rate with ``vis_ready`` at 1. Every word, the block rate, no crossing
       with each threshold at the largest noise sum of its width, STATUS,
       DUMPS, NEXT, valid bits and two dumps' slots. Its activity gives
       the power figure.
     - --
     - 35,000
   * - ``+test=registers``
     - Reset values, unlisted addresses read 0 and ignore writes, writes to
       read-only registers and ring addresses ignored. A freeze (trial 5,
       width 2), the record, words 2041 to 2047. Re-arm while frozen and
       while not frozen, ring writes resuming, a second freeze after the
       re-arm and the valid bits read back. CONTROL, RSHIFT, PSHIFT, every
       THRESHOLD and 32 COEFF registers (bands 0 and 255 among them) with
       random data, then the register port reset with the core left as it
       was.
     - S4
     - 90,000
   * - ``+test=backpressure``
     - All four slices at a dump boundary, ``vis_ready`` at 30% for 1,500
       cycles and then 0 for 4,000. In the last 2,000 no beat may be taken
       and every ``smp_ready`` must be 0. After the release a word every
       cycle for 120 cycles, and 768 cycles per block once the backlog is
       gone.
     - R4
     - 27,000
   * - ``+test=gap``
     - The first three dumps are paced at 1,000 cycles a block and every
       beat must be taken at once. Slice 0 leaves out sub-band 1 in dump 1,
       and STATUS must show the late bit while slice 0 alone has sent a
       late frame. Slice 2 leaves out sub-band 2 in dump 3. Slice 0 restarts
       dump 5 with a dump-start header of the same number on its last
       block, which must close its band powers. The restarted block
       closes into a second snapshot of dump 5 that overruns, and its pulse
       must not cross. A cut block, a run of stray beats and a dump taken by
       its number alone. A pulse on trial 0 crosses at widths 1 and 2
       together, and the record must name width 1. The late sub-band's slots
       are read.
     - R5
     - 43,000
   * - ``+test=trigger``
     - From reset, widths 2 to 8 at threshold 0 with width 1 off must first
       cross in the second evaluation, at width 2 on trial 0. That freeze
       lands early in a frame of every slice, ``vis_ready`` is held so that
       the frames cannot end, and the re-arm comes before they end. Their
       valid bits must stay 0. Then trial 16 (group 1, pair 0) at width 1
       with a crossing while frozen that must change nothing, and after a
       re-arm trial 22 (lane 6 of group 1) at width 6, with coefficients
       that put lane 6 inside one run of equal delays and at the start of
       another. In the last dump one band of slice 3 gets two pulse blocks.
       COEFF and THRESHOLD are read and rewritten with their own values
       while those dumps are scattered and evaluated. ``trig_out`` rises
       once for each freeze and stays. The frozen rings must hold every
       sub-band of each crossing dump. Then, after a core reset, three dumps
       of one block per slice in sub-band 0 end in pulse blocks of all four
       slices, on bands whose coefficients (128, 64, 0 and 192) spread them
       over the trials so that only trial 0 crosses. The first freeze is
       measured, and the other two are re-armed in the cycle after the
       freeze reaches the rings, once with slices 0 and 1 and once with
       slices 2 and 3 closing a cycle after the others. The frame under way
       in every slice must keep its valid bit at 0.
     - R6, S1, S4
     - 59,500
   * - ``+test=shortdump``
     - Every COEFF is written, with values that make each band touch 32
       words, while the first of three 24-block dumps streams, and is read
       back while the scatters run. The long dumps must not overrun. A
       one-block dump ends while the previous snapshot is still scattered
       and must set the overrun bit of every slice. Every band of every
       slice gets blocks of its own power in the long dumps, and trial 0 at
       width 3 must cross in the third evaluation, with the sum of all
       those band powers as TSUM.
     - R7
     - 64,000
   * - ``+test=noise +verilator+rand+reset+2 +verilator+seed+7``
     - From random state, with every threshold equal to the largest noise
       sum of its width and the trigger on, nothing may cross over nine
       dumps.
     - R8
     - 38,000
   * - ``+test=resets +verilator+rand+reset+2 +verilator+seed+11``
     - From random state. The core reset swept over 36 register accesses
       in 2.2 ns steps, every third reset 120 cycles long. The register
       port reset with a read in flight. A core reset that lands between
       the slices' dump-start headers while the streams go on, and one
       after which slice 2 starts a dump later. Both resets together. Each
       at its minimum length, with a register access and a stream beat in
       the first cycle after it, configuration kept or cleared, and a
       freeze to show that the engine works afterwards. Slices 1, 2 and 3
       each send a late frame after a core reset, and STATUS must show the
       late bit from that slice alone.
     - R9, S2, S5
     - 113,000
   * - ``+test=ringdepth``
     - A freeze on trial 123 (delay 24) at width 8. The 30 slots hold the
       newest 30 dumps, so the two oldest dumps of the pulse are
       overwritten.
     - R11
     - 44,000
   * - ``+test=stalls +seed=3``
     - Random stalls on every stream (15 to 30% of cycles) and
       ``vis_ready`` at 50%, dump numbers across the 16-bit wrap, dumps of
       four to six blocks, and a freeze on trial 3.
     - --
     - 50,000
   * - ``+test=dumprepeat``
     - PSHIFT at 10, ``vis_ready`` at 1 and no block in sub-band 3, so no
       ring reports a dump whole and every evaluation waits until all four
       slices offer a newer snapshot. Dump 1 is restarted under its own
       number, and three dumps of 24 blocks (12 at ``TILE_COLS`` = 4)
       follow. Then dump 5 goes back to dump 4 for one block and returns,
       and last dump 9 is restarted with blocks in every sub-band. After
       each part DUMPS, NEXT and STATUS against the model, and the model
       against the plan, so every dump whose next dump has closed must be
       evaluated and no slice may overrun. Every word, no crossing with each
       threshold at the largest noise sum of its width, the record, the
       valid bits and the slots of dump 5. An engine that keeps the second
       snapshot of its own dump at the head of the power stream stops at
       dump 1 with every slice overrun (STATUS 0x00000F06), and the run
       fails there.
     - --
     - 94,000
   * - ``xeng_xcheck_tb``
     - Four-state run. After reset has acted no control output
       (``smpK_ready``, ``vis_valid``, ``vis_last``, ``vis_slice``,
       ``trig_out``, ``reg_ack``) may be X or Z, over five blocks per slice
       and a frame from each.
     - R8
     - 8,000

The slices are kept in step in every run. A slice overruns when it closes
a dump before the engine has evaluated the dump two before it, so a slice
that gets far ahead of the others overruns by design, and that case is left
to the short dump run.

Model readings
--------------

Where the documents leave a point open, the model takes the reading below.

- Ring word 2040 holds the valid bit of sub-band s and slot k in bit k of
  lane s (bit 32s + k). The formula 30s + k in Aladfar-XENG interface
  (Ring read) contradicts the lane rule next to it.
- Bits 127:64 of ring word 16 of a frame read as 0.
- REARM reads as 0.
- After a re-arm only the record's valid bit falls. TDUMP, TSUM and the
  trial and width fields keep the last crossing.
- A header takes effect when it is taken. A new dump closes the snapshot
  then, and a block cut short still counts for the dump change. Only cut
  blocks inside a dump are tested.
- The engine takes a snapshot only when all four slices offer one, which is
  what makes the start and skip rules decidable.
- A width w is compared from the evaluation in which w dumps have been
  evaluated, counting that one. With a threshold of 0 this is seen at the
  ports, because every sum of a compared width crosses.
- A header with the dump start bit and the current dump number closes the
  band powers into a snapshot of that dump number, while the sub-band sums
  go on adding. The next close gives a second snapshot of the same number.
  If the first is still unsent when it closes, it overruns. Otherwise the
  engine has taken the first, and drops the second as soon as it arrives,
  like a snapshot older than its dump, also while that dump waits for its
  evaluation. The model scatters the four slices of a dump at once, so it
  drops such a snapshot only after all four are scattered, where the
  engine drops it once its own slice is done. The two agree while the
  slices are in step.
- A frame that the freeze catches after its first ring word stays
  abandoned when a re-arm comes before its last word. Writes resume with
  the next frame whose header arrives after the re-arm.
- A re-arm in the cycle after a freeze also drops the record of that
  crossing, so TDUMP, TSUM and the trial and width of TINFO keep the
  crossing before it. The design writes the record one cycle after the
  freeze. The interface said only that a re-arm wins over a crossing
  compared in the same cycle, and read literally its "keep the last
  crossing" asked for the newer record. The bench found the case, and
  Aladfar-XENG interface (Outcomes where requests meet) now states the
  design's outcome.
- The model evaluates a dump as soon as its conditions hold, and at once
  while frozen, while the engine evaluates it up to about a block later.
  A test that re-arms right after a freeze therefore waits until NEXT
  shows that the engine has caught up, or the engine would evaluate the
  next dump unfrozen.

Not covered
-----------

- A freeze that lands late in a frame or between frames is not told apart
  from the ports, because the visibility FIFO can lag the ring by up to 32
  words. Only the early landing in the trigger run is checked, and the run
  fails if the freeze does not land there.
- Writes of new THRESHOLD or COEFF values during a scatter or an
  evaluation, whose outcome is free. Reads and rewrites with the same
  value are covered, but a read is not sure to meet a coefficient fetch.
  A copy of the engine that ignores that conflict passed the trigger and
  short dump runs.
- A reset shorter than its minimum length. A slice register that misses
  its reset differs only after a reset of one cycle, which the bench never
  drives.
- ``TILE_COLS`` = 4, which the model supports but no RTL build has used.

Mutant check
------------

The sign-off draws 30 mutants over all modules and 20 in control logic, once
at the top level and once at the slice level, where the same bench runs with
mutants only inside ``u_slice0``. With the runs above the bench catches:

=====  =============  ======  ===  ======================================
level  draw           caught  bar  survivors
=====  =============  ======  ===  ======================================
top    all modules    29      26   fetch ``word_first`` without reset
                                   (slice 2)
top    control logic  19      14   band power pick enable stuck at 1
                                   (slice 3)
slice  all modules    27      26   input bank set 0 group B enable,
                                   accumulator memory check, snapshot
                                   busy term
slice  control logic  19      14   command dump number enable stuck at 1
=====  =============  ======  ===  ======================================

The one-cycle freezes of the trigger run catch the ring ``frame_active``
mutant of the top draw, whose feedback toggles the flag in every cycle of a
frame. A freeze of two cycles or more always meets it high, so only a
freeze of one cycle shows it.

No behaviour was found at the ports, within the rules of Aladfar-XENG
interface, that tells the remaining survivors from the design. For each of
them every output in every cycle of all ten runs was also compared against
the unmutated design. Only the accumulator memory check moved anything.

- Fetch ``word_first`` without reset. It loads ``read_first`` in every
  cycle, and ``read_first`` is reset, so ``word_first`` is 0 from the
  second cycle of any reset. Every register sees a reset for at least eight
  cycles, so only a reset of one cycle, shorter than the minimum, tells
  them apart.
- Band power pick enable stuck at 1. The picked sum and its touched bit
  are loaded in every cycle instead of only on a block's first product and
  during a capture. They are used only in the cycle after those loads,
  except as the input of snapshot entry 63 while the port shifts a snapshot
  out. The next capture shifts in all 64 entries before any of those
  reaches the port.
- Input bank set 0 group B enabled by every read of set 1. While set 0
  fills, such a cycle writes the beat on the bus into group B at the sample
  time being filled. The block's own group B beat for that sample time is
  always written after it, and a cut block restarts the set from beat 0.
  While set 0 does not fill, the extra enable is a read that nothing uses.
- Accumulator memory check on the other memory. Consecutive word items
  alternate between the even and odd memories, so the check in the design
  never holds an item back. The mutant holds one back by a cycle where it
  would follow the one before by three cycles, which happens only after an
  earlier item was held up. Words, their order and the ring contents stay the
  same. The documents fix no cycle for a visibility word or a ring write,
  so the bench does not check one. The outputs of the gap, trigger and resets runs
  move by a cycle here and there.
- Snapshot busy term without ``out_left[3]``. Busy also holds while
  ``pwr_valid`` is 1, and ``pwr_valid`` stays 1 from the first band loaded
  to the port until the last is taken. The term therefore only matters
  with 64 bands left, and bit 3 is 0 there.
- Command dump number enable stuck at 1. The dump number of a command is
  used only for the header word and late bit of a frame and for the first
  word of a block. While the command stage holds a block's first item, the
  input register holds that item or a later product of the same block, and
  both carry the same dump number.

Forced freeze revision
----------------------

The forced freeze revision adds the FREEZE and ID registers and bits 17 and
18 of TINFO (Aladfar-XENG interface, Trigger and Register map). Its bench
and model are the released ones with a patch applied to a copy, so the
released bench still checks that 0x000A and 0x000B read 0 on the other
revisions. In the patched register run FREEZE and ID are listed registers,
ID is written as a read-only register and must read 1. The released runs
pass on the patched RTL, and one run is added.

Bench and model
~~~~~~~~~~~~~~~

- The model takes a FREEZE in the cycle where ``trig_out`` rises for it,
  which is W+3, when the freeze reaches the rings. The acknowledge comes
  too late for that, because the record covers the frames written up to
  W+3. A FREEZE while frozen changes nothing.
- The model writes a frame into its ring when the block that sends it is
  taken, long before the core does. It keeps the ring contents that each
  frame replaced until the frame's last word has left on the visibility
  stream, and a FREEZE takes back the frames that are still leaving.
- That is exact while every slice is at most 90 words into a frame, since
  the ring leads the port by no more than the 32 words of the FIFO, or more
  than 8 cycles past the last word of one. A FREEZE that meets a slice in
  between fails the run, and so does one that takes back a frame whose slot
  held a valid frame.
- The TDUMP of a forced record is the oldest of the 16 dumps that the
  sub-bands last wrote whole, compared modulo 2^16. Bit 18 is set while
  some sub-band has written no frame since the core reset.
- When ``reg_ack`` rises for a FREEZE, ``trig_out`` must already be 1,
  unless a core reset came during the write.

The bench cannot see W, T or C, but in simulation they follow from the
pins. W depends on the request time only through floor(p + K), where p is
the request time in ``clk`` cycles and K a constant. The reset run first
measures eight FREEZEs, whose rises of ``trig_out`` at W+3 narrow K to less
than a quarter of a cycle, and then requests a FREEZE only in a ``reg_clk``
cycle where that range leaves one W. Every reset pin in the sweeps falls
on a falling edge of ``clk``, half a cycle before the first rising edge
that samples it. T and C are then exactly the fourth rising edge after the
fall, no sweep point lies where the "3 to 4 cycles" of the interface would
decide, and every point has one outcome.

=======================  ==================================================
item                     check
=======================  ==================================================
TINFO, TSUM              a forced record reads 0x00030000, or 0x00070000
                         while some sub-band has no whole frame, with TSUM
                         0 and the model's TDUMP (0 without a whole dump)
slot TDUMP mod 30        word 16 carries TDUMP in every slice and sub-band
slot of TDUMP + 1        at least one sub-band has no valid frame of that
                         dump. A zeroed slot reads as dump 0, so only frames
                         with their valid bit count.
``trig_out``             rises once for a FREEZE of running rings and not
                         for one while frozen. In the reset sweeps it rises
                         at W+3 and falls at T for T at W+4 or later.
TINFO after a re-arm     bit 16 falls, bits 17 and 18 stay
=======================  ==================================================

Runs
~~~~

The freeze run goes through the freeze sequences first and then through
the reset sweep. Between them a core reset and a register port reset of 16
cycles each and a new stimulus put the bench back as it is after power-up,
because the sweep measures its first FREEZEs on running rings with the
trigger registers at their reset values. The sweep can still run alone as
``+test=freezereset``, which ``make freeze-steady-fail`` uses, but the run
list does not carry it. The sign-off allows at most 12 runs, and the
released eleven leave room for one.

Cycles are ``clk`` cycles at 735 ps. The run takes about 170,000 cycles.
In the sign-off bench it took 7 s, and all twelve runs 39 s. The time
depends on the load of the machine, and the sign-off notes a total above
40 s, because gate-level runs and mutants repeat every run.

.. list-table::
   :header-rows: 1
   :widths: 22 50 10 10

   * - run
     - what it checks
     - review case
     - cycles
   * - ``+test=freeze``
     - ID and FREEZE. With the trigger disabled, a FREEZE on empty rings
       and again while frozen, then one while sub-band 3 of slice 3 has no
       whole frame yet. In mid-dump across the 16-bit wrap, with sub-bands
       2 and 3 of slice 2 a dump behind, so that TDUMP is FFFF while every
       other sub-band holds 0000, and the slots of TDUMP and TDUMP + 1. With
       the trigger enabled and sub-band 1 of slice 0 behind. In traffic,
       early in a frame of every slice, and a FREEZE while frozen. Early in
       a frame again with ``vis_ready`` held, so that the frames end after
       the re-arm and must stay invalid. Then a crossing, a FREEZE while
       frozen, re-arm, FREEZE, a crossing while frozen that changes
       nothing, re-arm, and a crossing whose record clears bits 17 and 18,
       each step against the model. After both resets, the reset sweep.
       The core reset at 16 cycles with T from W-2 to W+10, then once in
       each of nine ``reg_clk`` cycles from the request. The register port
       reset at 16 cycles with C from W-2 to W+3, then once in each of nine
       ``reg_clk`` cycles. After each point ``trig_out`` against W and T,
       whether the core takes the FREEZE again or the master writes it
       again, STATUS and the record. A FREEZE in the first ``reg_clk`` cycle
       after each reset. A crossing and a FREEZE at the freeze logic in the
       same cycle, the FREEZE a cycle earlier and a cycle later. Finally
       the freeze is moved across the end of the frame that completes a
       dump, until two steps a cycle apart miss it and keep it, with TDUMP
       against the frame's valid bits in every step.
     - F1 to F5
     - 170,000

The run passes ``make freeze-assertions`` at 709 ps with the RTL's
assertions on. ``make freeze-assertions-fail`` uses it, and it fails there
on its first FREEZE. With the record taken a cycle early, the assertion on
steady reports fails in the reset sweep, both in this run and in the sweep
alone. The meeting cases of the sweep place the crossing's closing header
from the crossing latency measured on a first freeze, as the trigger run
does.

Model readings
~~~~~~~~~~~~~~

- A re-arm clears the valid bits but not what each sub-band last wrote, so
  a FREEZE right after a re-arm names a dump whose frames are whole in
  their slots while their valid bits read 0.
- The model takes a crossing at the header that closes its dump, well
  before the core does, so it cannot tell on its own which of a crossing
  and a FREEZE reached the freeze logic first. The meeting cases know it
  from the placement and give the model the forced record when the FREEZE
  came first.
- With T at W+1 or earlier the request meets a core in reset and is served
  after it, as any register access during ``rst_n``.
- In the frame-end steps the bench reads the valid bits of the last frame
  after the FREEZE, and the model takes back exactly the frames that the
  freeze caught.

Not covered
~~~~~~~~~~~

- A FREEZE in running traffic that comes within 8 cycles after the last
  word of a frame, or more than 90 words into one. The frame-end steps
  cover the end of one frame with the slices in step, where the ring
  finished the frame 129 cycles before its last word left the port.
- The cycle at which the forced record is written. A record taken at W+7
  or W+8 in place of W+9 reads the same at the ports, because the last
  ring write that a freeze keeps falls by W+3 and reaches the record three
  cycles later. The design's own assertion on steady reports fails for
  those two. A record taken at W+6 or earlier fails the frame-end steps.

Mutant check
~~~~~~~~~~~~

The sign-off draws its mutants on the patched copy with all twelve runs:

=====  =============  ======  ===  ======================================
level  draw           caught  bar  survivors
=====  =============  ======  ===  ======================================
top    all modules    29      26   fetch ``word_first`` without reset
                                   (slice 2)
top    control logic  19      14   band power pick enable stuck at 1
                                   (slice 3)
=====  =============  ======  ===  ======================================

The survivors are those of the released bench. The draw reaches little of
the new logic, so mutants of the project's own also ran there, against the two
new runs and the register run:

===========================================  ==============================
mutant                                       caught by
===========================================  ==============================
acknowledge at W+8 or W+10                   reset run, T at W+8 or W+9
record at W+5 or W+6                         reset run, frame end
record at W+7 or W+8                         none (see Not covered)
dump numbers compared unsigned               freeze run, TDUMP across the
                                             wrap
TDUMP from slices 2 and 3 alone              freeze run
bit 18 from slices 0 to 2 alone              freeze run
FREEZE wins over a crossing in one cycle     reset run, meeting cases
FREEZE while frozen writes the record        both runs
a crossing's record keeps bit 17             both runs
re-arm clears bit 17                         freeze run
FREEZE decoded at 0x000E                     all three runs
===========================================  ==============================

The sign-off draws and these mutants were run while the reset sweep was a
run of its own, which the second table calls the reset run. Neither has
been run again with the single freeze run.
