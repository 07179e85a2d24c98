Forced freeze round (freeze709)
===============================

The forced freeze revision is the ECO revision's routed top (``eco709``)
with the FREEZE patch, as a functional ECO (``make freeze-revision``). The
trials below ran on the build of the ECO revision whose DEFs carry release
1.1's SHA-256, with every released stage held as it was.

The patch
---------

Synthesis of the patched copy gave 6,468 registers against the released
6,457: 11 added (``force_request``, ``freeze_wait[3:0]``,
``force_count[3:0]``, ``record_forced``, ``record_no_dump``). Its netlist is
not the released one with a few gates changed: cells, sizes and clock gate
numbers differ throughout, so the round compares nothing structurally. The
52 registers whose next state the patch changes are listed by RTL name
(``eco/freeze/points.txt``):

==============================================  ======  ===================================
registers                                       count   change
==============================================  ======  ===================================
``u_config.access_done``                        1       a FREEZE write is done 8 cycles late
``u_config.access_rdata[0]``                    1       ID reads 1
``u_config.read_short[17]``, ``[18]``           2       TINFO bits 17 and 18
``u_trigger.frozen``                            1       set by a FREEZE write
``u_trigger.record_valid``                      1       set by the forced record
``u_trigger.record_dump``, ``_trial``,          46      the forced record, behind the four
``_width``, ``_sum``                                    clock gates 469 to 472
==============================================  ======  ===================================

The cones of these 52 and of the 11 added registers, back to registers,
ports and boxes, came to 447 cells (144 of them inverters after flop
outputs, which a copy cannot share with the released logic). The four
record gates take the patched enable. ``freeze_wait`` and ``force_count``
sit behind gates that the released netlist lacks, so each takes the
enable into its data.

Trials
------

Each trial ran the whole round to routing and extraction. Timing is
OpenROAD's extraction of the round's layout at 709 ps, which sign-off
reads.

=============  ===============================================  =========  ===========  ======  =======
run            change                                           setup ps   hold FF ps   DRC     touched
=============  ===============================================  =========  ===========  ======  =======
freeze-dev-1   cones placed at their neighbours' mean place,    --         --           --      --
               then repair on every path
freeze-dev-2   extracted wires read again after placement;      -2,991     --           198     730
               repair on failing paths alone
freeze-dev-3   new cells gathered over 30 passes                -2,296     --           250     670
freeze-dev-4   two register stages for the ring reports         -677       -42.0        1       681
freeze-dev-5   far new loads on a buffer beside the driver;     -438       -4.6         0       807
               clocks from the nearest flop of the top
freeze-dev-6   one combinational compare, timed over three      -36.1      +9.4         0       777
               cycles (assertion ``reports_steady``)
freeze-dev-7   released nets held during the slew repair        +6.4       +9.4         0       769
freeze-dev-8   new flops named with escaped brackets, a         +10.0      +9.4         0       768
               second round that repairs the routed layout
=============  ===============================================  =========  ===========  ======  =======

- freeze-dev-1: placement dropped the extracted wires, so the repair saw 96
  failing endpoints on estimates and resized 14,533 instances. The run was
  stopped.
- freeze-dev-2, -3: every miss was the compare of the four slices' ring
  reports into ``rings_dump``. The link registers lie up to 370 um apart
  (slice 0 and 1 at y = 440 um, slice 2 at y = 78 um, slice 3 at x = 325
  um), and the legalizer moved 98 to 172 new cells 70 to 78 um from their
  places for want of free sites.
- freeze-dev-4: with a register after each pair of slices and one after
  the pair, the worst path left ``ring_dump_link[63]`` (slice 3) with 78 fF
  on its extracted net and no buffer (1,288 ps of slew). The wire to the
  pair compare ran around a slice, about 460 um.
- freeze-dev-5: the buffers beside the drivers (150 nets) mended the slew.
  The pair compare still missed by 438 ps on that wire, and the rings stage
  by 200 ps.
- freeze-dev-6: the ring reports cannot change in the three cycles before
  the forced capture, because the rings are frozen from W+3 and the reports
  reach the links by W+6. The compare is therefore one combinational cone
  from the links to the record, timed over three cycles
  (``flow/constraints/xeng_top_freeze.sdc``), and the trigger's assertion
  ``reports_steady`` checks that the reports are steady before each
  capture in the runs of ``make freeze-assertions``. The 11
  registers of the two stages went. The misses left were eight stream links
  (``gen_stream[0,1,3].u_vis_link``), where the slew repair, which reads
  every net from the placement, had put a drive 2 buffer on released
  channel nets.
- freeze-dev-7: the released nets are held while the slew repair runs, so
  it buffers only the new nets. The round met 709 ps. A first sign-off run
  of its layout stopped at the command's netlist reader, which refused a
  copied cell that shared its name with a net (``..._idle``), so copied
  cells now take the prefix ``freeze_c`` and their nets ``freeze_n``; the
  round run again with those names gave the same figures. A sign-off run
  of its layout (``--only`` the layout and timing checks) failed
  ``parasitics``: 22 nets, all on the eight flops that take their enable
  into their data, had no parasitics, because those flops were named with
  plain brackets, which the DEF reads as a bus bit, while the released
  flops carry escaped ones. It also failed ``frozen``, whose exceptions
  listed every added cell: an added gate changes neither the placement of
  the start cells nor the clock tree, and a name that matches no change
  fails the check.
- freeze-dev-8: the flops carry escaped brackets, and the exceptions are
  the removed cells and the added flops. The patch round (``freeze709_1``)
  then read -0.3 ps on ``u_slice3/ring_rd_addr[9]``, a link to slice path
  whose wires the router had moved, and a second round (``freeze709``, the
  timing rounds' script with the revision's constraints) resized one cell.
  A sign-off run of the first layout with the new exceptions passed
  ``frozen``.

The rounds
----------

Run ``freeze-dev-8`` (``build/xeng_top/freeze709_1.log`` and
``freeze709.log``)::

    eco: patch adds 458 cells (11 flops) and drives 67 pins anew
    eco: 65 dead gates removed
    eco: 120 nets hand their far new loads to a buffer beside the driver
    eco: 767 instances touched (701 added, 1 resized, 0 moved, 65 removed), 1.70% of 45028, farthest move 0.00 um
    timing freeze709_1 709 ps: WNS -0.3 ps, TNS -0.3 ps, worst slack -0.3 ps
    eco: 1 instances touched (0 added, 1 resized, 0 moved, 0 removed), 0.00% of 45664, farthest move 0.00 um
    routing: 0 violations after detailed routing
    timing freeze709 709 ps: WNS 0.0 ps, TNS 0.0 ps, worst slack 10.0 ps
    timing freeze709 hold FF: worst slack 9.4 ps

The 701 added cells are the 447 copied cells, 11 flops, 120 buffers beside
drivers and 123 buffers of the slew repair. The 11 flops joined scan chains
17 and 18 (4 and 7 flops), each ahead of a flop on the same clock whose
clock net it shares. ``make checks-eco`` sums the four rounds of the
revision against the base layout::

    eco rounds xeng_top-freeze709: 4 rounds, 928 touched of 45028 (2.06%, limit 3.0%), farthest move 1.67 um (limit 10.0 um)
    PASS eco-moves-xeng_top-freeze709: 24 of 45028 cells away from the base layout, farthest 1.67 um (ring_addr_link\[40\]$_DFFE_PP_), at most 10.0 um; 65 removed

The ``eco709`` column is run release-1.1.

=====================================  =========  ===========
figure                                 eco709     freeze709
=====================================  =========  ===========
setup at 709 ps, flow (SS)             +16.0 ps   +10.0 ps
hold at FF, flow                       +9.3 ps    +9.4 ps
flat setup at 709 ps, SS               +11.5 ps   +3.7 ps
flat hold, FF                          +6.0 ps    +6.0 ps
router violations                      0          0
static drop, flow (VDD / VSS)          1.25% /    1.26% / 1.74%
                                       1.74%
SLVT share of routed cells             10.5%      10.7%
=====================================  =========  ===========

Checks of the rounds, on ``freeze-dev-8``:

- ``make equiv-freeze``: the last round's netlist is equivalent to the
  patched RTL.
- ``make scan-shift-freeze``: ``SCAN PASS: 20 chains, 65908 flops``, with
  the chains traced on the round's layout (2,128, 2,131, 2,134 and 75
  flops at the top).
- ``make freeze-xcheck freeze-xcheck-netlist``: no unknown control output
  after reset, on the patched RTL and on the round's netlist with the ECO
  revision's slice.
- ``make flat-timing-freeze``: every flat check passes in both modes.

Sign-off
--------

Run ``freeze-signoff-dev`` ran the whole configuration ``xeng_top-freeze709``
on the layout of ``freeze-dev-8``, with six jobs, in 5,189 s, beside other
work on the machine for part of it::

    SIGNOFF FAIL xeng_top-freeze709 (not signed off): 29 passed; failed: ir, record; not applicable: antenna, rebuilt, faults
    FAIL  ir           0 of 2 items passed, 3560 s
            fail drop/VDD: 3.8229 % (at most 2), 26.8 mV at u_slice2 (244.752, 129.936)
            fail drop/VSS: 4.5587 % (at most 2), 31.9 mV at u_slice3 (410.448, 129.52)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for xeng_top-freeze709: run once with --record, and commit it

- Every other check passed: the bench's twelve runs, coverage, mutants,
  the runs on both netlists (gatesim), equivalence with the patched
  synthesis, the RTL check, crossings, frozen (7 of 7 against the ECO
  revision's top), timing, electrical, parasitics, DRC, LVS, routing and
  the clocks.
- Setup at 709 ps is +10.2 ps at SS and hold +9.4 ps at FF. The
  configuration's multicycle path is noted as resting on the project's
  own check, which is ``reports_steady`` (``make freeze-steady-fail``
  shows it failing on a record taken a cycle early).
- ``ir`` reads what it reads on the ECO revision's layout, at the slice
  centre nodes, and stands in signoff/pending as a fault of the command.
  The round's own drop analysis reads 1.26% and 1.74%.
- ``record`` has no row yet. A run with ``--record``, as ``make signoff``
  runs in a release, writes it.

The command's process tree held 15 to 28.4 GB for most of the run, 18 GB
of it in the command's own process, against 47 GB on the machine, so two
top runs do not fit side by side and ``make signoff`` runs the top's four
configurations one after another.

An earlier sign-off of the first round's layout (``--only`` the layout and
timing checks, run ``freeze-dev-7``) had found the unannotated nets and
the exceptions that matched no change, and a first whole run was stopped
when its LVS found that the GDS was older than the layout: the GDS rule had
been told to treat its DEF as old, so it had not been rewritten. The whole
run above read a GDS written from the last layout.
