==========================================
place-2: placement in the CI trial, missed
==========================================

The run was the place step of ``make ci`` in a fresh clone of commit e0f1cee
(the CI trial that also made function-2). The RTL differed from place-1 by
the demodulator's search lag handed to the correlator and the decoded loops
of the bench-driven fixes. The floorplan generator gave a core 1,504.44 um
high (398 rows) and a die of 3,840 by 2,245 um at 51.9%. The flow's
placement checks and the target check passed (53.76%, chains 2,682 to 2,683
flops), and the early sign-off passed. Setup timing missed the placement
bar.

::

  clock       setup WNS    setup TNS   hold WNS
  core_clk       -0.675      -22.907     -0.664
  Startpoint: u_core.u_demod.u_search.search_lag[1]
  Endpoint:   u_core.u_demod.u_search.s1_first_q[1]

The worst paths all ran inside the SFD search's first stage: from the
search lag through the subtraction of the offset modulo 508, the lane and
chip selection, the 127-entry code lookup and the negation of the selected
sample, about 45 cells deep. place-1 had shown the same stage 0.2 ns short
of the worst path, so it was a real depth problem and not placement noise.

The fix registers the stream at the demodulator's input and computes the
offset from the search lag on the way in, so the search and burst stages
start from registers (commit 4e37251). It adds one cycle to the SFD
decision, which the timing sweep of the cases allows. All twelve bench runs
passed on the RTL and on its Yosys reading before place-3 was started.
