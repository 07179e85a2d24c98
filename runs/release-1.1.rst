Release 1.1
===========

Run ``release-1.1`` built both levels in all three revisions (base at
735 ps, ECO at 709 ps, speed grade at 690 ps) from a clean clone at commit
a22326e, with nothing linked into it and an empty ``build/``. It ran
``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 6"``, then ``make
handoff THREADS=8``. Both ended with status 0.

Sign-off
--------

=================  =======  ==============================================================
configuration      minutes  verdict
=================  =======  ==============================================================
xeng_slice         23       ``SIGNOFF PASS xeng_slice: 27 passed``
xeng_slice-eco     24       ``SIGNOFF PASS xeng_slice-eco: 28 passed``
xeng_slice-eco690  24       ``SIGNOFF PASS xeng_slice-eco690: 28 passed``
xeng_top           65       ``SIGNOFF OPEN xeng_top (not signed off): 27 passed; open: ir``
xeng_top-eco       66       ``SIGNOFF OPEN xeng_top-eco (not signed off): 28 passed; open: ir``
xeng_top-eco690    70       ``SIGNOFF OPEN xeng_top-eco690 (not signed off): 28 passed; open: ir``
=================  =======  ==============================================================

The speed grade's configurations count 28 passed here, where run
``grade-signoff-dev`` counted 29. The one fewer is ``lock``, which is N/A
in a clean clone: the clone has no locked files beside it to compare with.
In every configuration ``ir`` is the top's only open check, and each of its
items stands under a ``tool:`` row of signoff/pending. This is the target
that the speed grade set for the top. The run tried those rows again with
the command's current version (1.6d): it read the same figures as before.

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 3194 s
           fail drop/VDD: 3.8886 % (at most 2), 27.2 mV at u_slice2 (244.752, 129.936) [open: tool: ...]
           fail drop/VSS: 4.6373 % (at most 2), 32.5 mV at u_slice3 (410.448, 129.52) [open: tool: ...]
           note: static, with ideal supplies: VDD at the 1034 points of power.sources; VSS at the 880 points of power.sources

That excerpt is xeng_top-eco690. The base revision read 3.7431% and
4.4637%, and the ECO revision 3.8227% and 4.5587%.

``make signoff`` ran 22 steps, and all passed (``signoff: 22 passed, 0
failed``). The make step of a configuration passes when the command ends
normally, so the top's three steps passed with the verdict OPEN.

=============================  ========  ====================================================
step                           seconds   runs beside
=============================  ========  ====================================================
slice layouts, all revisions   568       --
top layouts, all revisions     2,979     the slice's three configurations (4,279 s in all)
top's three configurations     12,093    --
own checks (14 steps)          242       --
=============================  ========  ====================================================

That is 17,182 s (4 hours 46 minutes) for ``make signoff``, and 118 s for
``make handoff``. The layouts of all three revisions took 59 minutes, where
those of two took 57 at release 1.0. Running the slice's configurations
beside the top's layouts saved 50 minutes against running them one after
the other.

===========================  ==========  ==========  ==========  ===========  ===========  ===========
figure                       slice       slice-eco   slice-690   top          top-eco      top-690
===========================  ==========  ==========  ==========  ===========  ===========  ===========
period                       735 ps      709 ps      690 ps      735 ps       709 ps       690 ps
setup slack, SS              +35.7 ps    +20.2 ps    +16.3 ps    +14.8 ps     +16.1 ps     +5.4 ps
hold slack                   +6.1 ps     +6.1 ps     +5.9 ps     +10.6 ps     +9.3 ps      +9.3 ps
static drop                  0.203%      0.207%      0.210%      4.46%        4.56%        4.64%
power, TT                    132.9 mW    135.7 mW    138.0 mW    562.1 mW     574.1 mW     584.0 mW
of it memory                 103.1 mW    105.0 mW    106.6 mW    --           --           --
DRC violations               0           0           0           0            0            0
router violations            0           0           0           0            0            0
changed against base         --          23 resized  578 resized, --          158 resized, 241 resized,
                                                     18 added,                24 moved     40 moved
                                                     58 moved
placed cells                 55,267      55,267      55,285      30,452       30,452       30,452
die area                     39,199 um2  39,199 um2  39,199 um2  276,634 um2  276,634 um2  276,634 um2
===========================  ==========  ==========  ==========  ===========  ===========  ===========

Every figure in this table equals that of the run that signed the
configuration off before: release-1.0 for the base and ECO revisions, and
``grade-signoff-dev`` for the speed grade. runs/signoff.csv was written by
``--record`` and is byte for byte the committed file. Sign-off's power adds
the specification's assumed memory power (50 mW a slice, 12 mW at the
top) to the memory models' own power. The top's power holds its four
slices. The split of each figure is in the README.

Checks with nothing to judge (N/A) are the same as at release 1.0. They are
``lock`` (see above), ``frozen`` in the base configurations, ``levels`` in
the slice, ``antenna`` (the kit has no antenna rules), ``rebuilt`` and
``faults`` (the project lists none), and ``record``, since ``--record`` was
given.

Own checks
----------

- Flat timing across both levels with the flow's parasitics, setup at SS
  and hold at FF:

  - +19.4 / +6.0 ps at 735 ps.
  - +11.5 / +6.0 ps at 709 ps.
  - +5.0 / +5.9 ps at 690 ps.

- Stage slack. There is no negative slack in any stage of the base
  revision, nor in each ECO revision's last rounds at its own period.
- ECO rounds, summed per revision (``make checks-eco``):

  ======================  ======  ========================================  ==============
  revision, level         round   touched                                   farthest move
  ======================  ======  ========================================  ==============
  709 ps, slice           eco709  23 (23 resized)                           0.00 um
  690 ps, slice           eco690  576 (18 added, 556 resized, 2 moved)      1.94 um
  709 ps, top             1       140 (140 resized)                         1.67 um
  709 ps, top             2       20 (20 resized)                           0.54 um
  690 ps, top             1       65 (65 resized)                           1.13 um
  690 ps, top             2       27 (23 resized, 4 moved)                  0.70 um
  ======================  ======  ========================================  ==============

  - The 709 ps revision touched 23 of the slice's 61,274 instances (0.04%)
    and 160 of the top's 45,028 (0.36%).
  - The speed grade touched 599 in the slice (0.98%) and 252 at the top
    (0.56%). These totals count the 709 ps rounds that it starts from.
  - The limit is 3%.
  - Against the base layout, the farthest cell moved 1.94 um in the slice
    and 1.67 um at the top, within 10 um.
- SLVT share of the routed cells: 9.4%, 9.5% and 9.9% in the slice, and
  10.5%, 10.5% and 10.6% at the top. The limit is 28%.
- The flow's own drop check, fed at the bump pads:

  ==========  ===========  ===========
  revision    slice        top
  ==========  ===========  ===========
  base        0.21/0.24%   1.22/1.69%
  709 ps      0.22/0.25%   1.25/1.74%
  690 ps      0.23/0.26%   1.28/1.78%
  ==========  ===========  ===========

  The pairs are VDD/VSS. The limits are 0.5% in the slice and 2.0% at the
  top.
- The other own checks also passed:

  - scan shift through every chain;
  - the four-state reset check;
  - utilization, channels, floorplan and scan targets;
  - the memories' supply vias;
  - routing: 0 DRC, 0 opens and 0 antenna at both levels.

Hand-off
--------

``make handoff`` wrote ``build/handoff/base/``, ``eco709/`` and
``eco690/``, 26 files each with a manifest, about 950 MB a revision. In
every revision the top's LEF check passed (the L outline, with the notch
free and 469 pins). Its models lie within 3.97 ps of the routed netlist at
SS and FF:

.. code-block:: text

   model SS: 4612 points of 1802 arcs, largest difference 3.96 ps at setup scan_in[14] rise on clk (slew 40 ps, data): model -448.42 ps, netlist -444.46 ps
   model FF: 4612 points of 1802 arcs, largest difference 3.97 ps at setup scan_in[14] rise on clk (slew 40 ps, data): model -265.61 ps, netlist -261.64 ps
   PASS model within 5 ps of the netlist at SS, FF

That excerpt is the speed grade. The base and ECO revisions read 3.96 and
3.97 ps, and 3.96 ps at both corners.

The released revisions
----------------------

The released revisions were checked in two ways.

The DEFs of this run have release 1.0's SHA-256, and the speed grade's have
those that ``grade-signoff-dev`` signed off::

   334ee510109b1b237ba37a9514140721112b00d28399f97241afe17451aff7bc  build/xeng_slice/final.def
   c83906944f7fb44a4405617adcd742aaa8e0654c052f1b6bdbe16125a06b793a  build/xeng_slice/eco709.def
   bb60f0a0321243a3097629c00eb9e4666720dfae67159a77a6fe4b5227190de7  build/xeng_slice/eco690.def
   e98a9d0252686aed4fa557d298efb5490a0c6235c45e67172ba23e9a2e481945  build/xeng_top/final.def
   1ef46ecaea97d22a630f1da9ef1994b2d31b8b9c78214b09b716f4f5c57bab65  build/xeng_top/eco709.def
   aafdbe5dce115dff38e214e95b0849bdd40e7a0c7eef896124024d714adfa60a  build/xeng_top/eco690.def

The build of release 1.0 was no longer on the machine. So run
``rel10-check`` built both released revisions again from a clean clone of
commit 0680994 (release 1.0's scripts). It ran ``make signoff-layouts
THREADS=8``, then ``make -k handoff-base handoff-eco709 THREADS=8`` with
``SIGNOFF_OUT`` pointing at this run's sign-off results, because its own
sign-off runs would have taken another four hours. It compared its files
with this run's:

- The four DEFs have the SHA-256 above.
- The slice's views of both revisions are byte for byte equal. These are
  the LEF, the three Liberty files, the power file and the views' SDC.
- The top's hand-off views are byte for byte equal: the LEF, the three
  Liberty files, the port references and the SDCs.
  - These are written by ``top_views.tcl`` and ``top_ports.tcl``, whose
    constraint filter is now the one ``drop_driving_cells`` proc of the layout scripts.
  - Only their logs differ.
- 44 of the 48 hand-off files that both builds wrote are byte for byte
  equal: netlists, SPEF, constraints, pin order, LEF and Liberty.
- The other four are GDS, which differ only inside the date fields of
  the library and structure records. A scratch record-by-record
  comparison found this:
  - the slice: 10,391,746 records (base) and 10,392,066 (709 ps), with
    226 date records differing in each;
  - the top: 31,332,220 records (base) and 31,351,411 (709 ps), with 258
    date records differing in each.
  - It failed on two different layouts (different record counts).
- ``rel10-check`` did not write ``signoff.txt`` or the manifest. Its GDS
  dates are not those that this run's sign-off judged, and the hand-off's
  record step refused them: ``judged other files than
  build/xeng_top/final.gds``.

What failed or was not run
--------------------------

- No step failed.
- The top's drop check stays open in all three revisions under its
  ``tool:`` rows, as above. ``make checks-ir checks-ir-eco`` stands in.
- ``lock`` is N/A in the clean clone. ``signoff lock``, run after the
  release in the working checkout at the release commit, gives ``LOCK
  PASS`` (0 of 8 locked files missing or changed).
- The DRC deck ran on a sample of windows at each level, as at release
  1.0, so a fault outside the sample would not show.
- Paths through the memories are estimates on their typical-only views.
- The base and ECO revisions' slice views read the router's extraction,
  as released. The speed grade's read OpenROAD's.
- The TT models of the top are written but not compared.
