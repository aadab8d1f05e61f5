=====================================
ci-3: CI with the resumed pair check
=====================================

The run was ``.ci/run`` with an empty HOME in a fresh clone of 08e85b1 with an
empty build folder, on a machine that ran nothing else. The two lanes ran
side by side as ``make ci`` starts them.

::

  function passed 506
  model-test passed 51
  place passed 783
  early passed 60
  targets passed 11
  ci: 5 passed, 0 failed
  exit 0 after 855 s

The function step read SIGNOFF PARTIAL with every selected check passed,
the mutants among them (504 s), with the resumed pair check in the carrier
run. The placement gave -0.22 ns of setup and -0.31 ns of TNS at 54%, as
in runs/ci-2, and the target check read 53.80% utilization and chains of
3,599, 3,600, 3,600 and 3,600 flops with no miss. The 855 s (14.3 minutes)
are within the aim of 20 minutes. The flow lane bounds the run.
