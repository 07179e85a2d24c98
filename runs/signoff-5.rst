Sign-off run 5
==============

Run ``signoff-5`` rebuilt both levels and both revisions in the clone of
``signoff-4``, pulled to commit b6398c4 (``make -k signoff-layouts
THREADS=8``, 51 minutes with the sign-off parasitics of the ECO rounds),
and ran the sign-off command whole on every configuration with ``-j 6
--record``. It tests two changes:

- The finish stage removes the supply vias that stood beside the memories'
  signal pins (204 in the slice, 198 at the top), which the top's DRC had
  found as 14 M4.S.2 markers inside the slices in ``signoff-3`` and
  ``signoff-4``.
- The top's ECO revision takes a second round on the sign-off command's
  extraction of the first round's layout (see ``eco-revision.rst``).

Every stage before finish came out as in ``signoff-4``, figure for figure
(slice placement +30.0 ps, tree +5.4 ps, final +33.9 ps; top placement
+33.6 ps, tree +9.1 ps, global route +22.8 ps, final +41.1 ps, at 735 ps in
the flow).

Two earlier tries of the via removal were dropped. Removing the vias at the
grid stage changed the placement of both levels, although the vias lie
inside the memories: the slice's port registers ended 61 ps off the tree's
mean, and the top's global route overflowed on 2 gcell edges and missed
735 ps by 28.7 ps. Reading the port budgets again after every estimate of
parasitics in the tree and global-route stages as well left the top at
-22.8 ps with 17 gcell edges over. Both tries stopped at global route.

Runs
----

==================  ========  =======  ==========================================================
configuration       commit    minutes  verdict
==================  ========  =======  ==========================================================
xeng_slice          b6398c4   24       ``SIGNOFF PASS xeng_slice: 26 passed``
xeng_slice-eco      b6398c4   23       ``SIGNOFF PASS xeng_slice-eco: 27 passed``
xeng_top-eco        b6398c4   63       ``SIGNOFF FAIL``: 26 passed; drc and slack failed only on
                                       their pending rows, under which nothing failed; ir open
xeng_top-eco        3446fcf   67       ``SIGNOFF OPEN xeng_top-eco: 28 passed; open: ir``
xeng_slice          3446fcf   24       ``SIGNOFF PASS xeng_slice: 26 passed``
xeng_top            3446fcf   59       ``SIGNOFF OPEN xeng_top: 27 passed; open: ir``
==================  ========  =======  ==========================================================

The pending rows of the top's setup miss and of the DRC markers were taken
off the list after the first run of ``xeng_top-eco``, and that
configuration ran again. Commits 5c43ecc to 3446fcf change no layout: the
check of the supply vias, make macros that print the same commands, and
documents.

While the second run of ``xeng_top-eco`` started, a make of the project's
own checks in the same clone rebuilt the base layouts of both levels from
the finish stage on: ``flat-timing-eco`` calls make again, and the inner
make does not take the outer one's ``-o`` list, so the pulled change of
``memory_vias.tcl`` made the finish stage look out of date. It was stopped
by hand (``make signoff`` now passes its ``-o`` list to that inner make as
``KEEP_OLD``). The rebuilt DEFs of both levels have the same SHA-256 as the ones
that the sign-off command had recorded (the flow is deterministic at 8
threads), and the ECO revision's files were not touched, so the second run
of ``xeng_top-eco`` judged the same layout. The slice's GDS was streamed
anew with a new date in its header, so the base slice was signed off again
on it before the base top, whose ``levels`` check holds the slice's run to
the same GDS. The top's sign-off parasitics of the base layout, which the
stopped make had started to write again, were written again whole, and the
ECO files were dated after them, so that make sees them current.

Slice
-----

Both revisions give the figures of ``signoff-4``: setup +35.7 ps at 735 ps
and +20.2 ps at 709 ps (23 cells resized), hold +6.1 ps at FF, drop 0.203%
and 0.207%, 132.9 mW and 135.7 mW. The deck ran on 84 of the slice's 416
windows, as in every run. Two further draws of the DRC check alone
(``--seed 11`` and ``--seed 12``, 84 windows each) passed too.

Top, ECO revision
-----------------

===========================  ==================
figure                       sign-off
===========================  ==================
setup slack, func SS         +16.1 ps at 709 ps
hold slack, func FF          +9.3 ps
port skew                    27.6 ps
power, workload at TT        574.1 mW
static drop                  2.67% (tool fault, listed)
DRC markers beyond stock     0 (562 of 2809 windows)
cells resized / moved        158 / 24 (0.40%)
nets routed again            692
===========================  ==================

The first run's two failures were its pending rows::

    FAIL  slack   fail pending/*: nothing fails under the pending row
                  xeng_top-eco:slack: remove the row
    FAIL  drc     fail pending/*: nothing fails under the pending row
                  xeng_top-eco:drc: remove the row
    OPEN  ir      fail drop/VDD: 2.6724 % (at most 2), 18.7 mV at u_slice3

The second run, with those rows off the list, judged the same files and
gave ``SIGNOFF OPEN xeng_top-eco: 28 passed; open: ir``, the frozen,
levels and DRC checks included::

    PASS  drc          3 of 3 items passed, 3956 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN xeng_top-eco (not signed off): 28 passed; open: ir

Top, base revision
------------------

``SIGNOFF OPEN xeng_top: 27 passed; open: ir``. Setup +14.8 ps at 735 ps
and hold +10.6 ps at FF, as in ``signoff-3`` and ``signoff-4``; the deck
found no marker beyond stock blocks in its 562 windows, and ``levels``
passed on the slice's second run. The drop check read 2.6167% on VDD and
2.4033% on VSS at the centre of ``u_slice3``, under its pending row.

Own checks
----------

``make -k xcheck scan-shift flat-timing flat-timing-eco checks checks-slack
checks-slack-eco checks-route checks-ir`` passed on this build (at
3446fcf, after the ECO files were dated as above). Among them the new check
of the supply vias::

    memory_vias: 14 memories, 0 supply vias within 0.08 um of their signal pins
    memory_vias: 2 memories, 0 supply vias within 0.08 um of their signal pins

Flat timing on the flow's parasitics gave +35.7 ps at 735 ps and +12.2 ps
at 709 ps for setup, and +7.0 ps for hold at FF in both revisions; the
flow's drop check read 0.22% / 0.25% in the slice and 1.22% / 1.69% at the
top.

The drop check of the sign-off command was also run alone with its version
1.6d on the top's layout of ``signoff-4`` (run ``ir-retry``). It still
loads each slice at one node in its centre and gave 2.6167% on VDD and
2.4033% on VSS, the figures of ``signoff-3``.
