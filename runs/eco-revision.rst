ECO revision
============

The ECO revision raises ``clk`` from 735 ps to 709 ps with one round on
each level's routed database (``make eco-revision``). The trials below ran
on copies of the clean build of ``signoff-3``; the revision's sign-off is
``signoff-4``.

Round on the flow's parasitics
------------------------------

The first round read the flow's own extraction. At 709 ps the slice read
+9.7 ps and the top +15.1 ps, so a round that mends misses only touched no
instance, and the sign-off command's ``frozen`` check refused the result
(``frozen.start is the final layout itself``). A trial of the slice's ECO
configuration on that layout read +15.2 ps of setup at 709 ps.

With the routed stage's margins (20 ps in the slice, 40 ps at the top) the
round resized 30 slice and 8 top instances, and the top's flow slack fell
from +15.1 to +14.0 ps.

Sign-off reads the top slower
-----------------------------

``signoff-3`` then read the base top at +14.8 ps against the flow's +41.1
ps at 735 ps, which leaves about -11 ps at 709 ps. The worst paths run from
``u_slice3`` to the links of stream 3. The flow's own timing of one of them
on sign-off's parasitics matched sign-off's figure::

    flow parasitics            53.5782   slack (MET)
    sign-off parasitics        14.7314   slack (MET)

Cut resistances and a DEF read-back changed nothing in the flow's figure,
so the gap lies in how the two extractions model the long channel nets.

Round on sign-off's parasitics
------------------------------

The round now reads the parasitics of a run of the sign-off command's
``parasitics`` check on the base layout, one file a corner.

=====  ==============  ==================  ===========  =============
level  before, 709 ps  repair's own end    touched      flow, after
=====  ==============  ==================  ===========  =============
slice  +11.9 ps        +20.0 ps            23 resized   +12.2 ps
top    -11.3 ps        +8.8 ps             140 resized  +13.2 ps
=====  ==============  ==================  ===========  =============

"Before" and "repair's own end" are on sign-off's parasitics, "flow,
after" on the flow's extraction of the result. At the top the repair
stopped short of its 40 ps margin (``RSZ-0062``), having sized the drivers
of the worst paths; it moved no cell beyond 1.67 um and added none. The
clean build of ``signoff-4`` gave the same counts.
