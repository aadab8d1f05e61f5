==================================================
function-2: bench with twelve runs, mutants passed
==================================================

The run was the function step of ``make ci`` (``signoff run
signoff/lanyard_rx.toml --only lock,design,bench,coverage,mutants``) in a
fresh clone of commit e0f1cee, started as ``.ci/run`` with an empty ``HOME``.

::

  PASS  bench        17 of 17 items passed, 42 s
  PASS  coverage     3 of 3 items passed, 47 s
  PASS  mutants      2 of 2 items passed, 460 s
  figures: lines_percent=98.7 branches_percent=96.8
           mutants_percent=90.0 control_mutants_percent=90.0
           bench_sample_words_per_cycle=1 bench_max_report_latency_cycles=2547
           bench_blinks_lost=0

Against function-1, the bench gained the errors and queue runs, an
accumulator read-back through ``MEM_DATA`` in the registers run, and a
register write shifted with ``spi_cs_n`` high in shift_mode. The table gives
the mutant counts before and after.

=========  ===========  ===========
Draw       function-1   function-2
=========  ===========  ===========
all        18 of 30     27 of 30
control    17 of 20     18 of 20
=========  ===========  ===========

Three mutants of the "all" draw and two of the control draw still survive.
Their analysis is in ``doc/verification.rst`` (section 4.7): a stuck bit of
the SFD search's multiplier that the cases tolerate, the SPI reset
synchronizer's shift-mode bypass, a report memory's read enable whose
write-through output is never sampled, a re-detection one or two lags away
during the SFD search that no case produces, and an extra shift of the PHR
register whose bit leaves before the check. The first and the fourth are
weaknesses of the cases, not equivalences.

The same run also rechecked the correlator change of this commit, which
centres the window pass on the lag at which the SFD was found.
