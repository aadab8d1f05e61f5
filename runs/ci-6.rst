===============================================================
ci-6: the whole CI run from a fresh clone, with an empty HOME
===============================================================

runs/ci-5 timed the flow lane alone (808 s). This run timed the whole
``.ci/run`` of commit 5c2c629 in a fresh clone with ``HOME`` set to an empty
folder and an environment holding only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``
and ``PYTHON_EXE``. It started at 18:18 UTC on 2026-12-23, while the release
run of runs/release-2 was in its global route, which runs on one thread for
most of its time and on 12 threads for its pin access.

``.ci/run`` installed its Python packages and ran ``make ci``, which ended
with ``ci: 5 passed, 0 failed`` and exit status 0 after 917 s (15 min 17 s),
within the 20-minute aim. The steps of the two lanes took:

======  ==========  ========  ================================================
Lane    Step        Seconds   Result
======  ==========  ========  ================================================
checks  function    797       SIGNOFF PARTIAL, 4 passed; lock not applicable
checks  model-test  116       passed
flow    place-gp    619       synthesis to global placement
flow    early       88        SIGNOFF PARTIAL, 3 passed
flow    targets     28        utilization 51.57%, chains 3,636 to 3,637 flops
======  ==========  ========  ================================================

The checks lane set the run's length (913 s against the flow lane's
735 s). The lock check is not applicable in a clone without the locked
folder beside it, as in every CI run; the locked files themselves are
committed. The bad floorplan case of the target check failed as expected.
