Dump loop at the top
====================

The dedispersion engine keeps the dump that it works on in
``u_dedisp.current_dump`` (16 flops). In normal operation the register steps
by one at the end of ``ENGINE_TAIL``. After reset, ``ENGINE_ALIGN`` visits the
four power streams in turn (register ``slice``) and loads ``pwr_dump[slice]``
when the slice is 0 or when that stream's head is newer than
``current_dump``. The test is a 16-bit subtraction ``pwr_dump[k] -
current_dump`` with its sign and zero bits, so the next value depends within
one cycle on the output registers of the power links and on
``current_dump`` itself. The path is a single register stage on ``clk``, timed
at 735 ps (709 ps in the ECO revision) with 22.1 ps of setup uncertainty and
the 5% late derate, and no exception applies to it.

In the netlist of release-1.0 the cone of the 16 D pins contains 283 cells
(188 gates, 56 inverters and 39 buffers) and starts at these registers, besides
the core reset:

==============================================  =====  ===========================
register                                        flops  role
==============================================  =====  ===========================
``gen_stream[k].u_pwr_link.out_data[29:14]``    64     ``pwr_dump[k]``, k = 0 to 3
``gen_stream[k].u_pwr_link.out_valid``          4      ``pwr_valid[k]``
``u_dedisp.current_dump``                       16     compare and increment
``u_dedisp.slice``                              2      stream select
``u_dedisp.state``, ``u_dedisp.tail_count``     6      load enables
==============================================  =====  ===========================

Synthesis left stream 0 out of the compare, because slice 0 loads without
it, so link 0 reaches only the data select. In release-1.0 the worst path
into ``current_dump[4]`` starts at ``current_dump[6]`` and passes 13 cells,
2 of them buffers, to arrive at 573.1 ps against 687.5 ps required.

Placement in release-1.0
------------------------

The positions were read from ``build/xeng_top/place.def`` of release-1.0 (cell
centres, um), and the same placed database was timed once at SS with placement
estimates and ideal clocks, as the place stage does. That session read the
stage's worst slack of +33.6 ps.

The placer gathered the whole loop in the top logic area (south row, column
1) against the west face of ``u_slice2`` (x = 167.9), about 85 um below the
central channel. All four power links sit there, and the four visibility
links sit in the same strip further south. Only stream 2's link is close to
its own slice. The slice pins in the table are the middle of each slice's
``pwr_dump`` pins, on the face that the floorplan turns to the top, and
the distance runs from there to the centre of the link's dump registers.

==========================  ===============  ===============  ===============  ==========
group                       x                y                slice pins       distance
==========================  ===============  ===============  ===============  ==========
``pwr_dump[0]`` link        151.0 to 155.3   162.4 to 171.3   (155.9, 401.0)   238.5 um
``pwr_dump[1]`` link        156.4 to 162.6   166.2 to 172.7   (167.9, 401.0)   240.3 um
``pwr_dump[2]`` link        151.4 to 155.7   140.8 to 148.9   (167.9, 125.0)   34.3 um
``pwr_dump[3]`` link        152.6 to 160.1   148.6 to 153.8   (333.6, 125.0)   205.1 um
all four links              151.0 to 162.6   140.8 to 172.7
``current_dump``            147.1 to 165.7   159.2 to 163.5
``slice``                   148.2 to 148.6   155.1 to 155.4
``state``, ``tail_count``   102.4 to 106.1   154.8 to 156.2
select logic, 273 cells     144.7 to 166.5   152.1 to 180.2
select logic, other 10      100.0 to 133.1   147.6 to 157.5
==========================  ===============  ===============  ===============  ==========

Distances are Manhattan, between centres. The centres of the four link groups
lie 5.6, 13.7, 15.9 and 9.8 um from the centre of ``current_dump``
(154.3, 160.6), and no source register is more than 33.9 um from a
``current_dump`` flop. The ten select cells outside the cluster sit by the
``state`` and ``tail_count`` flops. The ring compares went the other way. The
``ring_ready`` flops of slices 0, 1 and 3 sit beside their ring links at
(161.0, 391.9), (161.7, 383.8) and (323.7, 165.4), which is 231 to 238 um
north and 174 um east of ``current_dump``.

The distance was therefore put on the channel side. The slack of each side
at placement reads:

==============================================  =========  ======================================
path (release-1.0, place stage)                 slack ps   note
==============================================  =========  ======================================
``u_slice3`` to its link (``spare_data[15]``)   +33.6      worst of the top, 13 buffers
``u_slice1`` to its link                        +132.8
``u_slice0`` to its link                        +146.9
``u_slice2`` to its link                        +228.4
``current_dump`` to ``current_dump[15]``        +53.8      worst into the loop
``current_dump[6]`` to ``current_dump[4]``      +114.4
link 3 to ``current_dump``                      +97.3      through the compare
link 2 to ``current_dump``                      +100.6     through the compare
link 1 to ``current_dump``                      +112.9     through the compare
link 0 to ``current_dump``                      +424.6     data select only
``slice``, ``state`` to ``current_dump``        +134.9
``current_dump[1]`` to ``ring_ready[0]``        +39.0      4 buffers ahead of the compare
==============================================  =========  ======================================

On the ``u_slice3`` path the beat reaches the slice pin at 142.4 ps and spends
495.5 ps in 13 buffers and one gate before the link register. The buffers take
31 to 42 ps each.

Layout trial 6
--------------

Layout trial 6 placed the top on slice views written from the new extraction.
Its place stage found one failing endpoint at 735 ps (TNS equals WNS).
According to the record Final extraction, section Layout trial 6, that
endpoint is ``u_dedisp.current_dump[4]``, whose loop runs through eleven
buffers. The trial's log gives only the stage summaries, so it shows neither
the path nor where the cells went. Its place, clock tree and global route
stages read:

.. code-block:: text

   cells: 21385, RVT 78.3%, LVT 11.3%, SLVT 10.4%
   timing place 735 ps: WNS -127.4 ps, TNS -127.4 ps, worst slack -127.4 ps
   timing place 709 ps: WNS -153.4 ps, TNS -200.6 ps, worst slack -153.4 ps
   channel cut north row, columns 1 and 2 (11.9 um wide): 327 nets
   tree: 442 port registers moved one level up the tree
   timing groute 735 ps: WNS -101.6 ps, TNS -2342.0 ps, worst slack -101.6 ps
   routing: groute overflow on 5 gcell edges (70 over the adjusted capacity)

=======================================  ===============  ===============
figure                                   layout trial 6   release-1.0
=======================================  ===============  ===============
place, 735 ps                            -127.4 ps        0 (+33.6 ps)
place, 709 ps                            -153.4 ps        0 (+7.6 ps)
cells after placement                    21,385           21,457
cell area after placement                4,352 um2        4,363 um2
north row, columns 1 and 2               327 nets         362 nets
central channel, columns 1 and 2         240 nets         239 nets
central channel, columns 2 and 3         157 nets         162 nets
south row, columns 1 and 2               202 nets         197 nets
south row, columns 2 and 3               211 nets         210 nets
port registers moved up the tree         442              1
registers off the clock mean, SS         112.2 ps         81.5 ps
global route, 735 ps                     -101.6 ps        0 (+22.8 ps)
overflowing gcell edges                  5 (70 over)      0 (1 over)
=======================================  ===============  ===============

The release-1.0 figures are those of its place, clock tree and global route
stages, and layout trial 7 read the same.

Cause
-----

The registers of each power link sit between two paths that both lie near
the top of the slack list. One comes from a far slice through the channels as
a 31-bit beat, and its delay includes the slice's output arc from the views.
The other is the loop, which has 13 cells between its flops. In release-1.0
its endpoints kept 53.8 ps (``current_dump[15]``) and 114.4 ps
(``current_dump[4]``) for wire. The ring compares pull ``current_dump`` itself
to the north and east. The placer weights the nets of its worst paths during
global placement, so whichever of these paths leads decides where the links
go. In release-1.0 the worst path at placement was a channel path (+33.6 ps),
so a change of a few picoseconds on the slice arcs can reorder the list.

The likely cause is that in layout trial 6 at least one link, or the loop's logic, moved
away from the cluster above, and that the loop took wire it has no room for.
At the 31 to 42 ps a buffer that the ``u_slice3`` path shows, eleven buffers
cost more than the 114.4 ps that ``current_dump[4]`` has in release-1.0. The
record Top placement found the same sensitivity earlier. Its runs 10 and 11
differed only in the slice's views and moved by about 40 ps and thousands of
overflow tracks.

Re-placement
------------

A new placement of the base must keep the links and the loop on one side of
the trade. The options are:

- Register the selected dump and the result of its compare, and load
  ``current_dump`` from those registers a cycle later. ``ENGINE_ALIGN`` runs
  once after reset, so it costs four cycles at start-up and no throughput.
  The compare and the load then have a cycle each, so either half can take
  the wire from a far link. It is an RTL change and needs the bench,
  synthesis, a new placement and a full sign-off of both revisions. It is a
  sequential change, so the equivalence check against the released netlist
  cannot cover it.
- Keep the four power links, ``current_dump``, ``slice`` and the select logic
  in a region of about 25 by 45 um against the west face of ``u_slice2``
  (x 144 to 167, y 135 to 182, where release-1.0 has them). That is the 260
  link flops, 18 control flops and the 283 select cells. The fences of
  top-place runs 4 to 6 pushed other cells out and emptied the top logic's
  slot, so this region must stay small and hold nothing else. The channel
  paths keep their 205 to 240 um (13 buffers on the ``u_slice3`` path), with
  +33.6 ps at 735 ps and +7.6 ps worst at 709 ps, so every change to the
  slice views still lands on them.
- Fix the same registers at their release-1.0 coordinates before global
  placement. This is the cheapest option and repeats release-1.0. It holds
  only while the floorplan and the channels stay as they are, and the placer
  can then no longer move these registers to help other paths.
- Fix the four links' dump registers beside their slices. This clears the
  channel paths but moves 205 to 240 um into the loop, which may be what
  happened in layout trial 6. It must not be done without the first option.
- Add a second skid on the power streams of slices 0, 1 and 3, as the ring
  read data has a relay stage. Each link then has one short side. It costs
  about 65 flops a stream and one cycle on every power beat, and it is an RTL
  change like the first option.

What was not checked
--------------------

- Layout trial 6 kept no placed layout. Its cell positions, its failing path
  and the eleven buffers were not seen, and the figures come from its log and
  from the record Final extraction.
- The slice views of layout trial 6 were not compared with release-1.0, so
  which arcs on the ``pwr_dump`` and ``ring_dump`` paths moved is not known.
- No re-placement was run, and none of the options was tried.
- Timing was read at SS only, on placement estimates with ideal clocks. Hold
  and the 709 ps paths of the loop were not timed.
- The paths from ``current_dump`` through the scatter compare into the links'
  ready (``pwr_ready``) were not timed.
- Whether the clock tree and routing stages moved these cells was not
  checked. All positions are those of the placement.
