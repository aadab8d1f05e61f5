===========================================================
function-11: bench, coverage and mutants of release 1.2
===========================================================

The run was ``signoff run signoff/lanyard_rx.toml -j 3 --only
lock,design,bench,coverage,mutants`` on the working tree of commit cf92f1b:
release 1.2's repaired RTL (commits bbcb58e to cd72b69), the regenerated
cases and the bench with the tests of the repaired defects. It ran beside
the release run of runs/release-3.

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  bench        17 of 17 items passed, 226 s
  PASS  coverage     3 of 3 items passed, 229 s
  PASS  mutants      2 of 2 items passed, 1,119 s
  all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
  control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)

The repairs changed expressions in ``demod_search``, ``demod_unit``,
``demod_measure`` and ``carrier_track``, so the draw changed from
function-10's. An earlier run on the same RTL, before the case
``strong_peak`` was added, caught 25 of 30 and failed the bar of 26. Its
extra survivor, mutant 18 (bit 10 of ``detect_peak_q`` inverted after a
soft reset in ``corr_control``), adds about 1,024 to every peak that the
demodulator compares, so a much stronger peak at another lag no longer
restarted a settled search, which no case tested. ``strong_peak`` sends a
weak blink (0.3 of full gain) whose search settles, then a full-gain blink
at another lag with a peak 3.2 times stronger, which must restart it. A
bench built with the mutant by hand failed ``sync_mid`` (one frame dropped,
``EVENTS`` 6 against 8), and this run caught mutant 18.

The survivors are given in the following table.

======  =======  ==============================================  =========================================
Mutant  Draw     Change                                          Status
======  =======  ==============================================  =========================================
4       all      ``burst_valid`` never reset (``demod_burst``)   proved equivalent by ``make mutant-proof``
                                                                 on this RTL (PASS in both readings)
6       all      ``strength_q[15]`` stuck at 0 in the peak       not proved; by the word widths a peak
                 comparison (``demod_unit``)                     magnitude is at most 24,384, so bit 15 is
                                                                 never set
7       all      bit 8 of one preceding value stuck at 1         not proved; it moves the preamble sum by
                 (``demod_search``)                              about 128 a symbol against preamble values
                                                                 of 0.85 to 13 million in the model
31      all      bit 1 of the reference shift constant           not proved; it acts only on a data
                 inverted (``demod_reduce``)                     reference of 16 to 63, which six model
                                                                 cases never went below 688 to reach
111     control  ``phr_bits`` also shifted at PHR symbol 0       proved equivalent by ``make mutant-proof``
                 (``demod_unit``)                                on this RTL (PROVED)
======  =======  ==============================================  =========================================

``make mutant-proof`` ran on the repaired RTL (01:12 to 01:16 UTC on 2026-12-25)
and gave the same verdicts as runs/mutants-proof-1: mutant 4 PASS in both
readings, mutant 111 PROVED, and the bad cases FAIL and UNPROVEN as
expected.

=================  ==============  ==============
Figure             function-10     function-11
=================  ==============  ==============
RTL                69bf26e         cd72b69
Mutants, all       29 of 30        26 of 30
Mutants, control   19 of 20        19 of 20
Survivors          4, 111          4, 6, 7, 31, 111
Lines covered      98.443%         98.490%
Branches covered   96.738%         96.929%
RTL simulation     n/a             22.9 s
=================  ==============  ==============

Mutants 6, 7 and 31 are answered by reasoning only, and no test was
written for them in this run.
