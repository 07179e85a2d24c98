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
stopped short of its 40 ps margin, having sized the drivers
of the worst paths; it moved no cell beyond 1.67 um and added none. The
clean build of ``signoff-4`` gave the same counts.

Second round at the top
-----------------------

``signoff-4`` read the top's single round at -5.9 ps on one endpoint
(``u_slice3/pwr_data[5]`` to the power link of stream 3): the 645 nets that
the round routed again read slower at sign-off than the round's estimate.
The top now takes a second round. The first round (``eco709_1``) is the old
one; its layout is streamed and the sign-off command's parasitics check runs
on it alone (``-D eco=eco709_1``); the second round starts from that
database on those parasitics and repairs to 15 ps. Both rounds read the
port budgets again once their parasitics are loaded. In run ``signoff-5``:

=========  ==============  ==================  ===========  =============
round      before, 709 ps  repair's own end    touched      flow, after
=========  ==============  ==================  ===========  =============
first      -11.3 ps        +8.8 ps             140 resized  +13.2 ps
second     -6.3 ps         +14.9 ps            20 resized   +15.1 ps
=========  ==============  ==================  ===========  =============

The second round's "before" (-6.3 ps) is close to what ``signoff-4`` read
on the same layout (-5.9 ps). It sized 18 cells up and swapped the
threshold of 2 and stopped just short of its margin. Sign-off then read +16.1 ps at 709 ps on the result, with
158 cells resized and 24 moved against the base layout (0.40% of 45,028
instances) and 692 nets routed again; the frozen check passed.
