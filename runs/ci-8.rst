=================================================================
ci-8: the whole CI run from a fresh clone of release 1.2's tests
=================================================================

This run timed the whole ``.ci/run`` of commit 3f511f9, which holds the
repaired RTL of release 1.2, its bench tests and the new placement-check
step, in a fresh clone with ``HOME`` set to an empty folder. It started at
01:13 UTC on 2026-12-25 under ``nice -n 19``, beside the release run of
runs/release-3 in its first ECO round at 12 threads, so its times are
longer than on an idle machine.

``.ci/run`` installed its Python packages and ran ``make ci``, which ended
with ``ci: 6 passed, 0 failed`` and exit status 0 after 1,123 s (18 min
43 s), within the 20-minute aim. The steps of the two lanes took:

======  ===============  ========  ================================================
Lane    Step             Seconds   Result
======  ===============  ========  ================================================
checks  function         1,050     SIGNOFF PARTIAL, 4 passed; lock not applicable
checks  model-test       69        passed, 143 tests
flow    place-gp         764       synthesis to global placement
flow    check-place-gp   27        macros and supplies checked; the four bad
                                   inputs (supply, macro, absent database,
                                   unknown section) rejected
flow    early            101       SIGNOFF PARTIAL, 3 passed
flow    targets          18        utilization 52.69%, chains 3,743 to 3,744
                                   flops, 0 misses
======  ===============  ========  ================================================

The checks lane set the run's length. The new ``check-place-gp`` step ran
the macro and supply sections of the placement checks on the globally
placed database and then required each damaged copy to fail them, and each
did. The bad floorplan case of the target check failed as expected. The
chains hold 14,974 flops, 429 more than release 1.1's 14,545, for the
registers that the repairs added.
