Final extraction
================

The flow's final slack at the top read +41.1 ps at 735 ps where sign-off
read +14.8 ps on the same layout (``signoff-5``), so the ECO rounds had to
read sign-off's extraction and the flow's own figure could not be used for
decisions. The two SPEFs were compared net by net on copies of the routed
layouts of ``signoff-5``.

Cause
-----

Rules file, model index, cut resistances and the slice abstract are the
same on both sides, and total capacitance and resistance agree within a
few percent. The difference is where each wire's capacitance sits in the
RC network. The router's extraction cuts a wire into pieces of about 50 ohms
and puts half of each piece's capacitance at either end. Sign-off's
(OpenROAD's extractor) keeps a wire between two vias as one resistor, splits
its ground capacitance between the ends and puts all of its coupling at the
far end. In sign-off's top SPEF the 3,207 resistors over 500 ohms carry
0.04 pF of coupling at their near ends and 12.60 pF at their far ends.

On the worst top path (``u_slice3/vis_data[40]`` to
``gen_stream[3].u_vis_link.spare_data[40]``, SS, 735 ps) the flow read
+49.9 ps and sign-off +14.7 ps:

====================  ===============  =================  ======================
net                   C flow / s-o fF  R flow / s-o ohm   wire delay flow / s-o
====================  ===============  =================  ======================
``clknet_2_0_0_clk``  43.2 / 43.8      3,297 / 3,321      20.6 / 29.6 ps
``net5782``           16.2 / 15.7      1,561 / 1,566      13.2 / 19.9 ps
``net4656``           25.0 / 26.0      1,666 / 1,674      21.6 / 33.8 ps
====================  ===============  =================  ======================

Over the 50 worst top endpoints the flow read 18 to 44 ps better. In the
slice the flow was about 2 ps worse on average (at most 7.8 ps), since its
extraction counts 8% more capacitance on short nets. The router's
``-max_res`` setting (100 to 1,000 ohms, and 1e6) and its extraction
versions moved the top's worst slack only between 34.4 and 41.1 ps.

Fix
---

The finish stage and every ECO round now have OpenROAD extract the DEF
that they wrote, with their timer's cut resistances
(``flow/layout/extract.tcl``). On the copies the SPEFs equal sign-off's
(only the top's divider character differs) and all 3,232 reported top
endpoints and 3,000 slice endpoints match to 0.0 ps:

=====  ====================  ====================  =====================
level  735 ps, before/after  709 ps, before/after  hold FF, before/after
=====  ====================  ====================  =====================
top    +41.1 / +14.7         +15.1 / -11.3         +10.7 / +10.6
slice  +33.9 / +34.4         +9.7 / +11.9          +7.0 / +6.0
=====  ====================  ====================  =====================

The route stage's own repair still runs on the router's extraction, so its
setup margin at the top stays as it was.

Layout trial 6
--------------

The slice's timing views read the final parasitics, so in a first trial
(a clean clone at commit 9d5315e) they were written from the new
extraction. Their arcs moved by up to 8.6 ps (a setup arc of
``ring_rd_addr[2]`` at SS), and the top placed on them changed its placement:

.. code-block:: text

   timing place 735 ps: WNS -127.4 ps, TNS -127.4 ps, worst slack -127.4 ps
   routing: groute overflow on 5 gcell edges (70 over the adjusted capacity)
   timing groute 735 ps: WNS -101.6 ps, TNS -2342.0 ps, worst slack -101.6 ps

The one failing endpoint at placement is ``u_dedisp.current_dump[4]``,
whose loop runs through eleven buffers. Global routing then stopped the
run before detailed routing. The slice's views therefore keep the router's
extraction (``<stage>_views.spef``), on which the top was built and signed
off, and only the stages' own parasitics and reports are OpenROAD's. The
views' gap to sign-off's extraction (up to 8.6 ps on an arc) stays open
until the top is placed again.
