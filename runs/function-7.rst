============================================
function-7: the second RTL freeze
============================================

The run was ``signoff run signoff/lanyard_rx.toml -j 6 --only
lock,design,bench,coverage,mutants`` on the frozen RTL of 69bf26e with the
bench of aaba514, which reads ``CARRIER`` after the carrier tracking and
after the carrier measurement (section 4.5 of ``doc/verification.rst``).

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  bench        17 of 17 items passed, 142 s
  PASS  coverage     3 of 3 items passed, 150 s
  FAIL  mutants      1 of 2 items passed, 809 s
  lines 98.265 % (3851 of 3919), branches 96.471 % (1449 of 1502)
  all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)

The bench figures are a sustained rate of one sample word per cycle, report
latencies of 430 to 2,554 cycles, no blink lost and 33.3 s of simulation of
the 40 s allowed. The full mutant set misses its bar by one mutant, and the
miss stands in ``signoff/pending``. The following table compares the draws
of the carrier revision.

=================  =============  =============
Figure             function-6     function-7
=================  =============  =============
RTL                f5e8cef        69bf26e
Mutants, all       27 of 30       25 of 30
Mutants, control   19 of 20       19 of 20
Survivors          10, 24, 26,    4, 13, 17, 24,
                   110            25, 111
=================  =============  =============

The draw moved with each timing change of the RTL. Survivor 26 of
function-6, which left ``CARRIER`` unchanged by the tracking, is caught by
the bench's tracked ``CARRIER`` read. The survivors of this draw and the
argument for each are in ``doc/verification.rst`` (section 4.7). No case
shows 4, 13, 17, 24 or 25 at the ports, and 111 is equivalent by argument.

function-8
----------

The same run on the same RTL with the bench of 0550923, which adds the case
one_bin_weak (one_bin at 0.8 of the channel gain) to the carrier run, caught
26 of 30 mutants (86.667%, at least 85) and 19 of 20 in control logic. The
weaker blink's coarse sum takes one normalization shift fewer, so the
mutated division starts on another cycle and ``CARRIER`` is never written,
which the read after the measurement shows. The survivors are 4, 13, 24 and
25 (all) and 111 (control). Coverage was unchanged (98.265% and 96.471%),
the bench passed all twelve runs, and the simulation took 36.7 s of the
40 s allowed. The mutant row of ``signoff/pending`` is removed.
