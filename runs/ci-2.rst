==========================================
ci-2: CI on the second freeze
==========================================

The run was ``bash .ci/run`` in a fresh clone of 0f94130 with an empty build
folder and an empty HOME, on a machine that was also running the three ECO
rounds of a layout (eight threads) and bench runs (four jobs). The two lanes
ran side by side as ``make ci`` starts them.

::

  function passed 915
  model-test passed 137
  place passed 2082
  early passed 153
  targets passed 34
  ci: 5 passed, 0 failed
  real 37m54.873s

The placement with eight threads gave the same figures as run p11 of
runs/place-7 with four (-0.221 ns, TNS -0.305 ns), and the target check
passed. The function step passed as a partial sign-off run, since its one
failing item, the full mutant set, is on the pending list. The time is not
a measure of the split, because the machine ran about 26 threads on its 15
cores for most of the run. On the first freeze the same split took
21 minutes in a fresh clone of an otherwise idle machine.
