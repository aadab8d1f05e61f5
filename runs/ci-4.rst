=====================================================
ci-4: the gated flow in a fresh clone, over its aim
=====================================================

The run was ``.ci/run`` with an empty ``HOME`` in a fresh clone of commit
3d3ff76, on a machine with no other run. It passed in 1,674 s (27.9
minutes), over the aim of 20 minutes:

::

  function passed 782
  model-test passed 120
  place passed 1551
  early passed 95
  targets passed 23
  ci: 5 passed, 0 failed

The flow lane bounds it. Its placement step took 1,551 s, against about
700 s in runs/ci-3. Synthesis with the gated-enable list took 8.7 minutes
in runs/backend-6 against 4.9 minutes without it, and 199 s of that is one
Yosys ``select`` of the 4,066 gated flops by name, which matches every
pattern against every cell. The targets check read 52.93% utilization and
chains of 3,636 and 3,637 flops. The rest of the difference was not
measured, and CI is not within its aim until it is.
