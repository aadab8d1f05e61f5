============================================================
function-13: bench, coverage and mutants of release 1.3's RTL
============================================================

The run was ``signoff run signoff/lanyard_rx.toml -j 3 --only
design,bench,coverage,mutants`` in a fresh clone of commit 2824949, from
07:45 to 08:08 UTC on 2026-12-25, beside the layout run of runs/release-4
and the CI run of runs/ci-9. It repeats runs/function-12 on the RTL of the
release, whose last commit moved the detection multiplier's multiplicand
and the symbol energy's word sum into registers. ``make mutant-proof`` ran
after it in the same clone.

::

  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        17 of 17 items passed, 183 s
  PASS  coverage     3 of 3 items passed, 172 s
  PASS  mutants      2 of 2 items passed, 888 s
  all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
  control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

The draw was that of runs/function-12, with the same verdicts: survivors 4,
6, 7 and 31, and mutants 25 and 101 in the tracking's second CORDIC run
caught by test=carrier. ``make mutant-proof`` gave mutant 4 PASS in both
readings and mutant 111 PROVED, and its bad cases FAIL and UNPROVEN as
expected. Mutants 6, 7 and 31 are answered by reasoning only, as in
runs/function-12, and no test was written for them.

=================  ==============  ==============
Figure             function-12     function-13
=================  ==============  ==============
RTL                b670f94         2824949
Mutants, all       26 of 30        26 of 30
Mutants, control   20 of 20        20 of 20
Lines covered      98.547%         98.554%
Branches covered   97.055%         97.004%
RTL simulation     25.9 s          26.4 s
=================  ==============  ==============
