=================================================
function-5: accumulator check in test mode
=================================================

The run was ``signoff run signoff/lanyard_rx.toml --only
design,bench,coverage,mutants -j 2`` on the frozen RTL of 8f4780e with the
bench of the commit that adds this record. The registers run now repeats
its accumulator 0 check with ``test_mode`` high and ``scan_en`` low, so that
the 150 sample words pass the delay chains of ``sample_delay``. The bench
keeps its twelve runs, the most that the design check allows.

::

  PASS  design       14 of 14 items passed, 4 s
  PASS  bench        17 of 17 items passed, 252 s
  PASS  coverage     3 of 3 items passed, 257 s
  PASS  mutants      2 of 2 items passed, 1265 s
  lines 98.701 % (2736 of 2772), branches 96.805 % (1030 of 1064)
  mutants all 28 of 30 caught, control 18 of 20 caught

The following table compares the draw with that of runs/function-4.

=================  ============  ============
Figure             function-4    function-5
=================  ============  ============
Mutants, all       27 of 30      28 of 30
Mutants, control   18 of 20      18 of 20
Survivors          16, 21, 29,   21, 29,
                   100, 107      100, 107
Simulation time    8.2 s         15.8 s
=================  ============  ============

Survivor 16, a stuck bit in the delay chain of sample bit 14, is caught by
the new check. The simulation time was measured on a machine loaded by
routing and sign-off runs, against 40 s allowed. The other survivors keep
the reasons of ``doc/verification.rst`` (section 4.7).
