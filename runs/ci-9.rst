=================================================================
ci-9: the whole CI run from a fresh clone of release 1.3's tests
=================================================================

This run timed the whole ``.ci/run`` of commit 2824949, which holds release
1.3's RTL, the bench tests of its two repairs and the regenerated cases, in
a fresh clone with ``HOME`` set to an empty folder. It started at 07:45 UTC
on 2026-12-25 under ``nice -n 19``, beside the synthesis and placement of
runs/release-4 at 4 threads and the function run of runs/function-13 at 3
jobs.

``.ci/run`` installed its Python packages and ran ``make ci``, which ended
with ``ci: 6 passed, 0 failed`` and exit status 0 after 587 s (9 min 47 s),
within the 20-minute aim. The steps of the two lanes took:

======  ===============  ========  ================================================
Lane    Step             Seconds   Result
======  ===============  ========  ================================================
checks  function         529       SIGNOFF PARTIAL, 4 passed; lock not applicable
checks  model-test       56        passed, 151 tests
flow    place-gp         356       synthesis to global placement
flow    check-place-gp   23        macros and supplies checked; the four bad
                                   inputs (supply, macro, absent database,
                                   unknown section) rejected
flow    early            72        SIGNOFF PARTIAL, 3 passed
flow    targets          12        utilization 53.99%, chains of 3,873 flops,
                                   0 misses
======  ===============  ========  ================================================

The checks lane set the run's length. Its mutant step took 528 s at 6 jobs.
The chains hold 15,492 flops, 518 more than in runs/ci-8, for the registers
of the phase sums, the value at the previous lag, the second CORDIC run and
the symbol energy. The bad floorplan case of the target check failed as
expected.
