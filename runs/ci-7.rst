=================================================================
ci-7: the whole CI run from a fresh clone of the release commit
=================================================================

This run timed the whole ``.ci/run`` of commit 6e87a90, the commit of the
release run of runs/release-2, in a fresh clone with ``HOME`` set to an
empty folder and an environment holding only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE``. It started at 03:34 UTC on 2026-12-24,
two minutes after that release run, while the release run was in its
synthesis and placement at 4 threads.

``.ci/run`` installed its Python packages and ran ``make ci``, which ended
with ``ci: 5 passed, 0 failed`` and exit status 0 after 608 s (10 min 8 s),
within the 20-minute aim. The steps of the two lanes took:

======  ==========  ========  ================================================
Lane    Step        Seconds   Result
======  ==========  ========  ================================================
checks  function    555       SIGNOFF PARTIAL, 4 passed; lock not applicable
checks  model-test  51        passed, 123 tests
flow    place-gp    301       synthesis to global placement
flow    early       70        SIGNOFF PARTIAL, 3 passed
flow    targets     15        utilization 51.57%, chains 3,636 to 3,637 flops
======  ==========  ========  ================================================

The checks lane set the run's length (606 s against the flow lane's 386 s);
its mutant check took 553 s of it. The lock check is not applicable in a
clone without the locked folder beside it, as in every CI run; the locked
files themselves are committed. The bad floorplan case of the target check
failed as expected. The same steps took 917 s in runs/ci-6 beside a global
route; this machine was otherwise idle apart from the release run's
four-thread stages.
