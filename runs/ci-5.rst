===============================================================
ci-5: the CI flow lane at global placement, within its aim
===============================================================

runs/ci-4 passed ``.ci/run`` in 1,674 s, over the 20-minute aim, with a
flow lane of 1,551 s for synthesis and the whole placement and 118 s for
the early sign-off and target checks. Its function lane took 902 s.

Two changes followed.

* Synthesis (commit 88e298f) reads the 4,066 gated flops as a Yosys
  selection file in place of one name pattern a flop, which matched every
  pattern against every cell. In the fresh clone of runs/backend-7 it took
  4 min 38 s in place of 8 min 31 s, and its netlist equals that of
  runs/ci-4 line by line once the clone's folder name is taken out of the
  source attributes.
* The flow lane stops at global placement (``make place-gp``) and places
  without the placer's timing and routability passes. The lane's checks
  (``early`` and ``targets``) now read the globally placed database, where
  the spares are made and the chains stitched.

Each step was timed in fresh clones of 88e298f with the new ``Makefile``
and ``flow/flow.mk``, while the release run of runs/backend-7 routed with 8
threads beside them, so the times are those of a shared machine:

=====================================  ==========  =====================
Flow lane step                         Seconds     Note
=====================================  ==========  =====================
place-gp (synthesis to global place)   652         global placement 247
early                                  117         SIGNOFF PARTIAL, as in ci-4
targets                                38          utilization 51.57%
whole lane                             808
=====================================  ==========  =====================

The early run judged the same checks as in runs/ci-4 (3 passed; lock and
placement not applicable). The target check read 51.57% utilization of the
globally placed database without the timing pass's buffers (52.93% with
them in runs/ci-4) and chains of 3,636, 3,636, 3,636 and 3,637 flops, and
its bad floorplan failed as expected.

An earlier trial in the same clone kept the timing pass and dropped only
the routability pass: global placement took 8 min 17 s in place of 9 min
45 s, too little, and its placement step 1,282 s.

The function lane was not run again here, and ``.ci/run`` as a whole was
not timed with these changes in this record.
