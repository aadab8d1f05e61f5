======================================
function-4: function checks at 8f4780e
======================================

The run was the function step of ``.ci/run`` in a fresh clone of commit
8f4780e, with an empty build folder and an empty ``HOME``. It repeats
function-3 on the RTL with the shift-mode delay on the sample inputs
(``rtl/sample_delay.sv``) and the bench whose workload takes
``+smp_period_ns`` for the power run.

::

  PASS  design       14 of 14 items passed, 3 s
  PASS  coverage     3 of 3 items passed, 74 s
  PASS  bench        17 of 17 items passed, 76 s
  PASS  mutants      2 of 2 items passed, 475 s
  figures: lines_percent=98.70 branches_percent=96.80
           mutants_percent=90.0 control_mutants_percent=90.0
           bench_sample_words_per_cycle=1 bench_max_report_latency_cycles=2547
           bench_blinks_lost=0

The new RTL changes the draw. Its survivors are analysed in
``doc/verification.rst`` (section 4.7). One of them is new and open: a stuck
bit in the delay chain, which only a run that captures a whole blink in
``test_mode`` would show. The workload with ``smp_clk`` at 10.016 ns passed
in a development run (reports read by core cycle 46,414), which the power
check of runs/signoff-1 repeats on the final netlist.
