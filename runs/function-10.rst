===================================================
function-10: the resumed pair check for survivor 25
===================================================

The run was ``signoff run signoff/lanyard_rx.toml -j 4 --only
lock,design,bench,coverage,mutants`` on commit 93a0cf3 with the resumed pair
check added to the carrier run of the bench (``doc/verification.rst``,
section 4.5), the frozen RTL of 69bf26e unchanged. It ran beside the layout
run of runs/signoff-8.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  coverage     3 of 3 items passed, 115 s
  PASS  bench        17 of 17 items passed, 113 s
  PASS  mutants      2 of 2 items passed, 629 s
  all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
  control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)

The carrier run's log gives the new check's reading:

::

  resumed_pair: CARRIER 42 after blocks 2 and 3, model 42
  run carrier ends at 1509.5 us of simulated time

Before the run, a copy of the RTL in ``/tmp`` with line 188 of
``acc_lanes.sv`` changed by hand to the mutant's stuck-at-1, built with the
bench's own Verilator command, failed the carrier run with

::

  BENCH FAIL case resumed_pair: CARRIER 0 after blocks 2 and 3, expected 42 within 4 (core cycle 33580)

The following table compares the draw with the last one on the frozen RTL.

=================  ==============  ==============
Figure             function-9      function-10
=================  ==============  ==============
Bench              1cd3196         93a0cf3 and
                                   resumed pair
Mutants, all       28 of 30        29 of 30
Mutants, control   19 of 20        19 of 20
Survivors          4, 25, 111      4, 111
Lines covered      98.265%         98.443%
Branches covered   96.471%         96.738%
Carrier run        1,217.4 us      1,509.5 us
=================  ==============  ==============

Mutant 25 is caught by the carrier run. Survivors 4 and 111 stand, each
shown equivalent by the argument of section 4.7, with no proof kept in the
repository. The check adds 292 us of simulated time to the carrier run, and
1.42 to 1.43 s of processor time became 1.72 to 1.82 s when the two bench
binaries ran back to back. Sign-off read 14.4 s of simulation in all on this
machine, against 41 s for function-9 on a machine loaded by a layout run, so
the two totals are not compared.
