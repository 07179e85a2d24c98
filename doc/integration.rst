Aladfar-XENG integration notes
==============================

These notes are for the chip team that places ``xeng_top`` in the chip.
Ports and behaviour are in Aladfar-XENG interface, function and floorplan
in Aladfar-XENG specification.

Revisions
---------

The block comes in four revisions with the same ports, pins, outline and
macro placement. The first three have the same netlist and clock tree. The
top of each ends with the engine mend's round (Aladfar-XENG specification,
Dedispersion engine), which adds the mend's gates beside the power links
and builds the M8 and M9 mesh again at 8 um:

============  ===========  ==================================================
revision      ``clk``      layout
============  ===========  ==================================================
base          735 ps       the routed layout of each level (``final``), and
                           at the top the mend's round (``mend735``)
ECO           709 ps       the base layout after the ECO rounds: one round
                           in the slice (``eco709``) and two at the top,
                           which resize cells only, then the mend's round
                           (``mend709``)
speed grade   690 ps       the ECO layout after the speed grade's rounds:
                           one round in the slice (``eco690``), which
                           resizes cells and adds hold buffers, and two at
                           the top, which resize and move cells, then the
                           mend's round (``mend690``)
forced        709 ps       the ECO revision's top with the FREEZE patch
freeze                     (``freeze709``), on the ECO revision's slice
============  ===========  ==================================================

The forced freeze revision adds the FREEZE and ID registers and two bits of
TINFO (Aladfar-XENG interface, Register map), and is the only revision with
them:

- Software reads ID (0x000B) first. It reads 1 on the forced freeze
  revision and 0 on the others, where a write to FREEZE (0x000A) is
  acknowledged and ignored.
- A board that sees ``trig_out`` rise on one chip writes FREEZE on the
  others. ``trig_out`` of a chip is 1 before its ``reg_ack`` rises, so the
  board can take the acknowledge as the sign that the chip is frozen.
- The forced record (TINFO bit 17) names the oldest of the 16 dumps that
  the sub-bands last wrote whole. Every sub-band that received a block in
  that dump holds its frame in slot TDUMP mod 30. Bit 18 is set when some
  sub-band has written no frame since reset.

Its top has 11 more flops, on ``clk`` scan chains 16 to 18, which are 0, 4
and 7 flops longer than in the other revisions. Its netlist differs from
theirs in the patched logic alone, and its views must not be mixed with
another revision's. The released layouts have no spare cells, so this and
any later functional change is all-layer: new cells go into free sites, and
every mask of the top changes.

Each revision's views replace the base revision's one for one. Its timing
views are written at its own clock, and its sign-off configurations
(``xeng_slice-eco`` and ``xeng_top-eco`` at 709 ps, ``xeng_slice-eco690``
and ``xeng_top-eco690`` at 690 ps) hold that period. The speed grade's
slice drives its outputs harder than the other revisions' slice, so its
clock-to-output arcs are shorter, early ones too, and its views must not be
mixed with another revision's top. Its slice views read OpenROAD's
extraction, as sign-off does, where the other two revisions' slice views
read the router's (at most 8.6 ps apart on an arc).

Views
-----

``make handoff`` gathers each revision's views into ``build/handoff/base/``,
``build/handoff/eco709/``, ``build/handoff/eco690/`` and
``build/handoff/freeze709/`` (the top alone, beside the ECO revision's
slice), after building whatever is not current
through the same rules as ``make signoff``. Every file is a copy, so a
folder stands alone, and its ``MANIFEST.tsv`` lists each file with its size
and SHA-256. Each level has a folder of its own (``xeng_top/``,
``xeng_slice/``) that contains:

==========================  ===================================================
file                        content
==========================  ===================================================
``<level>.gds``             routed layout; the top's holds the slices
``<level>.lef``             abstract; the top's outline is the L (below)
``<level>_SS.lib``,         timing model of each corner, functional mode, at
``_TT.lib``, ``_FF.lib``    the revision's clock
``<level>.v``               routed netlist without fill cells
``<level>_SS.spef``,        sign-off's extraction of the routed layout, one
``_TT.spef``, ``_FF.spef``  file a corner
``<level>_func.sdc``,       constraints of each mode as the timer reads them
``<level>_shift.sdc``       on the routed layout, with the revision's period
                            and every port budget written out
``pin_order.txt``           pins by edge, in order along each edge
``signoff.txt``             verdict line and figures of the revision's sign-off
==========================  ===================================================

The target stops when a sign-off report or extraction is missing, since it
starts no sign-off run, and when a sign-off run read another layout or
other slice views than those handed off, since the report keeps a hash of
each input.

The timing models come from the routed layout with sign-off's extraction of
that corner, one session a corner, because with several corners loaded the
fast view takes the slow clock-to-output. They are written from
constraints without ``set_driving_cell``, since the model would otherwise
count the clock port's driver into every arc. The top's models use the
slice's views of the same revision. Some further points on the top's views:

- The abstract describes the L. Its OVERLAP layer holds two rectangles that
  cover the L exactly, and no layer is obstructed inside the notch. The
  pins are the layout's own, and VDD and VSS are the M9 straps. The kit's
  technology LEF has its OVERLAP layer commented out, so a tool that reads
  it as it is drops the outline with a warning and sees the bounding
  square, with the notch still free.
- The models' setup and hold arcs carry the constraints' derates. Their
  clock-to-output arcs carry none, and take the chip's derate where the
  model is placed.
- Each model is compared with the routed netlist's own port timing at SS
  and FF, in a session of its own, at input slews of 0 and 40 ps and loads
  of 10 and 40 fF, and must agree within ``HANDOFF_BOUND`` (5 ps). The
  result stands in ``model_check.txt`` beside the views.
- The resets' bound, a ``set_max_delay`` that ignores clock latency, cannot
  stand in a model. The models hold the recovery checks of ``rst_n`` and
  ``reg_rst_n`` instead, and the chip's constraints must bound the resets.
- The netlists keep the tap cells, which are physical only and have no
  timing view.

Clocks and resets
-----------------

======================  ==========================================================
item                    value
======================  ==========================================================
``clk``                 735 ps base, 709 ps ECO revision, 690 ps speed grade
``reg_clk``             10 ns, asynchronous to ``clk``
``rst_n``               asynchronous pin, at least 16 ``clk`` cycles low
``reg_rst_n``           asynchronous pin, at least 16 ``reg_clk`` cycles low
shift mode              both clocks at 10 ns, ``scan_en`` = 1, ``test_mode`` = 1
======================  ==========================================================

Every input and output of the register port and the streams is timed
against the mean clock arrival of the core's registers, with the budgets of
the specification (35% on the sample streams, 50% on visibilities and
``trig_out``, 45% of ``reg_clk`` on the register port, 35% in shift). The
chip's drivers are taken as ``BUFx4_ASAP7_75t_R`` and its loads as 10 fF.

Outline and pins
----------------

The top's bounding square has a side of 525.96 um. Its north-east corner,
from (341.928, 315.630) um to the square's corner, belongs to the link-layer
PHY, and nothing of the core is drawn there on any layer. The LEF gives the
outline as an L of rectangles on its overlap layer, so a placer can put the
PHY into the notch.

================  ==========================================================
side              pins
================  ==========================================================
notch, west edge  sample streams 1 and 0, from south to north
notch, south      sample streams 2 and 3, from west to east
edge
south             visibility stream from the top logic, and some scan ports
west              register port, ``trig_out``, clocks, resets, ``scan_en``,
                  ``test_mode`` and the other scan ports
================  ==========================================================

The pin order of each level is set by its floorplan script
(``flow/layout/floorplan_top.tcl`` and ``floorplan_slice.tcl``), which
finds the ports by name, and is listed in the hand-off's pin order file.
Signals route on M1 to M7 at the top and M1 to M6 in the slices.

Power
-----

VDD and VSS are a mesh on M8 and M9 (straps of 1.6 um, one of each rail in
every 8 um), and the M9 straps are the block's supply pins. The grid is
planned for bumps of 16 um every 50 um on each rail, with the VSS grid
offset by half a pitch in both directions from the VDD grid (VDD at 12.5 um
+ 50 k um from the south-west corner).

The core takes 2.5% of the chip's static drop budget: 0.5% inside a slice
and 2.0% in the top's grid, which add. The slice's figure is sign-off's
(0.203%). For the top the project's own analysis stands, fed at the 16 um
bump pads at SS, since it spreads each slice's current over the slice's
supply pins. It loads each slice with the power of the slice's SS view plus
the memories' assumed power, 180.0 mW at 735 ps (184.0 mW at 709 ps, 187.0
mW at 690 ps), and reads 0.96% on VDD and 1.37% on VSS (0.98% and 1.40% in
the ECO revision, 1.00% and 1.42% in the speed grade). Sign-off's drop
check puts each slice's power on a single node at its centre, which is
listed as a fault of that check (3.50% on VDD and 4.02% on VSS at those nodes of the base revision's
mended top).

The power figures of the sign-off runs add the memory power that the
specification assumes (3 mW a 256x64, 4 mW a 256x128, 6 mW a 256x256) to
the memory models' own. A slice draws 132.9 mW at 735 ps on the workload at
TT, of which 103.1 mW is memory power (50 mW of it assumed) and 29.7 mW
logic, 135.7 mW at 709 ps and 138.0 mW at 690 ps. The top's own logic and
memories add 30.7 mW at 735 ps, 12 mW of it assumed.

Test
----

There are 20 scan chains at the top's ports, all mux-D and all inverting,
because the kit's scan flop has only an inverted output:

=============  ===========  =========================================
chains         clock        flops per chain
=============  ===========  =========================================
0 to 15        ``clk``      3,715 (chains 4k to 4k+3 through slice k)
16             ``clk``      2,128
17, 18         ``clk``      2,127
19             ``reg_clk``  75
=============  ===========  =========================================

Shift mode runs both clocks at 10 ns with ``scan_en`` and ``test_mode`` at
1.

Open items
----------

- The top's sign-off is open in every revision on the static drop check
  alone, which is listed as a fault of that check, as above, so the top is
  not signed off.
- The DRC deck runs on a sample of windows at each level (84 of 416 in the
  slice, 562 of 2,809 at the top), so a fault outside the sample would not
  show.
- Timing through the memories rests on their typical-only views, derated
  by 10%.
- The ring holds 30 dumps, so a crossing at the largest delay (24 dumps)
  with the widest boxcar (8 dumps) finds the two oldest dumps of the lowest
  bands already overwritten.
- Six mutants survive the testbench, each argued in Aladfar-XENG test plan.
