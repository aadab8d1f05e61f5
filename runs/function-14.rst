=================================================================
function-14: bench, coverage and mutants of the two-lag rule
=================================================================

The run was ``make function SIGNOFF_JOBS=6`` (``signoff run
signoff/lanyard_rx.toml -j 6 --only lock,design,bench,coverage,mutants``)
in the working checkout at commit cedfec2, from 14:28 to 14:37 UTC on
2026-12-25, beside the first stages of the layout run of runs/release-5.
The RTL differs from release 1.3's by the rule for a detection two lags
from the SFD search (specification 4.4), and the bench by the case
noise_lag in test=sync_mid.

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        17 of 17 items passed, 92 s
  PASS  coverage     3 of 3 items passed, 94 s
  PASS  mutants      2 of 2 items passed, 517 s
  all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
  control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

The draw gave the survivors of runs/function-13, 4, 6, 7 and 31, with
survivor 6 now on line 815 of ``rtl/demod_unit.sv``. They are answered as
in runs/function-13; ``make mutant-proof`` was not run again.

Before this run, noise_lag was run on the RTL of release 1.3 (3bb733d) with
this bench, by ``signoff run signoff/lanyard_rx.toml -j 4 --only bench``:
sync_mid failed on that case alone (``BENCH FAIL case noise_lag: blink 0
never reported``, ``BLINKS`` 0x00000000), and the other eleven runs passed.

=================  ==============  ==============
Figure             function-13     function-14
=================  ==============  ==============
RTL                2824949         cedfec2
Mutants, all       26 of 30        26 of 30
Mutants, control   20 of 20        20 of 20
Lines covered      98.554%         98.557%
Branches covered   97.004%         97.011%
RTL simulation     26.4 s          24.7 s
=================  ==============  ==============
