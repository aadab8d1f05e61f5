==============================================
function-6: the carrier revision's RTL
==============================================

The run was ``signoff run signoff/lanyard_rx.toml -j 6 --only
lock,design,bench,coverage,mutants`` on the RTL of f5e8cef (carrier search,
lag movement and timestamp correction) with the bench of be88d9d, whose
twelve runs include the 13-bin cases at +130 and -100 kHz, the one-bin case
at +8 kHz, the two alignments of the 20 ppm tag and the re-detection case.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  bench        17 of 17 items passed, 69 s
  PASS  coverage     3 of 3 items passed, 80 s
  PASS  mutants      2 of 2 items passed, 592 s
  lines 98.175 %, branches 96.346 % (1371 of 1423)
  mutants all 27 of 30 caught (1 proved equivalent), control 19 of 20 caught

The simulation took 19.7 s of the 40 s allowed. The draw is new, because
the RTL changed, and left four survivors:

========  =========  =====================================================
Survivor  Set        Mutation
========  =========  =====================================================
10        all        ``u_demod.u_search.freq_first`` never reset
24        all        ``gap_changed | old_change`` stuck at 1 in ``acc_lanes``
26        all        a constant bit inverted in the ``FINISH`` step of
                     ``carrier_track`` (``prev_steady``)
110       control    ``symbol_count != '0`` stuck at 1 in ``demod_unit``
                     (``phr_bits``)
========  =========  =====================================================

Each survivor gets a better test or an equivalence argument in
``doc/verification.rst``. The gate-level simulation was not run on this RTL,
because its first placement (runs/place-6) missed setup and the RTL is
changed again for timing.
