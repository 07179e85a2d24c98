Engine mend
===========

A header with the dump start bit and the current dump number closes a
second snapshot of that dump. Once the engine had scattered the slice's
first snapshot, the second waited at the head of its power stream for
good: it was not offered (the slice was done), not dropped (it was not
older) and not counted as newer. With a sub-band that got no block, the
rings never reported the dump written either, so the engine waited and
every slice overran (DUMPS 1, NEXT D+1, STATUS 0x00000F06). The mend drops
such a head at once (eco/engine/rtl.patch, now in rtl/), and test
``dumprepeat`` shows the stall on the engine before it.

The same change also loads the slices right in the top's own drop
analysis. Each slice now draws its power from its SS view plus the
memories' assumed power (180.0 mW at 735 ps, 184.0 at 709 ps and 187.0 at
690 ps), where it drew 130.0 mW before. On the 10 um mesh that read 2.34%
on VSS, over the top's 2.0%.

Choice of layout
----------------

A new run came first. The mended RTL, synthesized and laid out from
the floorplan on, gave a top whose global route left 2 gcell edges over
capacity in the central channel and whose setup at 735 ps read -14.6 ps at
global route (run ``mend-newrun``). Noise of this size in the top's
placement is known (runs/top-place.rst), so the released placements
were kept and the mend was patched into each revision's routed top, as the
forced freeze patch was made.

The grid followed the same reasoning. A probe of the drop on the placed
top with the new load, over the M8 and M9 mesh pitch and offset (run
``mesh-probe``), read on VSS:

============  =======  ===========  ===========  =============
mesh pitch    offset   VDD          VSS          note
============  =======  ===========  ===========  =============
10 um         1 um     1.68%        2.34%        released mesh
10 um         3-7 um   1.67-2.04%   2.47-2.78%
9.5 um        1 um     1.70%        2.90%
9 um          1 um     1.57%        2.61%
8.5 um        1 um     1.02%        1.37%
8 um          1 um     0.96%        1.37%        chosen
8 um          3-5 um   0.93-0.94%   1.50-1.51%
7.5 um        1 um     0.98%        1.52%
6 um          1 um     0.83%        1.30%
5 um          1 um     0.78%        1.14%
============  =======  ===========  ===========  =============

The probe ran on the placed top of run ``mend-newrun``, whose drop at
10 um equals the released layout's. Widening the mesh straps to 1.8 um or
the M7 straps to 1 um read 2.10%, and halving the M7 pitch 1.95%. The
figure depends on the pitch and on where the straps fall against the
bumps: from 9 um up it stays over 2.3%, and from 8.5 um down under 1.6% at
every offset tried. The mesh takes 8 um, which keeps 2.4 um between straps. M8 and M9 carry no
signal at the top. Building the grid stage at 8 um instead moved 20,289 of
the 36,033 placed cells and missed 735 ps by 1.5 ps in the final stage
(run ``mesh-grid8``), so the round builds the mesh again on the routed
layout and the released placement stays.

The round
---------

flow/engine/link_patch.py writes the patch from the netlist that the round
starts from, and flow/layout/patch.tcl applies it. For each power link k
the drop term is a compare of the link's dump field with the engine's
``current_dump`` (16 XNOR and 5 AND4 gates), ANDed with the engine having
started, the link's ``out_valid`` and ``slice_done[k]``. It is ORed into
the enable of every clock gate of the link's output register, and the next
states of ``in_ready``, ``spare_valid`` and ``out_valid`` take the values
of an advance when it is 1 out of reset. ``out_valid``'s value comes from
the released next state of ``out_valid`` where the link advanced already,
and of ``spare_valid`` where it did not. Each new next state is then equal
to the mended RTL's in every state of the registers.

The drafts ran as run ``mend-dev-1`` on a second build of the released
layouts. Two of them failed and were not kept. One took the link's input
valid from the slice pin, and the round's tap buffer beside the slice put
a 200 um wire in the path (-374 ps at 735 ps). The other took
``out_valid``'s next state from ``spare_valid``'s alone, which is right
only while the link does not advance, and the equivalence checker found
no proof (INCONCLUSIVE). A further first try timed the mend in the ECO
revision with one round only: the patch loads the ``current_dump``
outputs with four compares each, and the dump compares missed 709 ps by
10.1 ps. The ECO revision and the speed grade therefore take a repair
round after the patch round, as the forced freeze revision does.

Results
-------

Run ``mend-dev-2``, on the build of the released layouts from this
commit's scripts. Timing is the flow's, on OpenROAD's extraction, at the
revision's clock; the drop is the flow's own, fed at the bump sites.

=====================  ============  ============  ============
figure                 mend735       mend709       mend690
=====================  ============  ============  ============
from                   final         eco709        eco690
rounds                 1             2             2
added                  135           135           135
resized                9             20 + 29       29 + 72
moved, removed         0             0             0
touched, mend rounds   144           155 + 29      164 + 72
router violations      0             0             0
setup before           +14.7 ps      +16.0 ps      +5.0 ps
setup after            +1.6 ps       +7.0 ps       +8.8 ps
hold FF after          +10.6 ps      +9.3 ps       +6.8 ps
drop VDD, VSS          0.96, 1.37%   0.98, 1.40%   1.00, 1.42%
drop before (10 um)    1.68, 2.34%   1.72, 2.39%   1.75, 2.43%
flat setup, hold       +1.6, +6.0    +10.0, +6.0   +8.8, +5.9
all rounds' sum        144 (0.32%)   344 (0.76%)   488 (1.08%)
=====================  ============  ============  ============

The patch rounds add 126 cells and 9 buffers beside drivers whose new
loads lie far away, and rewire 24 pins (12 clock gate enables and three
next states per link). The drop before is the released layout's with the
new load. The frozen check of sign-off lists exactly the 136 registers
whose next state the round changes: the 31 output register bits and the
three control registers of each link.

The released DEFs came out of this build with the SHA-256 of release 1.1
(``final``, ``eco709`` and ``eco690`` of both levels): the top's synthesis
from the copy of rtl/ with the mend taken back gives the released netlist
byte for byte.

Sign-off
--------

Run ``mend-signoff-dev`` signed off the base revision and the ECO
revision's slice on this build, one configuration at a time, ``-j 6``:

.. code-block:: text

   SIGNOFF PASS xeng_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xeng_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN xeng_top (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults
   OPEN  ir           0 of 2 items passed, 3421 s
           fail drop/VDD: 3.5004 % (at most 2), 24.5 mV at u_slice1 (244.752, 396.024) [open: tool: ...]
           fail drop/VSS: 4.0176 % (at most 2), 28.1 mV at u_slice3 (410.448, 129.52) [open: tool: ...]

The top met 735 ps at SS with 5% OCV by 9.4 ps, on the mend's own end
``u_dedisp.u_delay.run_left[0]`` to ``gen_stream[2].u_pwr_link.out_valid``,
and hold at FF by 10.6 ps. The round's own timing read +1.6 ps on the same
end. The two reports of that path agree within 0.3 ps at every stage but
one: ``_21462_`` (OA33x2_ASAP7_75t_SL, its inputs A1 to A3 on one net from
``_21461_``) reads 55.5 ps in the flow's report and 48.1 ps in sign-off's,
with the same load (3.2 fF) and input slew (29.8 and 29.7 ps). A session
of the flow's timing on ``mend735`` (run ``timing-gap``) read that stage through A3 at 55.3 ps
with the flow's SPEF and with sign-off's alike, so the gap is not in the
wires; sign-off's report does not name the input pin it times through,
and why its delay is shorter is not known. The frozen check passed against
``final`` with the 136 listed registers (135 cells added, 9 resized, none
moved or removed, 327 nets rerouted), the equivalence with the mended
synthesis passed, the DRC deck's sampled windows gave no marker, and the
top's power read 562.1 mW, as before the mend. Sign-off's drop check, with
each slice's 132.9 mW on a node at its centre, fell from 3.74% and 4.46%
on the 10 um mesh to 3.50% and 4.02%, and stays under its ``tool:`` rows.
The slices' runs included the new testbench run; the ECO revision's slice
met 709 ps by 20.2 ps and hold by 6.1 ps, as at release 1.1.

The function checks of the top alone (run ``mend-function-dev``, ``--only
lock,design,bench,coverage,mutants``) passed: 100% of lines and 99.05% of
branches covered, mutants 96.7% (all) and 95% (control), with the two
released survivors.

Forced freeze revision
----------------------

The forced freeze rounds now start from ``mend709``. In run ``mend-dev-2``
the patch round added 740 cells and removed 65, and the legalizer put 101
of the new cells more than 12 rows from where the round placed them, one
by 77.8 um. It missed 709 ps by 982.6 ps, and the repair round (38
resized) by 598.2 ps, on the three-cycle paths from the ring reports
(``ring_dump_link``) to ``u_trigger.record_dump``::

   timing freeze709_1_after 709 ps: WNS -982.6 ps, TNS -14749.5 ps
   timing freeze709_after 709 ps: WNS -598.2 ps, TNS -8881.2 ps

The worst path of the patch round, cell by cell from the layout: the
compare reads the link registers of slices 0 and 1 at x = 160 um, y = 440
um, of slice 2 at x = 162 um, y = 80 um, and of slice 3 at x = 326 um, y =
126 um, on the far side of ``u_slice2`` (x = 168 to 322 um, y = 2 to 257
um), and ends at the record near x = 140 um, y = 160 um. The round puts a
new cell at the mean place of its neighbours, which for a cell with inputs
on both sides of ``u_slice2`` lies on the slice, and the legalizer then
moves it to whichever edge has the nearer free site. The compare's chain
of cells went from one side of the slice to the other at nearly every
step: six crossings on the worst path, each a wire around the slice's
north end (y = 258 um) with three or four slew buffers, some 120 ps each.
The mend's rounds had taken free sites beside the engine, which is how the
layout before the mend differed, but any such tie can fall either way.

Trials of the patch round alone, on ``mend709``, with the round's script
under a scratch stage name, each from the same patch:

===============  =================================================  ==============
run              change                                             setup at 709 ps
===============  =================================================  ==============
freeze-place-1   a place on a macro moves to its nearest edge,      -675.8 ps
                 in every placement pass
freeze-place-2   to the edge nearest its placed neighbours by a     -462.3 ps
                 distance that runs around a macro in between
freeze-place-3   to the edge nearest the released cells its cone    +7.1 ps
                 ends at, by the same distance
===============  =================================================  ==============

- freeze-place-1 and -2: fewer cells were legalized far (no warning of
  moves over 12 rows), but the chain still changed sides: cells next to a
  slice-3 link, placed beside it, pulled the next stage to the east edge,
  and its successor went back west.
- freeze-place-3: every cell that falls on a macro goes to the side of its
  cone's registers, so the links of slice 3 cross the slice once each, on
  the buffer beside the driver that the round already adds. The repair
  needed 6 resizes; 2 cells moved more than 12 rows, the farthest 3.4 um.

The patch round takes the third rule where a round's settings ask for it
(``freeze709_1_outside_macros``); the mend rounds do not, so their layouts
are unchanged. Run ``mend-dev-3`` built the revision with it::

   eco: 766 instances touched (701 added, 0 resized, 0 moved, 65 removed), 1.70% of 45163, farthest move 0.00 um
   timing freeze709_1_after 709 ps: WNS 0.0 ps, TNS 0.0 ps, worst slack 7.1 ps
   eco: 0 instances touched (0 added, 0 resized, 0 moved, 0 removed), 0.00% of 45799, farthest move 0.00 um
   timing freeze709 709 ps: WNS 0.0 ps, TNS 0.0 ps, worst slack 7.1 ps
   timing freeze709 hold FF: worst slack 6.6 ps

Its own checks on that build (``make checks-freeze check-eco-rounds-freeze
check-frozen-except``): the round's netlist is equivalent to the patched
RTL; 20 chains and 65,908 flops shift; no unknown control output after
reset on the patched RTL and on the round's netlist; the latency
assertions pass in the trigger and freeze runs; flat timing at 709 ps
reads setup +7.5 ps and hold +6.0 ps at FF; the flow's drop reads 0.98% on
VDD and 1.40% on VSS with each slice at 184.0 mW; SLVT is 10.5% of cells;
the rounds sum to 1,110 touched instances (2.47%, limit 3%), 25 cells away
from the base layout, farthest 1.67 um. The frozen exceptions are the 65
removed cells and the 11 added flops (``make frozen-except``).

Clean rebuild
-------------

Run ``clean-rebuild-1`` built commit 8196ccf in a clean clone with an
empty build folder (``make mend-revisions freeze-revision``, 1 h 36 min
beside sign-off runs). Every stage's DEF of both levels came out with the
SHA-256 of the build that was signed off, from ``final`` through the
timing, mend and forced freeze rounds; the GDS and SPEF files differ only
in their date stamps (GDS compared with the library and structure dates
set to zero, SPEF without its ``*DATE`` line). That build's scripts hold
the forced freeze placement rule and the rounds' shared closing steps in
``round.tcl``, so neither changed a layout.

Sign-off of the mended revisions
--------------------------------

Run ``mend-signoff-dev-2`` ran the remaining configurations whole on this
build, one at a time. ``xeng_top-freeze709`` ran with ``--record``, since
runs/signoff.csv had no row for it:

.. code-block:: text

   SIGNOFF PASS xeng_slice-eco690: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN xeng_top-eco (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults
   SIGNOFF OPEN xeng_top-eco690 (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults
   SIGNOFF OPEN xeng_top-freeze709 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

======================================  ================  ================  ================
figure                                  eco               eco690            freeze709
======================================  ================  ================  ================
clock                                   709 ps            690 ps            709 ps
setup at SS, 5% OCV                     +7.4 ps           +9.1 ps           +7.5 ps
hold at FF                              +6.7 ps           +6.8 ps           +6.6 ps
frozen: added, resized, moved, removed  135, 201, 25, 0   135, 331, 54, 0   701, 0, 0, 65
nets rerouted                           1,140             1,595             1,717
DRC markers beyond a stock block        0                 0                 0
power, workload at TT                   574.1 mW          584.0 mW          574.1 mW
drop at the slice nodes, VDD / VSS      3.57 / 4.10%      3.64 / 4.17%      3.57 / 4.10%
run time                                64 min            75 min            76 min
======================================  ================  ================  ================

The ECO revision's and the speed grade's frozen check compares with the
base layout ``final``, with the mend's 136 registers as exceptions; the
forced freeze revision's compares with ``mend709``, with its 76. The top's
coverage read 100% of lines and 99.05% of branches (99.07% on the forced
freeze revision's patched bench), and mutants 96.7% and 95%, on every
configuration. The drop check is the command's, with each slice's power
on one node at its centre, and stands in signoff/pending under its
``tool:`` rows; the flow's own check reads 0.98% / 1.40% and 1.00% / 1.42%.
The speed grade's slice met 690 ps by 16.3 ps and hold by 5.9 ps, with the
testbench's new run.

The base revision's slice GDS was written again during this build, by a
step that rebuilt the layout stages from the same scripts; its content is
the same but its date stamps are new, so the hand-off refused the earlier
sign-off reports of ``xeng_slice`` and ``xeng_top``, which judged the old
file. Both ran again whole in ``mend-signoff-dev-2``, and read as before:

.. code-block:: text

   SIGNOFF PASS xeng_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN xeng_top (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults

The base top met 735 ps by 9.4 ps and hold by 10.6 ps, with 3.50% and
4.02% at the slice nodes, in 15 and 72 minutes.

Hand-off
--------

``make handoff`` gathered the four revisions' folders from these runs,
26 files each with their manifest. The top's timing models lie within
3.97 ps of its routed netlist at SS and FF in all four (bound 5 ps), the largest on the ``scan_in``
setup arcs, and each LEF has the L outline and the 469 pins of its layout.

Comments on the ring report
---------------------------

Commit bc29992 corrects comments that described the slice's ring report
as the newest dump written whole by every sub-band: one in
rtl/top/xeng_dedisp.sv, one in the forced freeze RTL patch and one in its
model patch, each with the same number of lines. Run ``comment-synth-1``
synthesized the released, the mended and the patched top from that tree
(4 threads) into an empty build folder. All three netlists have the
SHA-256 of those that the layouts of 8196ccf were built from, so the
layouts and the sign-off figures above stand for that commit.

Not done in these runs
----------------------

- The gate-level simulations of the testbench run only inside sign-off.
- The landing checks build only the base revision's mend round; the ECO
  rounds, the ECO revisions' mend rounds and the forced freeze rounds are
  built by ``make signoff`` and ``make freeze-revision`` only.
