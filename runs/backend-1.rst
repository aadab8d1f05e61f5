=====================================================
backend-1: clock tree, routing and GDS of the chip
=====================================================

The run took the place-5 database through the clock tree, global and
detailed routing, fill cells, the final database and the GDS with seal ring
and fill, with the back-end scripts of commit 8f4780e and eight threads on a
shared machine. Its constraints differ from that commit only in the
``-comment`` texts and in the shift-mode reset, which the tree step took as
a 10 ns input budget with its removal cut and which the commit bounds by a
30 ns delay limit. Timing below is the flow's own, from sessions with
placement or global-route parasitics and both corners loaded. Sign-off's
figures on the same layout are in runs/signoff-1.

The following table gives the figures of each stage.

=================  ==================  ===================  =========  ===========================
Stage              Setup WNS (ns)      Hold WNS (ns)        Overflow   Note
=================  ==================  ===================  =========  ===========================
tree, before       -0.72               -0.91                n/a        279 setup, 1,086 hold ends
tree, repaired     +0.25               +0.02                n/a        func, both corners
tree, shift        -1.09 to -0.06      -3.73 to +0.02       n/a        1,044 hold buffers
global route       +0.046              +0.031               0          8.16 m, 378 + 1,385 diodes
detailed route     n/a                 n/a                  n/a        0 violations, 0 antennas
=================  ==================  ===================  =========  ===========================

Clock tree
----------

The tree builder took 1.5 minutes. The 18 SRAM clock pins were hung on the
register tree, and delay cells ahead of the clock gates (87 cells, from the
largest step that fits, one at a time) moved the sinks from 2.589 to 4.527 ns
to 3.510 to 4.643 ns at the slow corner, estimated with the clock-wire
resistance and capacitance of the trial's routed layer mix. The project's
skew script on the tree database, with the platform's clock-wire figures,
reads:

::

  corner           registers    macros    min_ns    max_ns spread_ns  verdict
  slow_1p08V_125C      10474        18     3.367     4.628     1.260  missed (limit 0.6 ns)
  fast_1p32V_m40C      10474        18     1.711     2.613     0.902  missed (limit 0.6 ns)
  SRAM clock pins      3.502 to 3.695 ns (slow)

Against 1.395 ns on the trial tree the spread fell by 0.14 ns only. Half of
the sinks lie in the register tree between 3.6 and 3.8 ns, while the delay
cells aimed every gated branch at the window below the latest sink (the
demodulator's ``search_lag`` registers at 4.6 ns), so the gated branches now
arrive later than the registers. The demodulator's branch alone spans
0.73 ns. A second version that also delays the register tree's root, times
each branch again with fresh parasitics and walks down inside wide branches
was tried on the trial tree: its rounds took 20 s a branch and its walk
inside a branch 7 minutes, and it was stopped before it finished, so it is
not part of this commit.

Shift mode
----------

The shift session repaired setup, which only MISO into the board load
missed (-1.09 ns at placement parasitics, -0.06 ns after 2 buffers and 4
resized cells), and hold on 5,539 endpoints with 1,044 buffers, mostly on the
scan enable and scan data pins. The sample capture pins were not excluded
this time, since the delay in ``sample_delay`` covers them.

Routing
-------

Global routing took 21 minutes and needed nine extra rip-up rounds to reach
zero overflow (Metal2 37.9%, Metal3 36.7%, Metal4 15.1%, Metal5 19.8% used).
Its repair left setup at +0.046 ns inside the 0.30 ns margin and hold at
+0.031 ns, and antenna repair placed 378 diodes beside the 1,385 at the SRAM
pins. Detailed routing took 79 minutes. Its violations fell from 22,822
through 4,923, 4,150, 95 and 4 to 0, and two antenna rounds (53 diodes, then
1) each ended at 0. The wires are 6.51 m long (Metal2 1.29 m, Metal3 2.11 m,
Metal4 1.14 m, Metal5 1.96 m) with 600,623 vias, and 502,434 fill cells went
in after routing. The flow's own drop estimate is 8.2 mV on VDD (0.68%).

GDS
---

Merging took 32 s and the seal ring and fill 8 minutes. The fill squares
cover Activ 0.473 mm2, GatPoly 0.199, Metal1 0.636, Metal2 0.888,
Metal3 0.862, Metal4 1.231, Metal5 1.221, TopMetal1 1.101 and
TopMetal2 1.013 mm2. ``runs/routed.png`` was drawn from the merged GDS
without fill by ``flow/routed_picture.py``.

ECO on the routed database
--------------------------

``flow/eco.tcl`` was tried on the trial's routed database while this run
routed. It extracts the wires, repairs electrical limits, setup and hold in
``func`` and setup in ``shift``, removes the wires of every touched net and
routes them again. Its first two tries stopped on DRT-1010: the router reads
a wire with an extended end point, which its own first route wrote at SRAM
and pad pins, back as a non-orthogonal wire. With those 3,425 nets rerouted
too (5,084 nets in all), the router began at 848,403 violations and stood at
840,624 after its second pass, so the session was stopped. The stage is left
out of the chain (``FLOW_ECO=0``), and this layout went to the final step
without it.
