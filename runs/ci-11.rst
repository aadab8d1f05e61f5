=========================================================================
ci-11: the whole CI run from a fresh clone, ring spacing on TopMetal2
=========================================================================

This run timed the whole ``.ci/run`` of commit 3a6c701, which moves the
core ring's TopMetal2 lines 5 um apart (commit 7f49f66) and adds the
measurement of the space beside wide TopMetal2 lines, in a fresh clone with
``HOME`` set to an empty folder, from 17:15 UTC on 2026-12-26. The machine
also ran the placement (4 threads), clock tree and global route (12
threads) of runs/release-7 for the whole time. It ended with ``ci: 6
passed, 0 failed`` and exit status 0 after 703 s:

======  ===============  ========  ================================================
Lane    Step             Seconds   Result
======  ===============  ========  ================================================
checks  function         630       SIGNOFF PARTIAL, 4 passed (design, coverage,
                                   bench 17 of 17, mutants); lock not applicable
checks  model-test       70        154 passed
flow    place-gp         433       synthesis to global placement
flow    check-place-gp   30        macros and supplies checked, bad inputs
                                   rejected
flow    early            92        SIGNOFF PARTIAL, 3 passed (sdc, constrained,
                                   exceptions)
flow    targets          20        utilization 53.70% at the floorplan, 54.02%
                                   placed, chains 3,873 to 3,874 flops, 0 misses
======  ===============  ========  ================================================

The ring lies outside the core, so the utilization and the chains are those
of runs/ci-10.
