Runs
====

One row per run that reached a stage worth keeping. Times are setup slack at
SS with 5% OCV and the SDC's uncertainty, at 735 ps unless the column says
709 ps, with the worst slack in brackets where WNS
is 0. The speed grade's rows (``grade-*``, ``release-1.1 *-690``, ``mend-dev-2 mend690`` and ``mend-signoff-dev-2 s6`` and ``t6`` and ``clean-signoff-1 s6``) are at 690 ps throughout. The
forced freeze rows (``freeze-*``) are the top alone. Placement figures
use estimated wires, so hold is not timed before the clock tree. Routed
figures are the flow's own, with parasitics extracted from the routed
layout, and hold is given at the fast corner. Area is standard cells and taps. Overflow is the global
router's estimate of tracks short after placement. Every run used the SRAMs'
typical-only views with a 10% derate, so its timing is an estimate.

=====================  =========  =========  =======  =========  =======  ========  ========  ===  ========
run                    stage      WNS ps     TNS ps   WNS 709    TNS 709  hold      overflow  DRC  area um2
=====================  =========  =========  =======  =========  =======  ========  ========  ===  ========
slice-synth-1          synthesis  --         --       --         --       --        --        --   7,676
slice-place-1          placement  -18.2      --       -44.2      --       not run   --        --   --
slice-place-2          placement  0          0        +16.6      0        not run   --        --   --
slice-place-3          placement  +11.7      0        -14.3      --       not run   --        --   --
slice-place-4          placement  0          0        0          0        not run   6         --   9,222
top-synth-1            synthesis  --         --       --         --       --        --        --   3,313
top-place-1            placement  -909       -45,942  --         --       not run   6,247     --   --
top-place-3            placement  -192       -7,111   --         --       not run   6,320     --   --
top-place-8            placement  -125       -3,155   --         --       not run   8,034     --   --
top-place-9            placement  -134       -6,536   --         --       not run   2,274     --   --
top-place-10           placement  -48        -831     --         --       not run   2,086     --   --
top-place-11           placement  -7.7       -41      -33.7      -813     not run   4,807     --   4,672
top-synth-2            synthesis  --         --       --         --       --        --        --   3,117
top-place-12           placement  0          0        -6.6       -35      not run   2,571     --   4,371
slice-route-1          routed     0 (+33.9)  0        0 (+9.7)   0        +7.0 FF   0         0    9,836
top-route-1            routed     0 (+5.9)   0        -20.1      -154     +2.7 FF   0         0    5,164
ci-trial               landing    --         --       --         --       --        --        --   --
signoff-1 slice        sign-off   +35.7      0        --         --       +6.1 FF   --        0    9,661
signoff-2 slice        sign-off   +35.7      0        --         --       +6.1 FF   --        0    9,661
signoff-3 slice        sign-off   +35.7      0        --         --       +6.1 FF   --        0    9,661
signoff-3 top          sign-off   +14.8      0        --         --       +10.6 FF  --        14   4,783
top-route-2            routed     0 (+41.1)  0        0 (+15.1)  0        +10.7 FF  0         0    --
signoff-4 slice-eco    sign-off   --         --       +20.2      0        +6.1 FF   --        0    9,661
signoff-4 top-eco      sign-off   --         --       -5.9       -5.9     +9.3 FF   --        14   --
signoff-5 slice        sign-off   +35.7      0        --         --       +6.1 FF   --        0    9,661
signoff-5 slice-eco    sign-off   --         --       +20.2      0        +6.1 FF   --        0    9,661
signoff-5 top-eco      sign-off   --         --       +16.1      0        +9.3 FF   --        0    --
signoff-5 top          sign-off   +14.8      0        --         --       +10.6 FF  --        0    --
layout-trial-6 top     global rt  -101.6     -2,342   -127.6     -9,613   +10.1 FF  5         --   --
layout-trial-7 top     routed     0 (+14.7)  0        -11.3      -31.6    +10.6 FF  0         0    --
release-1.0 slice      sign-off   +35.7      0        --         --       +6.1 FF   --        0    9,661
release-1.0 top        sign-off   +14.8      0        --         --       +10.6 FF  --        0    4,783
release-1.0 sl-eco     sign-off   --         --       +20.2      0        +6.1 FF   --        0    9,661
release-1.0 top-eco    sign-off   --         --       +16.1      0        +9.3 FF   --        0    4,789
grade-paths slice      690 ps     -7.1       --       --         --       --        --        --   --
grade-paths top        690 ps     -30.3      --       --         --       --        --        --   --
grade-trial-1 top      routed     -2.3       -15.4    --         --       +9.3 FF   --        0    --
grade-trial-3 slice    routed     0 (+17.6)  0        --         --       +5.9 FF   --        0    --
grade-trial-3 top      routed     0 (+5.0)   0        --         --       +9.3 FF   --        0    --
grade-signoff-dev sl   sign-off   0 (+16.3)  0        --         --       +5.9 FF   --        0    9,670
grade-signoff-dev tp   sign-off   0 (+5.4)   0        --         --       +9.3 FF   --        0    4,790
ci-trial-10            landing    --         --       --         --       --        --        --   --
eco709-rebuild         routed     --         --       0 (+16.0)  0        +9.3 FF   0         0    --
ci-trial-11            landing    --         --       --         --       --        --        --   --
grade-rebuild top      routed     0 (+5.0)   0        --         --       +9.3 FF   --        0    --
ci-trial-12            landing    --         --       --         --       --        --        --   --
release-1.1 slice      sign-off   +35.7      0        --         --       +6.1 FF   --        0    9,661
release-1.1 top        sign-off   +14.8      0        --         --       +10.6 FF  --        0    4,783
release-1.1 sl-eco     sign-off   --         --       +20.2      0        +6.1 FF   --        0    9,661
release-1.1 top-eco    sign-off   --         --       +16.1      0        +9.3 FF   --        0    4,789
release-1.1 sl-690     sign-off   0 (+16.3)  0        --         --       +5.9 FF   --        0    9,670
release-1.1 top-690    sign-off   0 (+5.4)   0        --         --       +9.3 FF   --        0    4,790
rel10-check            routed     --         --       --         --       --        --        --   --
ci-trial-13            landing    --         --       --         --       --        --        --   --
ci-trial-14            landing    --         --       --         --       --        --        --   --
ci-trial-15            landing    --         --       --         --       --        --        --   --
freeze-dev-2           routed     -2,965     -46,298  -2,991     -46,806  --        --        198  --
freeze-dev-3           routed     -2,270     -35,621  -2,296     -36,158  --        --        250  --
freeze-dev-4           routed     -651       -14,321  -677       -15,977  -42.0 FF  --        1    --
freeze-dev-5           routed     -412       -11,732  -438       -13,185  -4.6 FF   --        0    --
freeze-dev-6           routed     -10.1      -26.5    -36.1      -181     +9.4 FF   --        0    --
freeze-dev-7           routed     0 (+32.4)  0        0 (+6.4)   0        +9.4 FF   --        0    --
freeze-dev-8           routed     0 (+29.9)  0        0 (+10.0)  0        +9.4 FF   --        0    --
freeze-signoff-dev     sign-off   --         --       +10.2      0        +9.4 FF   --        0    4,848
mend-newrun top        global rt  -14.6      -27.0    -40.6      -775     +10.1 FF  2 edges   --   --
mesh-grid8 top         routed     -1.5       -1.5     -27.5      -78.4    +4.7 FF   0         0    --
mend-dev-1 mend735     routed     0 (+1.6)   0        -24.4      -176     +10.6 FF  --        0    --
mend-dev-2 mend735     routed     0 (+1.6)   0        -24.4      -176     +10.6 FF  --        0    --
mend-dev-2 mend709     routed     0 (+33.0)  0        0 (+7.0)   0        +9.3 FF   --        0    --
mend-dev-2 mend690     routed     0 (+8.8)   0        --         --       +6.8 FF   --        0    --
mend-dev-2 freeze709   routed     --         --       -598       -8,881   +6.6 FF   --        0    --
ci-trial-16            landing    --         --       --         --       --        --        --   --
ci-trial-17            landing    --         --       --         --       --        --        --   --
ci-trial-18            landing    --         --       --         --       --        --        --   --
ci-trial-19            landing    --         --       --         --       --        --        --   --
clean-rebuild-1        rebuild    --         --       --         --       --        --        --   --
comment-synth-1        synthesis  --         --       --         --       --        --        --   --
ci-trial-21            landing    --         --       --         --       --        --        --   --
mend-signoff-dev sl    sign-off   +35.7      0        --         --       +6.1 FF   --        0    9,661
mend-signoff-dev tp    sign-off   +9.4       0        --         --       +10.6 FF  --        0    4,798
mend-signoff-dev se    sign-off   --         --       +20.2      0        +6.1 FF   --        0    9,661
freeze-place-1         routed     --         --       -676       -9,761   +6.6 FF   --        0    --
freeze-place-2         routed     --         --       -462       -6,624   +6.6 FF   --        0    --
freeze-place-3         routed     --         --       0 (+7.1)   0        +6.6 FF   --        0    --
mend-dev-3 freeze709   routed     --         --       0 (+7.1)   0        +6.6 FF   --        0    --
mend-signoff-dev-2 sl  sign-off   +35.7      0        --         --       +6.1 FF   --        0    9,661
mend-signoff-dev-2 tp  sign-off   +9.4       0        --         --       +10.6 FF  --        0    4,798
mend-signoff-dev-2 s6  sign-off   +16.3      0        --         --       +5.9 FF   --        0    9,670
mend-signoff-dev-2 te  sign-off   --         --       +7.4       0        +6.7 FF   --        0    4,804
mend-signoff-dev-2 t6  sign-off   +9.1       0        --         --       +6.8 FF   --        0    4,806
mend-signoff-dev-2 tf  sign-off   --         --       +7.5       0        +6.6 FF   --        0    4,863
signoff-inputs-1       check      --         --       --         --       --        --        --   --
clean-signoff-1 sl     sign-off   +35.7      0        --         --       +6.1 FF   --        0    9,661
clean-signoff-1 se     sign-off   --         --       +20.2      0        +6.1 FF   --        0    9,661
clean-signoff-1 s6     sign-off   +16.3      0        --         --       +5.9 FF   --        0    9,670
clean-signoff-1 tp     sign-off   +9.4       0        --         --       +10.6 FF  --        0    4,798
clean-only-1           sign-off   --         --       --         --       --        --        --   --
ci-trial-22            landing    --         --       --         --       --        --        --   --
=====================  =========  =========  =======  =========  =======  ========  ========  ===  ========

Records:

- ``slice-synth.rst``: first synthesis and the tile column count
- ``slice-place.rst``: slice placement, runs 1 to 4
- ``top-place.rst``: top placement, runs 1 to 11
- ``top-rtl-channels.rst``: the RTL change after run 11 and run 12
- ``route.rst``: clock trees, routing and GDS of both levels
- ``signoff-1.rst``: the first whole sign-off run of each level
- ``ci-trial.rst``: the landing checks from a clean clone, up to ``ci-trial-22``
- ``signoff-3.rst``: both levels rebuilt and signed off whole in a clean clone
- ``eco-revision.rst``: the ECO round at 709 ps and its trials
- ``signoff-4.rst``: the ECO revision built and signed off whole in a clean clone
- ``signoff-5.rst``: the supply vias beside memory pins removed and the top's second ECO round, signed off whole in the clone of ``signoff-4``
- ``extraction.rst``: the flow's final parasitics made equal to sign-off's, and layout trials 6 and 7
- ``closure-checks.rst``: the ECO clock goal's failing run, the drop check fed at the bumps, and the memories' supply vias
- ``release-1.0.rst``: release 1.0, built and signed off whole from a clean clone, with its hand-off
- ``speed-grade.rst``: the speed grade at 690 ps, its path classes, trials and views
- ``dump-loop.rst``: why the top's placement moved in layout trial 6, and what a re-placement needs
- ``release-1.1.rst``: release 1.1, all three revisions built and signed off whole from a clean clone, with their hand-off and the comparison of the released revisions (run ``rel10-check``)
- ``freeze709.rst``: the forced freeze revision's patch, its rounds ``freeze-dev-1`` to ``-8`` on the ECO revision's top, and their checks
- ``engine-mend.rst``: the engine mend, the choice of a round on each routed top over a new run (``mend-newrun``), the mesh probe and its grid-stage trial (``mesh-probe``, ``mesh-grid8``), the rounds of ``mend-dev-1`` and ``mend-dev-2``, the forced freeze placement trials (``freeze-place-1`` to ``-3``) and ``mend-dev-3``, the base top's slack gap (``timing-gap``), the clean rebuild ``clean-rebuild-1``, the netlists after the comment corrections (``comment-synth-1``) and the sign-off runs ``mend-signoff-dev`` and ``mend-signoff-dev-2``
- ``clean-signoff.rst``: the check that ``make signoff`` makes every file a configuration reads (``signoff-inputs-1``), ``make signoff`` from a clean clone through the base revision's top (``clean-signoff-1``), and the size, equivalence and gate-level checks on that build's ECO and speed grade tops (``clean-only-1``)
