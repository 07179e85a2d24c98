Aladfar-XENG integration notes
==============================

These notes are for the chip team that places ``xeng_top`` in the chip.
Ports and behaviour are in Aladfar-XENG interface, function and floorplan
in Aladfar-XENG specification.

Views
-----

Each level is built from this repository with ``make`` (see the README).
The views that a level leaves in ``build/<level>/`` are:

================  ===========================================  ==============
view              file                                         state
================  ===========================================  ==============
netlist           ``synth.v``, ``place.v``                     built
constraints       ``flow/constraints/<level>.sdc`` (func) and  committed
                  ``<level>_shift.sdc`` (shift)
slice abstract    ``build/xeng_slice/views/xeng_slice.lef``    built (routed)
slice timing      ``xeng_slice_SS.lib``, ``_TT.lib``,          built (routed)
                  ``_FF.lib``, one session per corner
routed database,  ``final.odb``, ``final.def``, ``final.v``,   built
netlist, SPEF     ``final.spef``
GDS               ``final.gds``                                built
ECO revision      ``eco709.odb``, ``eco709.def``,              built
                  ``eco709.v``, ``eco709.spef``,
                  ``eco709.gds``; the slice's views in
                  ``build/xeng_slice/views_eco709/``; the
                  top's first round leaves ``eco709_1.*``,
                  which is not a view
pin orders        ``pin_order.txt`` (``make pin-order``)       built
================  ===========================================  ==============

The slice's timing views are written from an SDC without
``set_driving_cell``, because the timing model would otherwise count the
driver into every arc. They come from the routed slice with extracted
parasitics. The ECO revision (``make eco-revision``) keeps the base
revision's ports, pins, outline and clock tree, so its views replace the
base revision's one for one.

Clocks and resets
-----------------

======================  ==========================================================
item                    value
======================  ==========================================================
``clk``                 735 ps base, 709 ps ECO revision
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

Floorplan and pins
------------------

The top is a 526 um square whose north-east corner, from (341.9, 315.6) um,
belongs to the link-layer PHY. Nothing of the core is drawn there, on any
layer. The sample streams enter on the notch's two inner edges: streams 1
and 0 on its west edge (from south to north), streams 2 and 3 on its south
edge (from west to east). The visibility stream leaves on the south edge of
the top logic, and the register port, trigger, clocks and resets are on
its west edge. The pin order of each level is set by its floorplan script
(``flow/layout/floorplan_top.tcl`` and ``floorplan_slice.tcl``), which
finds the ports by name.

Signals route on M1 to M7 at the top and M1 to M6 in the slices. M8 and M9
carry power, with VDD and VSS fed at bump sites every 50 um on each rail.

Test
----

There are 20 scan chains at the top's ports. Chains 0 to 15 run through the
slices (chains 4k to 4k+3 through slice k), chains 16 to 18 through the
top's ``clk`` registers and chain 19 through its ``reg_clk`` registers.
Chains invert, because the kit's scan flop has only an inverted output.

Known limits
------------

- The ring holds 30 dumps, so a crossing at the largest delay (24 dumps)
  with the widest boxcar (8 dumps) finds the two oldest dumps of the lowest
  bands already overwritten.
- Timing rests on the SRAMs' typical-only views, derated by 10%.
