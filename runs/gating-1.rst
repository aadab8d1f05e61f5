==========================================================
gating-1: enable activity and the clock gating prediction
==========================================================

The run was ``make gating-analysis`` on commit d5e634a (RTL of the second
freeze, 69bf26e), from the flow's synthesis checkpoint of the release 1.0
flow. It synthesizes the checkpoint to the word level as the flow does
(``synth -flatten -run :fine``), lists every register and its enable, runs
the bench's workload run (``+test=workload +smp_period_ns=10.016``) on that
netlist, and counts the clock edges on which each enable is asserted. The
whole target took 8 min 24 s, of which the Verilator build took 3.9 min and
the workload 15.5 s. The run printed BENCH PASS with the RTL's figures
(throughput 1.0000, latency 422 cycles, no blink lost).

::

  Workload run           48939 core_clk cycles of 8.695 ns
  Registers              1380 registers, 14600 bits
  Under an enable        572 registers, 6100 bits, 295 enables
  Flops after synthesis  5985 of the enabled bits, 7 registers removed whole

The power model takes its energies from the typical Liberty at 1.2 V and a
clock slew of 0.10 ns. A scan flop spends 27.96 fJ a cycle on its clock pin
and leaf net, and 20.98 fJ as its share of the ``sg13g2_buf_16`` leaf that
a copy replaces. A copy costs 2.50 uW when clocked on every cycle. The rule
gates an enable whose registers are clocked from ``core_clk`` alone, which
loads on fewer than half of its clock edges, and whose predicted saving is
at least the power of its copies. It selected:

::

  Gates, one an enable     181
  Copies                   1097
  Gated flops              4066
  Predicted net saving     14.68 mW, 10.39% of 141.37 mW, 36.0% of the 40.76 mW clock
  Threshold                7.00 mW, met
  Every enabled bit gated  16.31 mW (16.03 mW of it in the core_clk domain)

The following table gives the selection by unit.

=====================  =============  ===========  =======  ===========
Unit                   Enabled flops  Gated flops  Enables  Saving (mW)
=====================  =============  ===========  =======  ===========
``u_core.u_corr``      1,465          1,361        72       6.66
``u_core.u_demod``     2,649          2,311        77       6.09
``u_core.u_host``      262            174          16       0.86
``u_core.u_lanes``     142            141          7        0.69
``u_core.u_dec``       889            59           4        0.29
``u_core.u_capture``   570            12           1        0.06
=====================  =============  ===========  =======  ===========

The registers of ``rx_core`` itself and of the bin search make up the rest
(``build/gating/units.csv``). The decoder gains little, because its unit
gate already stops its clock on all but 1.7% of the cycles, and most capture
registers load on about 78% of the cycles. The nearby rules give:

::

  duty limit  margin  gates  copies  flops  saving mW
        0.50     1.0    181    1097   4066      14.68
        0.25     1.0    177    1085   4021      14.57
        0.75     1.0    184    1138   4229      14.94
        0.50     0.0    256    1312   4825      14.76
        0.50     2.0    136    1052   4017      14.54

Without credit for the replaced leaf buffers the prediction is 7.47 mW, so
the 7 mW threshold is met by a small margin only on that reading. The copy
count assumes ceil(n/4) copies an enable. The tree's clusters follow the
registers' places, and the first layout with the list made 1,319 copies for
200 synthesized gates (runs/backend-6), which the prediction does not
include. The figures are typical-corner estimates on the workload run
alone, and the sign-off power of the layout replaces them.

``make -f scripts/gating.mk gating-selftest`` ran six small cases: a good
count file, an enable absent from the counts, a short line, a workload that
prints BENCH FAIL, missing counts, and a missing checkpoint with no design
files. Every bad case failed with its message and the good one passed. The
self-test is not part of ``make ci``.
