Release 1.0
===========

Run ``release-1.0`` built both levels and both revisions from a clean clone
at commit 55bdb46 and ran ``make signoff THREADS=8 SIGNOFF_ARGS="--record
-j 6"``, then ``make handoff THREADS=8``. The landing checks ran beside it
at a lower priority from another clean clone of the same commit
(``ci-trial-9``, 21 of 21 passed in 65 minutes).

The layout flow gives the DEFs of ``signoff-5`` byte for byte, at both levels
and in both revisions (the same SHA-256). The slice's views were compared
with those of ``signoff-5`` in layout trial 7 only, where they were equal;
this run's views were not compared. What changed since ``signoff-5`` is the flow's final extraction
(OpenROAD's, as sign-off's), the top's drop check fed at the bump pads, the
goals on the outline and on the ECO clock, and the own checks of the ECO
rounds, the memories' supply vias and the bump sources.

Sign-off
--------

==============  =======  =============================================================
configuration   minutes  verdict
==============  =======  =============================================================
xeng_slice      26       ``SIGNOFF PASS xeng_slice: 27 passed``
xeng_top        60       ``SIGNOFF OPEN xeng_top (not signed off): 27 passed; open: ir``
xeng_slice-eco  25       ``SIGNOFF PASS xeng_slice-eco: 28 passed``
xeng_top-eco    66       ``SIGNOFF OPEN xeng_top-eco (not signed off): 28 passed; open: ir``
==============  =======  =============================================================

The layouts took 57 minutes, the four configurations 177 minutes, the own
checks 2 minutes and the hand-off 68 s, 3 hours and 57 minutes in all.

===========================  ===========  ===========  ===========  ===========
figure                       slice        slice-eco    top          top-eco
===========================  ===========  ===========  ===========  ===========
period                       735 ps       709 ps       735 ps       709 ps
setup slack, SS              +35.7 ps     +20.2 ps     +14.8 ps     +16.1 ps
hold slack                   +6.1 ps      +6.1 ps      +10.6 ps     +9.3 ps
static drop                  0.203%       0.207%       4.46%        4.56%
power, TT                    132.9 mW     135.7 mW     562.1 mW     574.1 mW
DRC violations               0            0            0            0
router violations            0            0            0            0
cells resized / moved        --           23 / 0       --           158 / 24
die area                     39,199 um2   39,199 um2   276,634 um2  276,634 um2
placed cells                 55,267       55,267       30,452       30,452
===========================  ===========  ===========  ===========  ===========

The top's only open check is ``ir``, under its ``tool:`` rows:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 3461 s
           fail drop/VDD: 3.7431 % (at most 2), 26.2 mV at u_slice2 (244.752, 129.936)
           fail drop/VSS: 4.4637 % (at most 2), 31.2 mV at u_slice3 (410.448, 129.52)
           note: static, with ideal supplies: VDD at the 1034 points of power.sources; VSS at the 880 points of power.sources

Some checks had nothing to judge (N/A). ``lock`` found no locked files
beside the clone to compare with (``signoff lock`` in the working checkout
gives LOCK PASS for the copies in signoff/ at this commit). ``record``
wrote the run's figures to runs/signoff.csv without comparing them, since
``--record`` was given. ``frozen`` applies only to the ECO configurations,
``levels`` only to the top, the kit has no antenna rules, and the project
lists no rebuilt views and no faults of its own.

Own checks
----------

All 14 steps of ``make signoff`` passed (``signoff: 14 passed, 0 failed``).

- Flat timing across both levels with the flow's parasitics: +19.4 ps setup
  at 735 ps and +11.5 ps at 709 ps at SS, +6.0 ps hold at FF in both
  revisions.
- Stage slack at 735 ps in every stage of both levels and at 709 ps in the
  ECO revision's last rounds: no negative slack. The top's finish stage now
  reads +14.7 ps at 735 ps against sign-off's +14.8 ps.
- ECO rounds: 23 cells touched in the slice (0.04%) and 160 at the top
  (0.36%, summed over its two rounds), farthest move 1.67 um.
- Supply vias of the memories at least 385 a rail; bump sources equal the
  layout's; no supply via left beside a memory pin.
- The flow's own drop check: 0.21% and 0.24% in the slice, 1.22% and 1.69%
  at the top.
- Scan shift through all 4 chains of the slice and all 20 at the top, the
  four-state reset check (8,140 cycles, no unknown control output), routing
  (0 DRC, 0 opens, 0 antenna at both levels).

Hand-off
--------

``make handoff`` wrote ``build/handoff/base/`` and ``build/handoff/eco709/``,
26 files each with a manifest, about 950 MB a revision (the folders are
built, not committed).

.. code-block:: text

   PASS build/xeng_top/views/xeng_top.lef: L outline equal to the die without the notch from 341.928, 315.63; 15 layers obstructed, none inside the notch; 469 pins
   model SS: 4612 points of 1802 arcs, largest difference 3.96 ps at setup scan_in[14] rise on clk (slew 40 ps, data)
   model FF: 4612 points of 1802 arcs, largest difference 3.97 ps at setup scan_in[14] rise on clk (slew 40 ps, data)
   PASS model within 5 ps of the netlist at SS, FF

The ECO revision's top views read the same (3.96 ps at SS and FF). The
largest differences come from the 40 ps data slew on scan inputs that run
straight to slice pins, where the model is pessimistic. The TT models are
written but not compared.

What failed or was not run
--------------------------

- Nothing failed.
- The top's drop check stays open under its ``tool:`` rows, as above.
- The DRC deck ran on 84 of the slice's 416 windows and on 562 of the top's
  2,809, so a fault outside those windows would not show.
- Paths through the memories are estimates on their typical-only views.
- The slice's timing views read the router's extraction, up to 8.6 ps from
  sign-off's on an arc (see extraction.rst).
- The hand-off constraints are the timer's resolved SDC, and the netlists
  keep tap cells, which have no timing view.
