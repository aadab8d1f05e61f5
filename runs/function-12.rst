============================================================
function-12: bench, coverage and mutants of release 1.3
============================================================

The run was ``signoff run signoff/lanyard_rx.toml -j 3 --only
design,bench,coverage,mutants`` in a fresh clone of commit 424b5cb, from
07:14 to 07:35 UTC on 2026-12-25, beside the layout run of runs/release-4.
The commit holds release 1.3's RTL (commits 7ae6eb9, 70fee66 and b670f94),
the regenerated cases and the bench with the tests of the two defects of
release 1.2. The lock check ran on its own in the working tree of the same
commit and passed 3 of 3 items.

::

  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        17 of 17 items passed, 183 s
  PASS  coverage     3 of 3 items passed, 185 s
  PASS  mutants      2 of 2 items passed, 891 s
  all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
  control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

The defects' tests
------------------

Each test was run on release 1.2's RTL (c0bb820) with this bench and these
cases, and failed there. The same bench passed on the new RTL.

===========  ===========  ==========================================================
Run          Case         Release 1.2's RTL
===========  ===========  ==========================================================
sync_mid     silent_gap   blink 1 never reported, one frame dropped, ``EVENTS`` 6
                          against 5
sync_mid     silent_low   one frame dropped
carrier      track_paths  ``CARRIER`` -375 in the payload against 0, first-path
                          amplitude 2,193 and peak 3,903 against 3,099 and 5,505
===========  ===========  ==========================================================

silent_low also failed on a copy of the new RTL with the SFD's energy
condition removed by hand (one frame dropped), so the bench holds that
condition at the ports. silent_gap and track_paths pass there as well,
because the detection level of the peak's phase alone keeps near silence
from starting a search.

Survivors
---------

The draw left the survivors of runs/function-11 except mutant 111, which
was not drawn this time.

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
======  =======  ==============================================  =========================================

``make mutant-proof`` ran in the same clone (07:36 to 07:39 UTC) with the
verdicts of runs/function-11: mutant 4 PASS in both readings, mutant 111
PROVED, and the bad cases FAIL and UNPROVEN as expected. Two draws hit the
new logic, both in the tracking's second CORDIC run and both caught by
test=carrier: mutant 25 (bit 18 of the angle kept at ``RELOAD`` stuck at 1)
and control mutant 101 (the end of a CORDIC run inverted). No draw hit the
phase sums, the value at the previous lag or the symbol energy, whose hold
in the bench is the three cases above and the regenerated cases.

=================  ==============  ==============
Figure             function-11     function-12
=================  ==============  ==============
RTL                cd72b69         b670f94
Mutants, all       26 of 30        26 of 30
Mutants, control   19 of 20        20 of 20
Survivors          4, 6, 7, 31,    4, 6, 7, 31
                   111
Lines covered      98.490%         98.547%
Branches covered   96.929%         97.055%
RTL simulation     22.9 s          25.9 s
=================  ==============  ==============

Mutants 6, 7 and 31 are answered by reasoning only, and no test was
written for them in this run.
