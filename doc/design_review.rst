Design review
=============

The plan was reviewed twice by engineers who had no part in it, working
concrete cases through it. Each finding below has the case that fails, its
severity, the fix now in the specification (or why there is none) and the
test or run that covers it. Runs are named as in the test plan
(Aladfar-XENG test plan) and in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At 62% counted over cells only, a slice is about 29,000 um2 (139 x
       209 um). Eight 84 um tall ring memories with 14 um pin channels need
       190 um in one row or 168 um in two, so the ring fits neither the
       southern half nor a stack of banks, accumulator and ring (252 um).
     - serious
     - Utilization counts cells and macros (about 38,600 um2 at 62%). The
       ring is a 2 x 4 block of about 95 x 168 um on the east side. Slice
       width, height and the top's side are derived again (154, 251 and 514
       um).
     - Slice floorplan run with all 14 macros legal, the pin channels and
       hold-buffer room in the layout picture, utilization from the
       floorplan check script.
   * - R2
     - With S = 3w + 24 and a 35% notch, column 2 ends 3 to 4 um inside the
       PHY and the two streams on the notch's west edge have no rows for
       their port registers.
     - serious
     - S is about 3.08w + 42 um, leaving a 15 um strip of rows between
       column 2 and the notch.
     - Top floorplan run, held by the floorplan check script (notch,
       channel widths, pin sides).
   * - R3
     - With every slice pin on one edge, about 500 nets cross the column 1
       boundary in a 12 um channel that has about 330 usable tracks on M4
       and M6.
     - serious
     - Stream pins on the slice's north edge and all other interfaces on
       its west edge, so about 210 nets cross that cut.
     - Global route of the top with no overflow, and the count of nets per
       channel cut in the floorplan record.
   * - R4
     - Four slices in step drain an AB pass at 0.5 word per cycle each, 2
       words per cycle against the merged stream's 1. If the first block of
       a dump overwrote a completed sum whether or not it was sent, one
       cycle of ``vis_ready`` low would lose a word.
     - serious
     - A 32-word FIFO per slice. The completed word is replaced only after
       the FIFO has taken it. The tile holds at a pass end while the shadow
       registers are full, and ``smp_ready`` falls behind it.
     - Testbench run ``backpressure``: all four slices at a dump boundary
       with ``vis_ready`` throttled and held low, every word checked
       against the model, throughput measured once released.
   * - R5
     - If powers were sent at each band's first block, a dump with no
       block in some band would never deliver 256 bands. Slot t would never
       be read or cleared, the trigger would stop and later dumps would
       wrap into the stale slot.
     - serious
     - All 64 bands close at every new dump into a snapshot with an empty
       flag, and sub-bands carry their dump number so that late frames are
       labelled right.
     - Testbench run ``gap``: one slice leaves out a sub-band for a dump.
       Band count, labels, late flag, ring slot and a trigger on a planted
       pulse are checked.
   * - R6
     - Slot t of a group holds 16 trials but a boxcar word holds two, so
       with one read per group the eighth pair is judged 7 to 14 cycles
       after the read and the freeze arrives at cycle 12 or later,
       differently for each pair.
     - serious
     - Slot t is read again for every pair, in step with that pair's boxcar
       word, so every crossing reaches ``trig_out`` and all rings exactly 6
       cycles after its read.
     - An assertion in the RTL on the 6-cycle relation for every crossing,
       and testbench run ``trigger`` with crossings in the first and last
       pair of a group.
   * - R7
     - A read and a write for each (slot, group) word on a single-port
       memory, with up to 32 words per band, need 16,384 cycles for a dump
       against the 12,288 of a 16-block dump.
     - serious
     - One read-add-write per word with 16 lane adders. The shortest dump
       is 24 blocks (18,432 cycles). A shorter dump makes a slice drop a
       snapshot, which is flagged as an overrun.
     - Testbench run ``shortdump``: 24-block dumps with coefficients that
       make every band touch 32 words, then a shorter dump that must set
       the overrun bit.
   * - R8
     - Slots are cleared only after they are read, so the first 32
       evaluations would read power-up contents (random in gate-level
       simulation, X in four-state simulation) and some trial would almost
       surely cross. The sub-band accumulator would add its first blocks
       onto undefined words.
     - serious
     - The engine zeroes both 256x256 after reset before it takes a band
       power, a boxcar of width w is compared only after w dumps, and
       sub-bands start unstarted so that their first block writes and sends
       nothing.
     - Four-state simulation with no unknown control output after reset,
       and the testbench in gate-level simulation from random memory
       contents with no trigger on noise alone (sign-off gatesim).
   * - R9
     - If the core cleared its acknowledge and read data at the first edge
       of ``rst_n``, a read in flight would return zero or a mix of bits.
     - moderate
     - The core-side handshake registers are reset with the register port,
       no request is acknowledged while the core is in reset, and an
       answered request completes with the data it captured.
     - Testbench run ``resets``: the core reset asserted in each cycle of a
       register read handshake.
   * - R10
     - The operand fetch chooses between two sets and two groups, a 4:1
       select, where the plan had stated 2:1.
     - moderate
     - The timing budget names the 4:1 select, which still fits the 570 ps
       stage after the 240 ps memory read.
     - Placed timing of the operand fetch stage at SS.
   * - R11
     - A delay of 24 dumps and a boxcar of 8 span 32 dumps while the ring
       keeps 30, so for that case the two oldest dumps of the lowest bands
       are overwritten when the freeze arrives.
     - none possible
     - No fix, because ring depth, delay range and boxcar range are all
       fixed by the requirements. The specification states the limit.
     - Testbench run ``ringdepth``: freeze on the largest trial with the
       widest boxcar and check which slots hold which dumps.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Dump t ends at the header of dump t+1, and all band powers close
       there, but each sub-band writes dump t to the ring only at its own
       first block of t+1. Sub-bands 2 and 3 can start 24,576 and 36,864
       cycles after the header, after a freeze found within about 17,000
       cycles, so the frozen ring lacks half of the crossing dump.
     - serious
     - Dump t is evaluated only once every slice reports that all its
       sub-bands have written dump t to the ring, or every slice already
       offers the next snapshot, or the rings are frozen. The read-to-freeze
       latency is unchanged.
     - Testbench run ``trigger``: the ring is read after the freeze and
       must hold every sub-band of the crossing dump.
   * - S2
     - With only a dump-start flag, each slice counts dumps itself. A core
       reset between two slices' headers of dump N leaves them counting
       from different dumps, so every trial is misaligned by one dump with
       no error flagged.
     - serious
     - Every header carries the dump number, which replaces local counts.
       After reset the engine starts at the newest of the four slices' first
       snapshots and drops older ones.
     - Testbench run ``resets``: the core reset lands between the slices'
       dump-start headers, and the frames and the trigger that follow are
       checked against the model.
   * - S3
     - The channel-to-band mapping was fixed in RTL, so the revised channel
       plan (3.7% more channels, for example 1,792 in place of 1,728 per
       slice) would put channels into a band 64 that does not exist.
     - serious
     - Every header carries a 6-bit band next to the channel number, and
       its upper two bits select the sub-band. The sender defines the
       mapping for either channel plan.
     - Every testbench run draws bands per block independently of the
       channel number.
   * - S4
     - After a re-arm the slots not yet rewritten still hold dumps from
       before the last freeze with their valid bits set, so a reader takes
       900-dump-old data for recent dumps.
     - serious
     - Re-arm clears every ring valid bit before ring writes resume.
     - Testbench run ``registers``: freeze, re-arm, a second freeze after
       fewer than 30 dumps, and the valid bits read back.
   * - S5
     - A reset synchronizer that asserts asynchronously but feeds flops as
       synchronous data can reach the handshake flops on either side of a
       clock edge, so the port acknowledges a corrupted word or a state bit
       goes metastable.
     - serious
     - Both assertion and release pass a two-stage synchronizer without an
       asynchronous clear in every domain, and the minimum reset length
       includes its delay.
     - The crossing check of the sign-off command (reset scheme), and
       testbench run ``resets`` at the minimum reset length.
   * - S6
     - With orientation MX, ``u_slice0``'s interface pins face the chip's
       west edge, where there is no channel, and the top may cross a slice
       only on M7.
     - serious
     - ``u_slice0`` is placed R180. Its stream pins still face the central
       channel, and its interfaces face the channel between columns 1 and
       2, which now carries the interfaces of ``u_slice0`` and ``u_slice1``.
     - Top floorplan run, with the nets per channel cut counted and the
       floorplan check script holding the orientations.

Closure review
--------------

Before the closing sign-off run, the sign-off configurations, the ECO
scripts, the flow's parasitics and the records were checked once more
against the requirements, each by a case that fails.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - After RTL freeze no check held the outline, so a larger die would
       have passed sign-off.
     - moderate
     - Both locked limits hold the outline as a goal on ``die_area_um2``
       (39,200 um2 for the slice, 276,640 um2 for the top's bounding
       square).
     - The goals check in all four sign-off configurations.
   * - C2
     - The ECO configurations' clock entry at 709 ps never binds, because
       the included limits' entry for ``clk`` at 735 ps matches first. With
       the mode's ``CLK_PERIOD`` dropped, the ECO revision would pass at
       735 ps.
     - serious
     - The entry is gone, and a goal on ``period_ns`` (at most 0.709 ns)
       holds the ECO clock in both ECO configurations.
     - The goals check of ``xeng_slice-eco`` and ``xeng_top-eco``; a copy
       of ``xeng_slice-eco`` at ``CLK_PERIOD`` = 735 fails it (run
       ``goal-735``).
   * - C3
     - Sign-off's drop check fed the top over every M9 strap, which is
       kinder than the bumps every 50 um that the floorplan plans. The own
       check read 1.69% on VSS against 1.22% on VDD on the same mesh.
     - moderate
     - Both top configurations give the check sources where each 16 um
       bump pad meets its strap, written from the layout. The VSS figure
       comes from the bump lattice (88 VSS sites against 105, none within
       37.5 um of an edge), not from the grid, which is left as it is.
     - Runs ``drop-feed-1`` and ``drop-feed-2`` (runs/closure-checks.rst),
       ``make checks`` (``check-bump-sources``) and its bad input.
   * - C4
     - An ECO round that moved a cell farther than 10 um only printed a
       warning, and nothing added up the rounds of a level against the 3%
       limit.
     - moderate
     - A round now stops before it writes its database when a cell moves
       too far. The own check ``eco_rounds.py`` sums every round of each
       level and revision.
     - ``make checks`` (``check-eco-rounds-*``), and ``make checks-fail``
       on a round over the share and one over the move.
   * - C5
     - The flow's final parasitics read the top's long channel nets 18 to
       44 ps faster than sign-off's on the 50 worst endpoints, so the
       flow's final slack (+41.1 ps against sign-off's +14.8 ps at 735 ps)
       could not be trusted for decisions.
     - moderate
     - The finish stage and every ECO round extract with OpenROAD's
       extractor, which sign-off runs, from the DEF that they wrote. The
       router's extraction cut wires into pieces of about 50 ohms and put
       half of each piece's coupling at either end, where sign-off keeps a
       wire between vias as one resistor with its coupling at the far end.
       The slice's timing views still read the router's extraction (arcs
       up to 8.6 ps apart), because the top placed on views from the new
       extraction missed 735 ps by 127 ps (layout trial 6).
     - On copies of the routed layouts of ``signoff-5`` the SPEFs equal
       sign-off's and every reported endpoint matches; the finish stage's
       slack in the closing run.
   * - C6
     - The finish stage removes 204 supply vias beside memory pins in the
       slice and 198 at the top, and nothing showed that every memory kept
       enough supply.
     - moderate
     - At least 385 vias stay on a 256x64's bars of each rail, 770 on a
       256x128 and 1,318 on a 256x256, against a floor of 180. The worst
       memory drops 0.203% in the slice's sign-off run and 0.65% at the top.
     - ``make checks`` (``check-memory-supply-*``), and its bad input with
       one memory's VDD vias cut.
   * - C7
     - The specification planned 58,000 synthesized cells per slice and
       28,000 at the top, and the pending list called the locked cells
       ceilings a misstatement of the requirements.
     - minor
     - The cells limit is a ceiling at twice the planned size and stands.
       The specification plans the measured size (45,806 and 17,720
       synthesized, 55,267 and 30,452 placed), since the tile cannot grow
       past 8 columns.
     - The size check and the placement figures of the closing run.
   * - C8
     - The README's table mixed runs and gave no SLVT share for the top's
       ECO revision.
     - minor
     - Every figure comes from the closing run or names its own, and the
       table gives placed cells per level and in total.
     - The README and the closing run's record.

Speed grade review
------------------

The specification's section on the speed grade was read against the
requirements alone, without the records of its trials, and its budgets
were worked again with the constraints, the layout settings and the
round's script beside it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The plan gave the slice's outputs as about 190 ps after the clock.
       At 65% of 690 ps with a 20 ps margin the repair aims at 199 ps, so
       no output would be repaired and the top would keep its miss. The
       share also applies to every output, so outputs the top does not
       need faster spend the instance share.
     - moderate
     - No change to the share. The 190 ps ran from the register's own
       clock, which arrives 25 ps after the mean that the budget counts
       from. At 65% the round found 323 failing ends, ``vis_valid`` among
       them at -9 ps, and took 38 ps off it. The specification now gives
       the measured arrival, and the cost of repairing every output (599
       instances with the 709 ps round, 0.98% of the slice).
     - Run ``grade-trial-3`` (runs/speed-grade.rst) and ``make
       checks-eco``.
   * - S2
     - Each round bounds only its own moves, from the layout it starts on.
       A cell moved 9 um by a 709 ps round and 9 um again by a 690 ps
       round stands 18 um from the frozen layout, and nothing caught it.
     - moderate
     - ``eco_moves.py`` holds each ECO revision's last layout to 10 um
       from the base revision's, cell by cell.
     - ``make checks-eco``, and ``make checks-fail`` on a cell moved
       11.88 um.
   * - S3
     - The legalizer bounds a move on each axis, the round's own check
       adds the two, so a legal move of 9.8 um along a row and 0.81 um up
       ends the round after routing.
     - minor
     - No change. The round's check is the stricter of the two, so such a
       round fails before it writes. The farthest move of any round is
       1.94 um.
     - ``make checks-eco``.
   * - S4
     - At 709 ps the nets that a round routed again read up to 15 ps
       slower at sign-off, and the top's 690 ps rounds work to 20 and
       15 ps, so they could land below zero at sign-off.
     - moderate
     - No change. That gap lay between the router's extraction and
       sign-off's. Every round now reports its result on OpenROAD's
       extraction of its own routed layout, which equals sign-off's.
     - Run ``grade-signoff-dev``: the top's last round against sign-off.
   * - S5
     - The list of stages whose views read the router's extraction leaves
       out the base revision's round (``eco``), so views written from it
       would read OpenROAD's.
     - minor
     - No change. No view is written from ``eco``. The base revision's
       views come from ``final``, as the specification now says.
     - The view rules in ``flow/layout.mk``.
   * - S6
     - Without the slice's power file the top's settings took the slices at
       0 mW, so the top's drop analysis would pass on its own cells alone.
     - moderate
     - The top's settings stop a stage when the file is missing.
     - The path report of the top, run once with an empty view folder,
       stopped on it (runs/speed-grade.rst).

Forced freeze review
--------------------

The forced freeze change (Aladfar-XENG specification, Forced freeze
revision) was worked through against the interface, specification and RTL
of the released design before its patch was written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The engine moves NEXT to t+1 about 26 us into dump t+1, but the
       rings hold dump t+1 whole only at the t+2 boundary. A FREEZE 500 us
       into dump t+1 that recorded NEXT named a dump whose slot still held
       dump t-29 with its valid bits set.
     - serious
     - The forced record takes the oldest of the four slices' reports,
       each the oldest of the dumps that the slice's four sub-bands last
       wrote to the ring whole, once the reports have settled after the
       freeze. TINFO bit 18 marks a freeze before every sub-band has
       written a frame, with TDUMP at 0.
     - Test ``freeze``: a FREEZE in mid-dump, then word 16 of slot TDUMP
       mod 30 in every slice and sub-band carries TDUMP; a FREEZE just
       after reset reads bit 18.
   * - F2
     - A FREEZE taken at edge E1 sets the freeze at E2 and ``trig_out``
       at E4. The check that every rise of ``trig_out`` follows a crossing
       three edges earlier fails, and folding the request into the
       crossing breaks the check on the partial-sum read.
     - moderate
     - ``pin_from_crossing`` checks that a crossing raises the pin three
       edges later, and ``pin_from_request`` that every rise follows a
       crossing or a FREEZE write three edges earlier. The failing run
       expects the pin a cycle early.
     - ``make freeze-assertions`` (runs ``trigger`` and ``freeze``) and
       ``make freeze-assertions-fail``.
   * - F3
     - A crossing at dump 100, REARM, FREEZE, REARM: had re-arm cleared
       bit 17, TINFO would read as a crossing of width 0 at a dump where
       nothing crossed.
     - moderate
     - REARM clears only bit 16. Bits 17 and 18 stay with the other
       record fields.
     - Test ``freeze``: that sequence, each step against the model.
   * - F4
     - With the write taken one cycle before ``rst_n`` acts, the released
       port acknowledged it while the trigger was in reset, so ``reg_ack``
       rose with ``trig_out`` at 0 and the write was not repeated. A
       ``reg_rst_n`` after a performed FREEZE dropped the acknowledge
       while the rings stayed frozen.
     - moderate
     - The core acknowledges a FREEZE only once the record is written, and
       the interface states both outcomes cycle by cycle: a core reset
       undoes a FREEZE that was acknowledged and repeats one that was
       not; a register port reset leaves a performed FREEZE in place.
     - The reset sweep of test ``freeze``: each reset at its minimum
       length over every ``reg_clk`` cycle of a FREEZE transfer, STATUS
       bit 0 and ``trig_out`` against the model, and a FREEZE in the first
       cycle after each reset.
   * - F5
     - On the released revisions 0x000A is unlisted, so a FREEZE there is
       acknowledged and ignored, and software cannot tell the parts apart.
     - moderate
     - ID at 0x000B reads 1 in the forced freeze revision and 0 in the
       others. The speed grade stays as released.
     - Test ``registers`` on the patched copy reads ID; the released
       testbench still reads 0 at 0x000A and 0x000B.
   * - F6
     - Minor points: a new flop on the ``reg_clk`` chain would mix clocks
       in a chain; moves must be measured against the base layout; the
       [frozen] table must use the command's kinds; the locked testbench
       writes 0x000A as an ignored address.
     - minor
     - New flops join the chain of a ``clk`` flop beside them. Moves are
       held to the base layout. The table keeps ports, pins, pin order,
       outline, placement and clock tree, with the round's added, removed
       and moved cells under ``except``. The patched testbench alone drops
       0x000A and 0x000B from its unlisted addresses.
     - The round's log and ``make scan-shift-freeze``; ``make
       checks-eco``; ``make check-frozen-except``; ``signoff lock``.
