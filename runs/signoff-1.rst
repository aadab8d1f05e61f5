=============================================
signoff-1: full sign-off run on the first GDS
=============================================

The run was ``signoff run signoff/lanyard_rx.toml -j 12 --record`` on the
layout of runs/backend-1 (RTL, scripts and constraints of commit 8f4780e,
with the changes to the configuration, the pending list and the own checks
that the following commit carries), in both modes at the slow, typical and
fast corners, with every check. It started at 00:41 and «DURATION».

The following table gives the result of each check.

«TABLE»

Timing
------

Sign-off extracts the wires itself and times the slow corner at maximum
RC and the fast one at minimum RC. The misses were these:

::

  setup/func/slow    -0.861 ns  u_demod.u_burst.skip to symbol[10], 85 endpoints, TNS -16.7 ns
  hold/func/slow     -0.019 ns  u_pool.g_bank[5].u_bank.b_enable_q to B_MEN, 4 endpoints
  hold/func/typ      -0.061 ns  u_dec.u_ring.read_pointer[7] to A_ADDR[7], 6 endpoints
  hold/func/fast     -0.103 ns  u_dec.u_ring.read_pointer[7] to A_ADDR[7], 12 endpoints
  hold/shift/slow    -0.263 ns  u_rst_smp.sync to u_engine.code_negative[0]/SCD, 6 endpoints
  hold/shift/typ     -0.244 ns  same path, 11 endpoints
  hold/shift/fast    -0.229 ns  same path, 25 endpoints

Setup in ``shift``, recovery in both modes and the MISO output budget are
met, and so is hold on the sample capture pins in ``shift`` mode, which the
trial layout missed by 2.2 ns. Setup in ``func`` read +0.046 ns at the flow's
global-route estimate and -0.861 ns here: the estimate with nominal RC and
both corners in one session is about 0.9 ns more hopeful than sign-off's
maximum RC on the demodulator's burst paths.

The electrical check found 87 pins over the slew limit and 42 over the
capacitance limit at the slow corner (worst 4.03 ns behind ``_182270_`` and
423 fF on ``u_pool.ch_in_data[45]``), and the clocks check 16 clock pins at
up to 396 ps of slew at the typical corner (limit 150 ps). Fanout is met in
both modes. Nothing repaired the layout after detailed routing.

Layout
------

The routing check passed every rule and found no open or short. It failed
on the top layer only, because it counts the 45 signal bond pads, whose
pins lie on TopMetal2, as ports above Metal5. No routed wire lies above
Metal5: ``scripts/measure/top_layer.py`` read 78,693 routed nets in the
final DEF and found none on TopMetal1 or TopMetal2, and the item stands as a
'tool:' row in ``signoff/pending``. Static drop is 10.9 mV on VDD (0.91%)
and 9.1 mV on VSS (0.76%) against 3%.

«DECKS»

Own checks
----------

The project's scripts ran on the same layout, with sign-off's extraction:

===========================  ===================================  ========
Measurement                  Figure                               Verdict
===========================  ===================================  ========
core_clk skew, slow          3.087 to 4.124 ns, 1.037 ns          missed
core_clk skew, fast          1.349 to 1.913 ns, 0.564 ns          met
SRAM clock pins, slow        3.233 to 3.496 ns                    inside
Bank slack, setup            0.271 ns worst (bank 0 request)      met
Bank slack, hold             -0.025 ns worst (bank 0 request)     missed
Farthest bank                bank 4, 1,572 um from the crossbar   n/a
Grid current density         0.55 of the LEF limit (VSS Metal1)   met
Starting utilization         54.13% of the core (3_place.odb)     missed
Bond and pad table           81 pads in the specification's order met
Wiring above Metal5          0 of 78,693 nets                     met
Scan flush, final netlist    4 chains of 2,724 flops, 0 errors    met
Four-state reset check       no unknown control output            met
===========================  ===================================  ========

Each self-test failed on its bad input as it must. The utilization band is
50 to 54%, and the placed design took 54.13% against the 52% that the
floorplan was sized for, because placement adds buffers.
