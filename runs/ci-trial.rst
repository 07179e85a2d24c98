Landing checks from a clean clone
=================================

Run ``ci-trial`` ran ``.ci/run`` in a clean clone at commit 793e4b9 with an
empty home folder, as the landing does. It took 29 minutes and ended with
``19 passed, 1 failed``.

=============================  =========  ============================================
step                           time       result
=============================  =========  ============================================
synthesis                      24 s       passed
slice to GDS and views         191 s      passed
top to GDS                     334 s      passed
stage slack, routing           0 s        passed, no negative slack or router violation
early sign-off, slice / top    89 / 58 s  passed
equivalence, routed netlists   660 s      failed: undecided on the routed slice
function checks, top           --         passed (coverage 100% / 99.0%, mutants 93% / 95%)
function checks, slice         309 s      passed (coverage 100% / 99.3%, mutants 90% / 95%)
=============================  =========  ============================================

The equivalence proof of the routed slice netlist ended undecided. The
checker found no relation between the registers and left the clock tree's
copies of the clock gates without partners. The placed netlists had proved
equal to the RTL, so the landing checks prove those now, and the routed
netlists' proof stands open in signoff/pending. The sign-off command's own
equiv and rtl checks passed on the routed slice in ``signoff-1``.

Three mutants survive at the top. Two change behaviour only after a one-
cycle reset or a one-cycle freeze, which the ports cannot place within the
specified minimum lengths, and the third reloads a register in cycles
where nothing reads it (see the test plan).

A second trial at commit d58a92d, after the landing checks were moved to
the placed netlists' proof, passed 20 of 20 in about 30 minutes. At commit
06cc280 (the collector's armed check and the top's crossing entries) the
function checks were run again alone and passed at both levels: mutants
at the top 28 of 30 and 19 of 20 drawn in control logic, with the same
three survivors, and at the slice four survivors (input bank memory enable,
accumulator memory select, snapshot busy count, accumulator command
enable) within the bars. The slice's survivors have no better test yet.

Trial 3
-------

Run ``ci-trial-3`` ran ``.ci/run`` with an empty HOME in a clean clone at
commit b5cd556 and passed 20 of 20 in 19 minutes. The equivalence step now
proves the routed netlists (``final_proof.v``), in which the proof's
netlist writer takes the tree's 31 copies of the snapshot clock gate back
onto their gate::

    gate copies: 31 taken back onto their gates
    Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 14
    gate copies: 0 taken back onto their gates
    Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 6

``check-fail-gate-copies`` moved one copy's enable onto the test enable's
net and the writer refused it.

Run ``ci-trial-4`` at commit 4ed7ecf added the static drop check and passed
21 of 21 in 19 minutes::

    PASS xeng_slice static drop on VSS: 0.25% (at most 0.5%)
    PASS xeng_top static drop on VDD: 1.22% (at most 2.0%)
    PASS xeng_top static drop on VSS: 1.69% (at most 2.0%)

Run ``ci-trial-5`` at commit 967d1e4, after the GDS rules became one make
macro a level, passed 21 of 21 again in 17 minutes.

Run ``ci-trial-6`` at commit 5c43ecc, with the finish stage's removal of
the supply vias beside memory pins and its check, passed 21 of 21 in 18
minutes; the check read 0 such vias in both levels' final layouts, and 204
in the slice's routed layout before the finish stage, where it failed as it
should. Run ``ci-trial-7`` at commit fddd039 passed 21 of 21 in 18 minutes.

The last stop's landing run, at commit 70b508b, failed on ``function-slice``
when the disk filled up (``OSError: [Errno 28] No space left on device``);
old build folders of earlier runs were removed from ``/var/cache``.

Run ``ci-trial-9`` at commit 55bdb46 passed 21 of 21 in 65 minutes, run at a
lower priority beside run ``release-1.0``. ``make checks`` now sums the ECO
rounds of each level, so the landing checks build both revisions with the
sign-off parasitics that the rounds read, which took the layout checks from
7 s to 43 minutes. The new checks on their bad inputs (ECO rounds over the
share and the move, a memory with its VDD vias cut, a moved bump pad, a
shifted model arc and an obstructed notch in the top's LEF) all failed as
they should.

Run ``ci-trial-10`` at the tree of commit 38f4e72, which takes the ECO
rounds and their sums out of ``make checks``, passed 21 of 21 in 21 minutes
at a lower priority beside the speed grade's trials. Its base layouts have
release-1.0's SHA-256 (runs/speed-grade.rst). Run ``ci-trial-11`` at commit
da4fe07 passed 21 of 21 in 21 minutes (1,262 s), beside run
``grade-signoff-dev``. The layout checks took 13 s, where ``ci-trial-9``
spent 43 minutes on them. The stages that take the time::

   layout-slice 238 s, layout-top 425 s, early-slice 86 s, early-top 50 s,
   flat-timing 45 s, synthesis 32 s, equivalence 21 s, scan-shift 18 s

The top's testbench, coverage and mutants ran beside the flow, and the
slice's followed it (287 s).

Run ``ci-trial-12`` at commit 4ac9854, after the rounds' area price setting
was renamed, passed 21 of 21 in 18 minutes (1,108 s) with the machine to
itself.

Run ``ci-trial-13`` at commit b2244f7, the release 1.1 record, passed 21 of
21 in 23 minutes (1,402 s) with the machine to itself. Its stage times were
not broken down.

Run ``ci-trial-14`` at commit d116616, with the forced freeze revision's
landing checks, passed 27 of 27 in 26 minutes (1,536 s). The new steps
took 0 s (patched copy), 2 s (four-state reset check), 41 s (latency
assertions), 15 s and 16 s (their two bad inputs), and the patched
testbench's sign-off bench ran after the top's function checks, beside the
flow. For its first 13 minutes the machine also ran the end of the forced
freeze sign-off (DRC) and the hand-off of that revision. The commits after
it change ``make signoff``'s lanes, the README and the records only.

Run ``ci-trial-15`` at commit 5d312ca, after the rounds' shared steps moved
into procedures, passed 27 of 27 in 24 minutes (1,425 s) with the machine
to itself. A first start of it stopped when the disk filled up with the
build folders of earlier trials and runs, and was started again once they
were removed.


Run ``ci-trial-16`` at commit 8ba934e, with the engine mend, passed 30 of
30 in 30 minutes (1,807 s), while the machine also ran the base
revision's top sign-off and the mend rounds of the ECO revisions. The new
steps took 329 s (the base revision's mend round with its GDS, and the
synthesis of rtl/), 9 s (its equivalence with rtl/) and 1 s (its frozen
exceptions). The commits after it add the repair rounds at 709 and 690 ps,
which the landing checks do not build, number the patch rounds' taps, and
change the records.

Run ``ci-trial-17`` at commit d6b983e, with the repair rounds and the
records, passed 30 of 30 in 28 minutes (1,699 s), while the machine also
ran the end of the base revision's top sign-off. The commits after it
change the records, the pending list, the README and the list of layouts
that ``make signoff`` keeps during its check steps only.

Run ``ci-trial-18`` at commit 5780f5c passed 30 of 30 in 29 minutes (1,713
s). The one commit after it changes a comment of ``flow/engine.mk``.

Run ``ci-trial-19`` at commit 7de4805, with the forced freeze placement
rule, the rounds' shared closing steps in ``round.tcl``, the shared
marker-block module and the clock tree stage's wait for the slice's fast
view, passed 30 of 30 in 40 minutes (2,398 s), while the machine also ran
the forced freeze revision's whole sign-off. The top's flow to GDS took
722 s and its mend round 498 s, against 334 s and 329 s with the machine
to itself. The commits after it change the README, the records and the
pending list.

Run ``ci-trial-20`` at commit 9445084 was stopped while its function
checks ran, and has no result.

Run ``ci-trial-21`` at commit 723bf0f, with the corrected comments in
rtl/top/xeng_dedisp.sv and in the forced freeze patches, passed 30 of 30
in 37 minutes (2,199 s) with the machine to itself. The top's flow to GDS
took 555 s and its mend round 404 s. The commits after it change the
README and the records.

Run ``ci-trial-22`` at commit 691d464, with the new first step
``signoff-inputs`` (``make check-signoff-inputs``) and its bad input in
``make checks-fail``, passed 31 of 31 in 57 minutes (3,396 s), while the
machine also ran the base revision's top sign-off of run
``clean-signoff-1`` and, in its first minutes, the end of run
``clean-only-1``. The commits after it change the README, the records and
the message that ``check-signoff-inputs`` prints when make cannot read the
makefiles; ``make check-signoff-inputs`` and ``make
check-fail-signoff-inputs`` were run again after that change and passed.
