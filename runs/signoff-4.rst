Sign-off run 4
==============

Run ``signoff-4`` built both levels and both revisions in a clean clone at
commit bb1d300 (``make -k signoff-layouts THREADS=8``, 29 minutes, the
ECO round's sign-off parasitics included), then ran the sign-off command
whole on the ECO revision's configurations with ``-j 6 --record`` at commit
4684586, whose flow is the same: the slice (24 minutes), then the top (58
minutes). The project's own checks followed on the same build and passed, and the
base revision was signed off again at commit 09f5077, with the figures of
``signoff-3``: ``SIGNOFF PASS xeng_slice: 26 passed`` (23 minutes) and
``SIGNOFF OPEN xeng_top: 26 passed; open: ir, drc`` (56 minutes), the top's
two misses now under their pending rows.
The base layout came out as in ``signoff-3``, figure for figure.

The first start of the slice's run stopped at the power check, because the
bench ran its workload at the limits' 735 ps while the revision signs off
at 709 ps. The configurations now name the workload with
``+period_ns=0.709``, and the run was started again.

Slice, ECO revision
-------------------

``SIGNOFF PASS xeng_slice-eco: 27 passed``, the frozen check included.

===========================  ==================
figure                       sign-off
===========================  ==================
setup slack, func SS         +20.2 ps at 709 ps
hold slack, func FF          +6.1 ps
port skew                    13.5 ps
power, workload at TT        135.7 mW
static drop                  0.207%
cells resized / moved        23 / 0
nets routed again            63
mutants caught               90% / 95%
===========================  ==================

Top, ECO revision
-----------------

``SIGNOFF FAIL xeng_top-eco``: 26 passed, ``slack`` failed, ``ir`` and
``drc`` open under their pending rows. ``frozen`` and ``levels`` (on the
slice's ECO run) passed.

===========================  ==================
figure                       sign-off
===========================  ==================
setup slack, func SS         -5.9 ps at 709 ps
hold slack, func FF          +9.3 ps
port skew                    27.9 ps
power, workload at TT        574.1 mW
static drop                  2.67% (tool fault)
DRC markers beyond stock     14 (inside the slices)
cells resized / moved        140 / 23
nets routed again            645
mutants caught               97% / 95%
===========================  ==================

The miss is one endpoint::

    fail setup/func/SS: -0.005933 ns (at least 0), u_slice3/pwr_data[5] to
    gen_stream[3].u_pwr_link.out_data[5]$_DFFE_PP_/D; 1 of 14334 endpoints miss

The round had sized the cells of that path to +8.8 ps on sign-off's
parasitics of the base layout; the 645 nets that it routed again read
slower. Two further trials of the round on a copy of the build, one that
lets the repair spend more area (an area price of 20) and one that lets
it add and remove buffers, reached +9.5 ps before routing, and no better,
so neither was taken. The row stays in signoff/pending.

Own checks
----------

``make -k xcheck scan-shift flat-timing flat-timing-eco checks checks-slack
checks-slack-eco checks-route checks-ir`` passed on the same build. Flat
timing on the flow's parasitics, with the slice's netlist under all four
instances::

    735 ps  timing flat func SS setup: worst slack 35.7 ps
            timing flat func FF hold: worst slack 7.0 ps
    709 ps  timing flat func SS setup: worst slack 12.2 ps
            timing flat func FF hold: worst slack 7.0 ps

The flow's parasitics read the top's channel nets faster than sign-off's
(see ``eco-revision.rst``), so the flat setup figure at 709 ps does not
show the top's miss.
