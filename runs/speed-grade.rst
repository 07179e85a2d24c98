Speed grade at 690 ps
=====================

The speed grade raises ``clk`` from 709 ps to 690 ps with ECO rounds on the
709 ps revision's routed databases (``make speed-revision``). The trials
below ran on a copy of the build of ``release-1.0``, whose DEFs carry the
release's SHA-256, with the layout stages of both released revisions held
as they were.

Paths at 690 ps
---------------

The released layouts were timed at 690 ps on sign-off's extraction
(``flow/layout/eco_paths.tcl``, setup at SS) and sorted the 50 worst
endpoints of each level by the start and end of their paths. Run
``grade-paths``:

=====  ===================================  ======  =================  ===========  ============================================
level  class                                ends    slack, 690 ps      wire delay   fix
=====  ===================================  ======  =================  ===========  ============================================
slice  tile accumulate (acc, sum, shadow)   46      -7.1 to +10.9      <= 10 ps     sizes and threshold swaps: 15 to 20 cells of
                                                                                    adder logic, almost no wire
slice  dump collection (power sums)         2       -2.0 to +6.6       <= 4 ps      as the tile
slice  tile product                         1       +8.8               1 ps         as the tile
slice  snapshot gate enable (port)          1       +9.8               15 ps        none needed, a port budget
top    slice to link channel (stream 3)     50      -30.3 to -9.9      <= 143 ps    see below
=====  ===================================  ======  =================  ===========  ============================================

The base layout is not where the rounds start. On the 709 ps revision's
layouts the same timing read +1.0 ps in the slice (the same 46 tile
endpoints) and -3.0 ps at the top, where the classes are the slice to link
channel (44 ends, -2.8 to +2.4 ps), one link to slice channel end
(``ring_addr_link`` to ``u_slice3/ring_rd_addr``), the dedispersion
read-add-write loop (4 ends) and one ring dump to trigger end.

Every slice to link end at the top has the same shape. On the worst of them
after the first trial (``u_slice3/vis_valid`` to
``gen_stream[3].u_vis_link.spare_data[18]``) the slice's output arc takes
491 ps from the top's clock pin of the slice, six SLVT repeaters of drive 6
to 12 take 271 ps over the channels, and four gates take 121 ps. The
repeaters are evenly spaced and already of the largest useful size, so
drive strength and threshold swaps at the top have nothing left to give,
and the rounds may not move a link by more than 10 um. This is also why the
709 ps rounds stopped short of their margin. Their last buffering step gained
nothing and was taken back, and the repair's own note says that room was not
short and that further steps cost more than they gained (tools/logs).

Inside the slice the same output starts at an RVT scan flop of drive 1
(103 ps from clock to output), an inverter and an LVT buffer of drive 2,
186 ps after the clock against the slice's budget of 345 ps, so it keeps
94.6 ps of slack there and no repair touches it. The slice's round therefore
repairs its outputs against 65% of the period, and the constraints and
sign-off keep 50%.

Trials
------

================  ========================================  ===============  ===============  ======================
run               change                                    slice, 690 ps    top, 690 ps      touched (slice / top)
================  ========================================  ===============  ===============  ======================
grade-trial-1     area price 20, slice at 50%               +17.3, hold 6.0  -2.3 (one        183 / 37
                                                                             round)
grade-trial-2     slice outputs at 65%                      +17.6, hold 0.3  not run          560 / --
grade-trial-3     as 2, slice hold padded to 6 ps           +17.6, hold 5.9  +5.0, hold 9.3   576 / 65 + 27
grade-price-off   as 3, slice round without the area price  +16.2, hold 4.8  not run          562 / --
================  ========================================  ===============  ===============  ======================

Figures are the rounds' own reports after routing, on OpenROAD's extraction
of the result, which equals sign-off's. Hold is at FF.

In ``grade-trial-1`` the top's first round started at -6.4 ps on the new
slice views and ended at -2.3 ps with 37 cells resized. Its worst 13 ends
were all ``u_slice3/vis_valid`` to the spare registers of stream 3's
visibility link.

In ``grade-trial-2`` the slice's faster outputs took its output registers
to larger SLVT flops, and the scan paths from them into the next flop's
scan input fell to 0.3 ps of hold at FF (``u_store.u_ring.ring_rd_data[81]``
and kin). Flat timing reads hold inside a slice up to 6 ps worse than the
slice alone, so ``grade-trial-3`` pads hold in the slice's round to 6 ps, the
hold that the slice had before it, which took 18 hold buffers.

``grade-price-off`` ran the slice's round of ``grade-trial-3`` without the
area price. It read 1.4 ps less setup and 1.1 ps less hold with 14 fewer
cells touched, so the price gains little in the slice.

The top's rounds of ``grade-trial-3``:

=====================  ==============  ===========  ============================================
round                  before, 690 ps  after        touched
=====================  ==============  ===========  ============================================
``eco690_1``           -6.8 ps         +4.8 ps      65 resized
``eco690``             +4.8 ps         +5.0 ps      23 resized, 4 moved (farthest 0.70 um)
=====================  ==============  ===========  ============================================

The worst slack of each top class among the worst 50 ends, round by round
in ``grade-trial-3`` (a dash where the class has no end among them):

======================  =======  =======  ===============  =============  ===========
class                   base     709 ps   709 ps layout,   after          after
                        layout   layout   690 ps views     ``eco690_1``   ``eco690``
======================  =======  =======  ===============  =============  ===========
slice to link channel   -30.3    -2.8     +3.7             +8.4           +10.7
link to slice channel   --       -3.0     -6.8             +5.5           +13.2
dedispersion loop       --       -2.1     -2.1             +4.8           +5.0
ring dump to trigger    --       -2.1     -2.1             --             --
register read relay     --       --       +5.4             --             +13.4
======================  =======  =======  ===============  =============  ===========

The ring dump end (``ring_dump_link`` to ``u_dedisp.ring_ready``) and the
link to slice end were sized at the top. The dedispersion loop reads its
memory, adds 14 to 16 cells and writes back, with under 25 ps of wire, so
the rounds sized its cells and it ends as the top's worst class.

After the slice's round the slice to link class fell out of the worst 50 but
for one end (+10.7 ps), and the top's worst ends are now the dedispersion
read-add-write loop through ``u_dedisp.u_sums.u_mem`` (32 of 50, +5.0 to
+14.7 ps). That loop reads a 256x256 memory whose only timing view is
typical, so it rests on the 10% derate and is an estimate. The slice's worst
ends are the snapshot gate's enable from ``pwr_ready`` (25 of 50) and the
tile (23), at +17.4 ps and more.

Views
-----

The slice's 690 ps views read OpenROAD's extraction of ``eco690``. The same views
were written once more from the router's extraction of the same layout
(a scratch run, not part of the flow) and compared every arc
(``flow/checks/compare_views.py``):

.. code-block:: text

   views: 1404 arcs compared, router's extraction against OpenROAD's, SS
   arc setup ring_rd_addr[2] fall on clk: 8.56 ps
   arc hold ring_rd_addr[2] fall on clk: 8.16 ps
   FF: arc setup ring_rd_addr[2] fall on clk: 5.28 ps
   TT: arc setup ring_rd_addr[2] fall on clk: 6.56 ps

The largest difference is 8.56 ps, on the same arc and of the same size as
the 8.6 ps that the base revision's views showed (the record Final
extraction). Against the 709 ps views the 690 ps views differ by up to 179
ps, at the largest load of ``ring_rd_data`` outputs whose drivers the
slice's round made larger. Such a point lies far outside the loads that the
top puts on these pins.

Sign-off
--------

Run ``grade-signoff-dev`` ran the two speed grade configurations whole,
one after the other, with ``--record -j 6``, on the layouts of
``grade-trial-3`` at commit 38f4e72. A first run of the slice's
configuration without ``--record`` failed on ``record`` alone, since
runs/signoff.csv had no row for it yet.

=====================  =================  =================
figure                 xeng_slice-eco690  xeng_top-eco690
=====================  =================  =================
verdict                PASS, 29 passed    FAIL, 29 passed,
                                          failed: ir
setup slack, SS        +16.3 ps           +5.4 ps
hold slack             +5.9 ps            +9.3 ps
static drop            0.210%             3.89%, 4.64%
power, TT              138.0 mW           584.0 mW
changed against base   18 added, 578      241 resized,
                       resized, 58 moved  40 moved
=====================  =================  =================

.. code-block:: text

   SIGNOFF PASS xeng_slice-eco690: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   setup/func/SS: 0.016304 ns (at least 0), pwr_ready to u_store.u_power.u_snap_gate.u_icg_copy31/ENA
   SIGNOFF FAIL xeng_top-eco690 (not signed off): 29 passed; failed: ir; not applicable: antenna, rebuilt, faults, record
   fail drop/VDD: 3.8886 % (at most 2), 27.2 mV at u_slice2 (244.752, 129.936)
   fail drop/VSS: 4.6373 % (at most 2), 32.5 mV at u_slice3 (410.448, 129.52)
   setup/func/SS: 0.005445 ns (at least 0), u_dedisp.u_sums.u_mem/rd_out[80] to u_dedisp.u_sums.u_mem/wd_in[95]

The top fails only the drop check, on the same single nodes at the
slices' centres as the other two revisions, now with 138.0 mW a slice.
Its ``tool:`` row (``xeng_top-eco690:ir``) was added to signoff/pending
while the run was going, after the run had read the list, so the run
judged the check as a plain failure. A run of the drop check alone with the row in place
(``--only ir``, its own output folder) read the same figures and judged
them open::

   SIGNOFF PARTIAL xeng_top-eco690 (not signed off): 0 passed; open: ir; not run: lock, design, ...

With the row, the whole run's only failing check is the one that the other
two top configurations list as a fault of the command.

The top's last round read +5.0 ps and sign-off +5.4 ps on the same end.
The slice's round read +17.6 ps and sign-off +16.3 ps. The worst end is
the port path from ``pwr_ready``, whose budget counts from the tree's mean
arrival, and the two runs pick their reference register apart. Of the
slice's 138.0 mW, 106.6 mW is memory power (56.6 mW from the memory models
and 50 mW that the specification assumes) and 31.5 mW logic.

The project's own checks on the same layouts (``make flat-timing-eco690
checks-slack-eco690 checks-cells-routed checks-eco``) passed. Flat timing
across both levels read +5.0 ps of setup at SS and +5.9 ps of hold at FF,
and the routed SLVT shares are 9.9% in the slice and 10.6% at the top.

Rebuilt from a clean clone
--------------------------

Run ``grade-rebuild`` ran ``make speed-revision`` at commit 3328eb2 in the
clone of ``ci-trial-10``. Since the top's settings had changed, it rebuilt
the top from its floorplan. Its DEFs equal those that ``grade-signoff-dev``
signed off, and the top's base and 709 ps DEFs again have release-1.0's
SHA-256::

   bb60f0a0321243a3097629c00eb9e4666720dfae67159a77a6fe4b5227190de7  build/xeng_slice/eco690.def
   aafdbe5dce115dff38e214e95b0849bdd40e7a0c7eef896124024d714adfa60a  build/xeng_top/eco690.def

In the same clone ``make signoff`` ran with ``SIGNOFF=echo`` in place of
the sign-off command and five of its own checks (``checks-eco
checks-cells-routed checks-slack-eco checks-slack-eco690 checks-ir-eco``),
to try the order of its steps on real layouts. All 13 steps passed, and the
own checks read the figures given above and in the README.

Hand-off
--------

``make handoff-eco690`` then wrote ``build/handoff/eco690`` from the
reports and extractions of ``grade-signoff-dev`` (26 files and the
manifest). The top's abstract is the L, and its models agree with the
routed netlist within 3.97 ps:

.. code-block:: text

   model SS: 4612 points of 1802 arcs, largest difference 3.96 ps at setup scan_in[14] rise on clk (slew 40 ps, data)
   model FF: 4612 points of 1802 arcs, largest difference 3.97 ps at setup scan_in[14] rise on clk (slew 40 ps, data)
   PASS model within 5 ps of the netlist at SS, FF

Released revisions
------------------

The scripts that build the speed grade also build the two released
revisions, so they were rebuilt from a clean clone. Run ``ci-trial-10``
(the landing checks at the tree of commit 38f4e72) built both base layouts,
and run ``eco709-rebuild`` then ran ``make eco-revision`` in the same
clone. Every DEF has the SHA-256 of release-1.0::

   334ee510109b1b237ba37a9514140721112b00d28399f97241afe17451aff7bc  build/xeng_slice/final.def
   c83906944f7fb44a4405617adcd742aaa8e0654c052f1b6bdbe16125a06b793a  build/xeng_slice/eco709.def
   e98a9d0252686aed4fa557d298efb5490a0c6235c45e67172ba23e9a2e481945  build/xeng_top/final.def
   1ef46ecaea97d22a630f1da9ef1994b2d31b8b9c78214b09b716f4f5c57bab65  build/xeng_top/eco709.def

The slice's views of both revisions (LEF and the three Liberty files) are
byte for byte those of release-1.0. The four GDS files differ from the
release's only inside the date fields of the library and cell records
(1,032 to 1,548 bytes each, read with a scratch script). The top's views were not compared, since the
hand-off writes them from whole sign-off runs. With its drop analysis the
ECO revision's last rounds now read 0.22% and 0.25% in the slice and 1.25%
and 1.74% at the top.

Checks added on review
----------------------

Each round bounds only its own moves, so ``make checks-eco`` now also holds
each revision's last layout to 10 um from the base revision's
(``eco_moves.py``). On the layouts of ``grade-trial-3``:

.. code-block:: text

   PASS eco-moves-xeng_slice-eco690: 58 of 61274 cells away from the base layout, farthest 1.94 um
   PASS eco-moves-xeng_top-eco690: 40 of 45028 cells away from the base layout, farthest 1.67 um
   FAIL eco-moves-far: 1 of 2 cells away from the base layout, farthest 11.88 um (u_far), at most 10.0 um

The top's settings now stop a stage when the slice's power file is missing,
where they took the slices at 0 mW before. The top's path report run once
with an empty view folder stopped with ``no slice power in /tmp/noviews``.

What was not run
----------------

- The top's rounds were not run without the area price, so its effect there
  is not known.
- The trials and ``grade-signoff-dev`` ran in a copy of the release build,
  not a clean clone. Release 1.1, one clean-clone ``make signoff`` and
  ``make handoff`` of all three revisions, ran after this record was
  written (release-1.1.rst), with the same verdicts and figures.
- The top's GDS and views of the ECO revision were not compared with
  release-1.0's beyond the DEF and the GDS header.
