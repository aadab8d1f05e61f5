=============================================
function-9: checks for the last mutant survivors
=============================================

The run was ``signoff run signoff/lanyard_rx.toml -j 3 --only
lock,design,bench,coverage,mutants`` on commit 1cd3196: the frozen RTL of
69bf26e with a bench that adds an exact check of accumulator 1 across a bin
switch to the registers run and the case one_bin_round to the carrier run
(``doc/verification.rst``, sections 2.2 and 4.5). It ran beside the layout
run of runs/backend-5.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  coverage     3 of 3 items passed, 286 s
  PASS  bench        17 of 17 items passed, 295 s
        note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
  PASS  mutants      2 of 2 items passed, 1225 s
  all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
  control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)

The following table compares the three draws on the frozen RTL.

=================  ==============  ==============  ==============
Figure             function-7      function-8      function-9
=================  ==============  ==============  ==============
Bench              aaba514         0550923         1cd3196
Mutants, all       25 of 30        26 of 30        28 of 30
Mutants, control   19 of 20        19 of 20        19 of 20
Survivors          4, 13, 17, 24,  4, 13, 24, 25,  4, 25, 111
                   25, 111         111
Simulation         33.3 s          not read        41 s
=================  ==============  ==============  ==============

Survivors 13 and 24 are caught as the copies of the RTL with the mutation
made by hand predicted. Survivors 4 and 111 are shown equivalent by
argument, and 25 has no case, because the release of the search would have
to fall into a gap of one cycle that the specification does not fix
(section 4.7). Coverage is unchanged at 98.265% of lines and 96.471% of
branches. The bench's simulation time is 1 s over the aim of 40 s, which
slows the gate-level simulation and mutant checks of a full sign-off run.
