make signoff from a clean clone
===============================

Inputs of the configurations
----------------------------

Run ``signoff-inputs-1`` ran ``make check-signoff-inputs`` and ``make
check-fail-signoff-inputs`` at commit 691d464, also with an empty
environment and home folder. The check read 256 paths of the seven
configurations, their limits and their design descriptions, and found each
made by an earlier step of ``make signoff`` or in the checkout. The forced
freeze revision's design description is made by the build, so the files
that it names were not read. With ``engine-synth`` taken out of the top's
layout steps the check failed, as it should, on the base, ECO and speed
grade tops:

.. code-block:: text

   FAIL signoff/xeng_top.toml: build/engine/xeng_top/synth.v (no earlier step makes it)
   FAIL signoff/xeng_top-eco.toml: build/engine/xeng_top/synth.v (no earlier step makes it)
   FAIL signoff/xeng_top-eco690.toml: build/engine/xeng_top/synth.v (no earlier step makes it)

The run
-------

Run ``clean-signoff-1`` ran ``make signoff THREADS=8 SIGNOFF_ARGS="-j 6"``
in a clean clone of commit 691d464, with an empty ``build/`` and an empty
home folder. By the dates of their files, the slice's layout steps took 22
minutes and the top's 2 h 31 min, beside the slice's three sign-off runs
(49, 54 and 54 minutes). The top's layout steps made the mended top's
synthesis (``build/engine/xeng_top/synth.v``) before the mend rounds. The six released DEFs (``final``, ``eco709`` and
``eco690`` of both levels) came out with release 1.1's SHA-256
(runs/release-1.1.rst).

=================  ==============================================================================
configuration      verdict
=================  ==============================================================================
xeng_slice         ``SIGNOFF PASS xeng_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``
xeng_slice-eco     ``SIGNOFF PASS xeng_slice-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults``
xeng_slice-eco690  ``SIGNOFF PASS xeng_slice-eco690: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults``
xeng_top           ``SIGNOFF OPEN xeng_top (not signed off): 29 passed; open: ir; not applicable: lock, antenna, rebuilt, faults``
=================  ==============================================================================

``lock`` is N/A in a clean clone, which has no locked files beside it to
compare with. The base top's run took 139 minutes beside the landing
trial ``ci-trial-22``. Its ``size``, ``equiv`` and ``gatesim`` checks read
the mended top's synthesis and passed; ``ir`` read 3.50% on VDD at
``u_slice1`` and 4.02% on VSS at ``u_slice3``, as in run
``mend-signoff-dev-2``, and is open under its ``tool:`` row of
signoff/pending. Setup at 735 ps reads +9.4 ps and hold at FF +10.6 ps.

The run was stopped right after the base top's verdict, as the ECO
revision's top run began, since the remaining three top runs and the own
checks would not have ended in the time left for it. So the ECO, speed grade and forced freeze tops were not signed off whole
in this run, and the own checks of ``make signoff`` did not run in it.

The ECO revision's and the speed grade's tops
---------------------------------------------

Run ``clean-only-1`` ran the sign-off command on the ECO revision's and
the speed grade's mended tops of that build with ``--only
size,equiv,gatesim -j 4``, each with its own output folder, beside the
base top's run:

.. code-block:: text

   PASS  size         2 of 2 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 127 s
   PASS  gatesim      22 of 22 items passed, 753 s
   SIGNOFF PARTIAL xeng_top-eco (not signed off): 3 passed; not run: ...

   PASS  size         2 of 2 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 153 s
   PASS  gatesim      22 of 22 items passed, 861 s
   SIGNOFF PARTIAL xeng_top-eco690 (not signed off): 3 passed; not run: ...
