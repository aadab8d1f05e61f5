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
