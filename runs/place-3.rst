=========================================
place-3: stream register in, missed again
=========================================

The run was ``make place`` in the CI trial clone at commit 4e37251, which
registered the stream and the search offset at the demodulator's input. The
SFD search's first stage left the worst paths, but the setup figure got
worse, because the next path in line crosses the die.

::

  clock       setup WNS    setup TNS   hold WNS
  core_clk       -1.084     -156.640     -0.653
  Startpoint: u_core.u_corr.u_control.detect_lag[0]
  Endpoint:   u_core.u_demod.ts_value[4]

The path leaves the correlator in the centre band, crosses to the
demodulator in the south band (two buffers of 0.3 to 0.5 ns each), compares
the detected lag with the search lag modulo 508, decides whether the search
restarts, and drives the clear of the search and the enables of the header
registers, about 40 cells and 9.1 ns in all. place-1 and place-2 had shown
the same path 0.2 to 0.5 ns short, so placement moved it to the top rather
than caused it.

The fix (commit e120cfd) registers the detection at the demodulator's port
and the lag comparison in a second stage, so the search takes a detection
two cycles after the correlator gives it. Detections come thousands of
cycles apart, and the specification sets no latency for them. All twelve
bench runs passed on the RTL and on its Yosys reading before the next run.
