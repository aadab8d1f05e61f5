======================================
function-3: function checks at e120cfd
======================================

The run was the function step of ``make ci`` in a fresh clone of commit
e120cfd, with an empty build folder and an empty ``HOME``. It repeats
function-2 on the RTL with the two demodulator port registers (the stream
with its search offset, and the detection with its lag comparison).

::

  PASS  bench        17 of 17 items passed, 71 s
  PASS  coverage     3 of 3 items passed, 77 s
  PASS  mutants      2 of 2 items passed, 515 s
  figures: lines_percent=98.70 branches_percent=96.80
           mutants_percent=90.0 control_mutants_percent=90.0
           bench_sample_words_per_cycle=1 bench_max_report_latency_cycles=2547
           bench_blinks_lost=0

The draw and its survivors are those of function-2: three of 30 and two of
20, analysed in ``doc/verification.rst`` (section 4.7). The bench figures
did not move, since the extra register cycles fall inside the SFD
decision's margin.
