Aladfar-XENG interface
======================

This document gives everything that can be seen at the ports of ``xeng_top``
and ``xeng_slice``: signals, stream formats, the register map and the
outcome wherever two requests can meet on one address or resource. The
testbench and the reference model are written from it. Function inside the
core is in the specification (Aladfar-XENG specification).

The block ships in four revisions (Aladfar-XENG integration notes,
Revisions). The base revision, the ECO revision and the speed grade have
the same ports and register map. The forced freeze revision adds the
FREEZE and ID registers and two bits of the trigger record, and is the
same in everything else.

All times are in cycles of the clock that the signal belongs to. "Cycle n"
means the rising edge n of that clock. A valid/ready transfer happens at an
edge where both are 1. A source holds valid and its data until the
transfer, and the visibility stream keeps this rule.

Clocks and resets
-----------------

=============  =========  ========================================================
port           direction  description
=============  =========  ========================================================
``clk``        in         core clock, 735 ps (base), 709 ps (ECO and forced
                          freeze revisions) or 690 ps (speed grade)
``rst_n``      in         core reset, active low, asynchronous to ``clk``
``reg_clk``    in         register port clock, 10 ns, asynchronous to ``clk``
``reg_rst_n``  in         register port reset, active low, asynchronous to ``reg_clk``
=============  =========  ========================================================

Each reset is sampled by a two-stage synchronizer without an asynchronous
clear in each domain that uses it, so both its assertion and its release
take effect three to four cycles after the pin changes (five in a slice). All flip-flops use the
synchronized reset as a synchronous input.

=============  ==================  ===============================================
reset          minimum low time    what a reset of this domain alone does
=============  ==================  ===============================================
``rst_n``      16 ``clk`` cycles   clears the core: stream buffers, the four
                                   slices (input banks, tile, sub-band state,
                                   visibility FIFO, band powers, ring valid
                                   bits), the visibility merge, the
                                   dedispersion engine (which then zeroes its
                                   two memories), the freeze and the trigger
                                   record. Configuration registers keep their
                                   values. A register request is held
                                   unanswered until the core is out of reset.
``reg_rst_n``  16 ``reg_clk``      clears the register port on both sides of
               cycles              the crossing and all configuration
                                   registers (reset values in the register
                                   map). The core data path, the rings and the
                                   trigger state are not affected.
=============  ==================  ===============================================

The minimum lengths cover the input synchronizer (three cycles), the reset
register stages from the top into each slice (four cycles) and a margin, so
that every register sees the reset for at least eight cycles. Both resets may
be asserted in any order and overlap.

From the cycle in which ``rst_n`` takes effect until the core has left
reset, ``smp*_ready`` is 0, ``vis_valid`` is 0 and ``trig_out`` is 0. From
the cycle in which ``reg_rst_n`` takes effect until the register port has
left reset, ``reg_ack`` is 0 and requests are ignored. No port accepts a transfer while the logic behind it is in reset.

Ports of ``xeng_top``
---------------------

================================  =========  =====  =======================================
port                              direction  clock  description
================================  =========  =====  =======================================
``smp0_valid`` .. ``smp3_valid``  in         clk    sample stream k has a beat
``smp0_ready`` .. ``smp3_ready``  out        clk    sample stream k takes the beat
``smpK_data[63:0]``               in         clk    header or data beat
``smpK_header``                   in         clk    1 marks a header beat
``vis_valid``                     out        clk    visibility word available
``vis_ready``                     in         clk    the receiver takes the word
``vis_data[63:0]``                out        clk    header or data word
``vis_slice[1:0]``                out        clk    slice that produced the word
``vis_last``                      out        clk    last word of a sub-band frame
``trig_out``                      out        clk    1 while the rings are frozen
``reg_req``                       in         reg    register request (four-phase)
``reg_we``                        in         reg    1 write, 0 read
``reg_addr[15:0]``                in         reg    word address
``reg_wdata[31:0]``               in         reg    write data
``reg_ack``                       out        reg    acknowledge (four-phase)
``reg_rdata[31:0]``               out        reg    read data, valid while ``reg_ack`` is 1
``scan_en``                       in         --     scan shift enable, 0 in function
``test_mode``                     in         --     1 in scan test, 0 in function
``scan_in[19:0]``                 in         --     scan chain inputs
``scan_out[19:0]``                out        --     scan chain outputs
================================  =========  =====  =======================================

Sample stream k feeds slice k. Chains 4k to 4k+3 run through slice k and
chains 16 to 19 through the logic of the top.

Sample streams
--------------

A block is one header beat (``smpK_header`` = 1) followed by 512 data beats
(``smpK_header`` = 0). Data beat 2t holds inputs 0 to 7 (group A) of sample
time t and beat 2t+1 inputs 8 to 15 (group B), for t = 0 to 255. Input i of a
beat sits in byte i mod 8, with the real part in bits 7:4 and the imaginary
part in bits 3:0 of that byte, both two's complement.

Header beat:

=======  ==========================================================
bits     field
=======  ==========================================================
11:0     channel number (carried for the sender, not used by the core)
17:12    band, 0 to 63 within the slice; bits 17:16 are the sub-band
23:18    reserved, 0
24       dump start: 1 on the first block of a dump
31:25    reserved, 0
47:32    dump number
63:48    reserved, 0
=======  ==========================================================

The sender defines the mapping of channels to bands, so either channel plan
maps through the header alone. A slice takes a new dump at a header whose
dump start bit is 1, or whose dump number differs from the current dump's.

Framing errors: a header beat that arrives before the 512 data beats of the
current block discards the partial block. Data beats that arrive with no
block open are discarded. Either sets the slice's framing status bit. After
reset a slice discards every block until it receives a header with dump start
set (the first dump), so that each slice's first dump is a whole one.

A slice takes one block per 768 cycles at ``TILE_COLS`` = 8 (1,536 at 4).
``smpK_ready`` falls only when the input bank has no free set, which happens
when the stream runs faster than that or when the visibility stream is
throttled for long.

Visibility stream
-----------------

Each sub-band of each dump leaves as a frame of one header word followed by
128 data words. ``vis_slice`` tags every word with its slice and ``vis_last``
is 1 on the 128th data word (and 0 while ``vis_valid`` is 0). Words of frames from different slices may
interleave (round robin per word), but the words of one slice's frames leave
in order.

Header word:

=======  ==========================================================
bits     field
=======  ==========================================================
15:0     dump number of the sums
17:16    sub-band
19:18    slice (equal to ``vis_slice``)
20       late: the sums are sent in a dump later than the next one
63:21    0
=======  ==========================================================

Data word w (w = 0 to 127) of a frame is the sum over all blocks of the
sub-band in that dump of product w. A cross product word holds the real part
in bits 63:32 and the imaginary part in bits 31:0, both signed 32-bit. An
autocorrelation word holds the power of the lower input in bits 63:32 and of
the higher input in bits 31:0. The product of inputs p and q is
X_p * conj(X_q). The word order is the tile's drain order, given in the
specification (Products and word order); at ``TILE_COLS`` = 8 it is:

========  =======================================================
words     products
========  =======================================================
0-27      (p, q), 0 <= p < q <= 7, in row-major order
28-31     autocorrelations (0,1), (2,3), (4,5), (6,7) of inputs 0-7
32-59     (p, q), 8 <= p < q <= 15, in row-major order
60-63     autocorrelations (8,9), (10,11), (12,13), (14,15)
64-127    (p, q), p = 0 to 7, q = 8 to 15, word 64 + 8p + (q - 8)
========  =======================================================

The frame of dump D of a sub-band leaves when the first block of that
sub-band in a later dump arrives. A sub-band that receives no block in a dump
has no frame for it. Its previous sums then leave late, under their own dump
number, with the late bit set.

Trigger
-------

``trig_out`` rises exactly 6 ``clk`` cycles after the partial-sum read of the
crossing dispersion-measure trial, in the same cycle as the freeze reaches
the rings of all four slices. It stays 1 until a re-arm. While frozen, ring
writes stop and further crossings have no effect.

In the forced freeze revision a write to FREEZE freezes the rings through
the same path, whether or not CONTROL bit 0 enables the trigger. Let W be
the ``clk`` edge at which the core takes the write. The freeze is set at
W+1, ``trig_out`` rises and the freeze reaches the rings at W+3, and the
core raises its acknowledge at W+9, so ``reg_ack`` rises at the pin only
after the rings are frozen and ``trig_out`` is 1. A FREEZE while the rings
are frozen changes nothing, the record included.

A forced freeze of rings that are not frozen writes the record at W+9:
TINFO bit 16 (valid) and bit 17 (forced) are 1, the trial and width of
TINFO and TSUM read 0, and TDUMP holds the oldest of the 16 dumps that the
sub-bands of the four slices last wrote whole to their rings up to W+3
(each slice reports the oldest of its four on ``status_ring_dump``). Every
sub-band that received a block in that dump then holds its frame whole in
slot TDUMP mod 30, with TDUMP in its header word. If some
sub-band has not written a whole frame since ``rst_n``, TINFO bit 18 (no
dump) is 1 and TDUMP reads 0. A crossing's record has bits 17 and 18 at 0.

Register port
-------------

A four-phase handshake in the ``reg_clk`` domain. The master sets
``reg_we``, ``reg_addr`` and ``reg_wdata`` and then raises ``reg_req``, and
holds them stable until ``reg_ack`` rises. The port raises ``reg_ack`` when
the access is done, with the read data on ``reg_rdata``. The master then
lowers ``reg_req``, and the port lowers ``reg_ack``. The next request may
start once ``reg_ack`` is 0. ``reg_rdata`` is valid while ``reg_ack`` is 1.

Both ``reg_req`` and the acknowledge pass two-stage synchronizers.
Counted from the ``reg_clk`` edge at which the master raises ``reg_req`` to
the edge at which ``reg_ack`` rises, every access takes 4 cycles, a ring
read included. A FREEZE write can take one cycle more, since the core
acknowledges it 8 ``clk`` cycles later than other writes. The testbench
allows 16.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Unlisted addresses below 0x8000 read as 0 and
ignore writes. Fields not listed read as 0.

==============  ======  ==========================================  ===========
address         access  field                                       reset
==============  ======  ==========================================  ===========
0x0000 CONTROL  RW      bit 0 trigger enable                        0
0x0001 STATUS   RO      bit 0 frozen, bit 1 engine ready (memories  0
                        zeroed), bit 2 overrun, bit 3 late, bit 4
                        framing error, bits 11:8 overrun by slice
0x0002 REARM    WO      any write re-arms (see below); reads 0      --
0x0003 RSHIFT   RW      bits 4:0 ring requantizer shift             0
0x0004 PSHIFT   RW      bits 4:0 band power shift                   0
0x0005 TDUMP    RO      bits 15:0 dump number of the crossing       0
0x0006 TINFO    RO      bits 6:0 trial, bits 11:8 boxcar width      0
                        (1-8), bit 16 record valid; forced freeze
                        revision: bit 17 forced, bit 18 no dump
0x0007 TSUM     RO      bits 18:0 boxcar sum that crossed           0
0x0008 DUMPS    RO      bits 15:0 dumps evaluated since reset       0
0x0009 NEXT     RO      bits 15:0 next dump to evaluate             0
0x000A FREEZE   WO      forced freeze revision: any write freezes   --
                        the rings (see Trigger); reads 0
0x000B ID       RO      revision: 1 in the forced freeze revision   --
0x0010-0x0017   RW      THRESHOLD[w-1], bits 19:0, for boxcar       0xFFFFF
                        width w
0x0100-0x01FF   RW      COEFF[b], bits 7:0, for band b =            0
                        64 * slice + slice band
0x8000-0xFFFF   RO      ring read, see below                        --
==============  ======  ==========================================  ===========

In the base revision, the ECO revision and the speed grade, 0x000A and
0x000B are unlisted addresses: they read 0 and ignore writes, so ID reads
0 there. Overrun, late and framing are sticky and are cleared by ``rst_n``.
The record fields hold the first crossing or forced freeze since reset or
re-arm.

Ring read
~~~~~~~~~

An address from 0x8000 selects slice ``addr[14:13]``, ring word
``addr[12:2]`` and 32-bit lane ``addr[1:0]`` (lane 0 is bits 31:0). Ring
words 0 to 2039 are the ring. Word 2040 holds the valid bits: bit 32s + k,
for sub-band s and slot k (0 to 29), is 1 when slot k holds a whole frame of
sub-band s written since the last reset or re-arm, so lane s holds sub-band s and its bits 31:30 read 0. Words 2041 to 2047 read as 0.

Ring word ``68k + 17s + w`` holds slot k (dump number mod 30), sub-band s,
word w. Words w = 0 to 15 hold data words 8w to 8w+7 of the frame, data word
8w+j in bits 16j+15:16j, with the real part (or lower power) in the upper
byte and the imaginary part (or higher power) in the lower byte. Each is the
sum shifted right arithmetically by RSHIFT and saturated to -128..127. Word
16 holds the frame's header word in bits 63:0 and zeros above.

Outcomes where requests meet
----------------------------

=====================================  ==============================================
case                                   outcome
=====================================  ==============================================
ring read against ring write           A read is served whenever the ring
                                       memory is idle. A ring write in the
                                       same cycle goes first and the read
                                       waits. The read returns the word as
                                       it is when read. Reads are meant for
                                       a frozen ring, where nothing writes.
freeze during a ring write             The frame being written is abandoned:
                                       its remaining words are not written
                                       and its valid bit stays 0 (it was
                                       cleared when the frame's word 0 was
                                       written). Frames written whole stay
                                       valid.
a second crossing while frozen         No effect. The record keeps the first
                                       crossing and ``trig_out`` stays 1.
several crossings in one evaluation    The first in evaluation order is
                                       recorded: lowest group, then pair,
                                       then trial, then the smallest width.
re-arm                                 In one cycle the freeze and
                                       ``trig_out`` fall, every ring valid
                                       bit is cleared and the record's valid
                                       bit falls. TDUMP, TSUM and the trial
                                       and width of TINFO keep the last
                                       crossing. A re-arm wins over a
                                       crossing compared in the same cycle.
                                       The record is written one cycle
                                       after the freeze reaches the rings,
                                       so a re-arm in that cycle wins over
                                       it too: the freeze lasts one cycle
                                       and the record keeps the crossing
                                       before it. Ring writes resume with the
                                       next frame that starts. A crossing
                                       compared after that cycle can freeze
                                       again. Re-arm while not frozen clears
                                       the valid bits alone. A frame whose
                                       last word is written in the re-arm
                                       cycle keeps its valid bit.
FREEZE while frozen                    No effect. The write is acknowledged
                                       as any FREEZE, and the record keeps
                                       what it holds.
crossing and FREEZE at the freeze      Both reach the freeze logic at W+1:
logic in the same cycle                the rings freeze once and the record
                                       is the crossing's, with bit 17 at 0.
                                       Whichever reaches it first freezes,
                                       and the later one has no effect.
FREEZE during a ring write             As for a crossing: the frame being
                                       written is abandoned.
FREEZE while the trigger is disabled   Freezes as when enabled.
re-arm after a forced freeze           As after a crossing. Bits 17 and 18
                                       stay with the trial, width, TDUMP and
                                       TSUM, and only bit 16 falls. A re-arm
                                       cannot meet a FREEZE in the core,
                                       since each is a register access and
                                       the port serves one at a time.
FREEZE and ``rst_n``                   Let T be the first edge at which the
                                       core's registers take the reset, 3 to
                                       4 cycles after ``rst_n`` falls at the
                                       pin. T <= W+1: the freeze is not set.
                                       W+2 <= T <= W+3: it is set and
                                       cleared, and ``trig_out`` stays 0.
                                       W+4 <= T <= W+8: ``trig_out`` is 1
                                       from W+3 until T. In these cases the
                                       core does not acknowledge, takes the
                                       FREEZE again once it is out of reset
                                       and performs it then, with bit 18 at 1
                                       since the reset emptied the rings.
                                       T >= W+9: the core acknowledges at
                                       W+9 and the reset undoes the FREEZE at
                                       T: the freeze, ``trig_out`` and the
                                       record are cleared (at T = W+9 the
                                       record is not written), and the rings
                                       run on after the reset.
FREEZE and ``reg_rst_n``               Let C be the first edge at which the
                                       configuration registers take the
                                       reset, 3 to 4 cycles after
                                       ``reg_rst_n`` falls at the pin. W < C:
                                       the FREEZE is performed and its record
                                       written, but the request is dropped
                                       and ``reg_ack`` stays 0, so the master
                                       writes FREEZE again after the reset,
                                       which changes nothing. W >= C: the
                                       write is not taken.
write of THRESHOLD or COEFF during     The new value is used by every compare
an evaluation or scatter               or delay computed after the write's
                                       cycle. Which part of a dump in
                                       progress sees the old value is free,
                                       so software writes them between
                                       dumps or while the trigger is
                                       disabled.
write of RSHIFT or PSHIFT while        Each data word of a frame and each
frames or snapshots are requantized    band of a snapshot takes the old or
                                       the new shift. Which one is free, so
                                       software writes them between dumps,
                                       as for THRESHOLD.
register access during ``rst_n``       Not acknowledged until the core is out
                                       of reset, then served. An access whose
                                       acknowledge was already given
                                       completes with the data captured. A
                                       write that the core had started but
                                       not acknowledged is performed again
                                       after the reset, so it may take effect
                                       twice.
register access during ``reg_rst_n``   The request is ignored. A request
                                       that was in flight is dropped and
                                       ``reg_ack`` stays 0, so the master
                                       starts it again after the reset. A
                                       request still held when the port
                                       leaves reset is served then.
register access in the first cycle     Served normally.
after either reset ends
stream beat in the first cycle after   Taken when ``smpK_ready`` is 1, which
``rst_n`` ends                         it becomes a few cycles after release.
=====================================  ==============================================

Ports of ``xeng_slice``
-----------------------

Every port is registered inside the slice, inputs at entry and outputs at
their drivers. All are on ``clk``.

====================================  =========  ============================================
port                                  direction  description
====================================  =========  ============================================
``clk``, ``rst_n``                    in         clock; reset, synchronous, active low
``smp_valid``, ``smp_ready``          in, out    sample stream, as at the top
``smp_data[63:0]``, ``smp_header``    in         beat
``vis_valid``, ``vis_ready``          out, in    visibility stream of this slice
``vis_data[63:0]``, ``vis_last``      out        frame words, as at the top
``pwr_valid``, ``pwr_ready``          out, in    band power stream, one band a beat
``pwr_data[7:0]``                     out        band power, requantized
``pwr_band[5:0]``                     out        band within the slice
``pwr_dump[15:0]``                    out        dump number of the power
``pwr_empty``                         out        the band got no block in that dump
``freeze``                            in         1 stops ring writes
``ring_rd_req``                       in         one-cycle request to read a ring word
``ring_rd_addr[10:0]``                in         ring word, held with the request
``ring_rd_ack``                       out        one-cycle answer with the data
``ring_rd_data[127:0]``               out        ring word, valid with ``ring_rd_ack``
``cfg_slice_id[1:0]``                 in         static: the slice's number
``cfg_ring_shift[4:0]``               in         RSHIFT
``cfg_power_shift[4:0]``              in         PSHIFT
``cfg_rearm``                         in         one-cycle re-arm pulse
``status_ring_dump[15:0]``            out        oldest of the dumps that its four
                                                 sub-bands last wrote to the ring whole
``status_ring_valid``                 out        1 once every sub-band has written
``status_overrun``                    out        sticky: a power snapshot was dropped
``status_late``                       out        sticky: a frame left late
``status_framing``                    out        sticky: a framing error
``scan_en``, ``test_mode``            in         test
``scan_in[3:0]``, ``scan_out[3:0]``   in, out    four scan chains
====================================  =========  ============================================

Band power stream: at every new dump, all 64 bands of the dump that ends are
sent as 64 beats, band 0 first. A band's power is the sum of the 16
autocorrelations of every block of that band in the dump, shifted right by
PSHIFT and saturated to 255. A band with no block is sent as 0 with
``pwr_empty`` = 1. If the previous
snapshot has not been sent whole when a dump ends, the new one is dropped and
``status_overrun`` is set.

A ring read request is answered within 24 cycles. The top sends the next one
only after the answer.
