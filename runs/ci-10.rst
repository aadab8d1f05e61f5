=========================================================================
ci-10: the whole CI run from a fresh clone, target check on the floorplan
=========================================================================

The landed CI run of release 1.4's record (commit 6bb3191) failed in its
``targets`` step after 539 s, with the other five steps passed::

  MISS utilization: 54.02% of the core, outside 50 to 54%
  check_targets: utilization 54.02%, chains 3873 3874 3873 3874, 1 misses

Diagnosis. The band of 50 to 54% holds the starting utilization, which the
specification measures at the floorplan, on the mapped netlist after the
flow removes the synthesis buffers, plus the macros. The script read the
figure off the globally placed database instead, to which timing-driven
placement adds buffers and larger cells. Without the placer's routability
pass (commit 9561fcc) that placement kept more of them: 54.02% in CI's
placement and 55.63% in runs/release-5's, whose floorplan holds 53.70%.

Fix (commit 63f78a3). ``scripts/check_targets.py`` takes the floorplan
database (``--floorplan``, ``2_floorplan.odb`` in ``make targets``) for
the band and reports the placed figure beside it. The bad floorplan case
now also lists its utilization miss (18.32%), and it failed as expected.

This run timed the whole ``.ci/run`` of commit 046ec3e in a fresh clone
with ``HOME`` set to an empty folder, from 21:12 UTC on 2026-12-25, beside
the final stages of runs/release-6 at up to 12 threads. It ended with
``ci: 6 passed, 0 failed`` and exit status 0 after 539 s:

======  ===============  ========  ================================================
Lane    Step             Seconds   Result
======  ===============  ========  ================================================
checks  function         482       SIGNOFF PARTIAL, 4 passed (design, coverage,
                                   bench 17 of 17, mutants); lock not applicable
checks  model-test       55        154 passed
flow    place-gp         275       synthesis to global placement
flow    check-place-gp   21        macros and supplies checked, bad inputs
                                   rejected
flow    early            63        SIGNOFF PARTIAL, 3 passed (sdc, constrained,
                                   exceptions)
flow    targets          14        utilization 53.70% at the floorplan, 54.02%
                                   placed, chains 3,873 to 3,874 flops, 0 misses
======  ===============  ========  ================================================

The same ``.ci/run`` on commit 0d3eccf, which adds only documents, run
records and generated tables to 046ec3e, in another fresh clone with an
empty ``HOME`` on an otherwise idle machine, also ended with ``ci: 6
passed, 0 failed`` and exit status 0, after 554 s.
