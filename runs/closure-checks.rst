Closure checks
==============

These runs check the sign-off configurations and the project's own checks
against the requirements before the closing run. All ran on the layouts of
``signoff-5`` (commit b6398c4), which the flow rebuilds unchanged.

ECO clock goal (run goal-735)
-----------------------------

The ECO configurations hold their clock by a goal on ``period_ns`` (at most
0.709 ns). A scratch copy of ``xeng_slice-eco`` with ``CLK_PERIOD = 735``
in its ``func`` mode, run with ``--only slack,goals``, fails it:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 154 s
   FAIL  goals        0 of 2 items passed, 0 s
           fail period_ns: 0.735 (at most 0.709)

The outline goal of the same run reads "no figure die_area_um2", since
``--only`` left the placement check out. It is judged in every whole run.

Drop check fed at the bumps (runs drop-feed-1 and drop-feed-2)
--------------------------------------------------------------

Sign-off's drop check fed the top over every M9 strap. Both top configurations
now give ``[power] sources`` at the bump sites that the finish stage
places (``make bump-sources``), and ``--only ir`` ran on both revisions.

=========================  ========  ========  =================  =====================
run                        VDD       VSS       worst node         worst other node
=========================  ========  ========  =================  =====================
signoff-5, straps          2.62%     2.40%     slice centres      --
drop-feed-1, one box/bump  6.23%     6.92%     slice centres      3.79% / 4.05%
drop-feed-2, 16 um pads    3.74%     4.46%     slice centres      1.41% / 1.45%
drop-feed-2, ECO revision  3.82%     4.56%     slice centres      1.44% / 1.48%
=========================  ========  ========  =================  =====================

Sign-off takes a source as a box of one strap width (1.6 um), so one box a
bump models a pad of 1.6 um. The flow's own check with such sources read
2.11% and 3.01%, against 1.22% and 1.69% with the 16 um pads that the
floorplan plans. The configurations therefore give each pad as ten boxes
along its strap. In every run the four nodes at the slices' centres, where
the check puts each slice's 190 mA, set the figure, and the pending rows
``xeng_top:ir`` and ``xeng_top-eco:ir`` stay with the new figures.

VSS against VDD in the own check
--------------------------------

The own check reads 1.22% on VDD and 1.69% on VSS on the same mesh. The
cause is the bump lattice, not the grid. The die is 10.5 pitches wide, so
VDD's lattice (12.5 um from the edges) fits 11 x 11 sites and VSS's (37.5 um
from the edges) 10 x 10, 105 and 88 after the notch, and VSS has no bump
within 37.5 um of an edge. Both rails have 49 M7 straps and 52 or 53 on M8
and M9, with via counts within 4% of each other. With the VSS sites laid out
like the VDD ones, VSS read 1.28%, and with the two lattices swapped VDD read
1.88%. One VSS M7 strap over ``u_slice0`` meets the ends of the slice's M6
pins with single-column vias (47 of them); deleting those vias changed no
figure. Equal rails would need a different bump plan, and both are within
2.0%.

Supply vias of the memories
---------------------------

``memory_supply.tcl`` (in ``make checks``) counts the supply vias left on
each memory's M4 bars after the finish stage. Every via removed beside a
memory pin was on VDD.

================  ==============  ==============  =======================
memory            fewest on VDD   fewest on VSS   VDD before the removal
================  ==============  ==============  =======================
fakeram_256x64    405             385             440
fakeram_256x128   805             770             872
fakeram7_256x256  1,318           1,430           1,417
================  ==============  ==============  =======================

The floor is 180 vias a rail, which hold a 256x256's 9.5 mA to 0.31 mV
across them. The worst memory drops are 1.42 mV (0.203%) for a 256x64 in the
slice's sign-off run (the slice's own worst node), 0.47 mV in the slice's
own check, 4.55 mV (0.65%) for the top's 256x256 in run drop-feed-2 and
3.1 mV (0.49%) in the top's own check.
