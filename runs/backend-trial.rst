===============================================
backend-trial: clock tree and routing, unlanded
===============================================

These runs took the place-1 database (commit a5ce3f8) through the clock
tree, global routing and a first detailed route, with back-end scripts that
were still being written and are not part of this commit. They decided what
the next back-end pass must do, so their figures are kept here. All timing
below comes from the flow's own sessions with placement or global-route
parasitics, not from sign-off.

The table gives the figures of each stage.

==============  =============================  ==================  ========  ===========================
Run             Setup WNS / TNS, slow (ns)     Hold WNS (ns)       Overflow  Note
==============  =============================  ==================  ========  ===========================
cts, first      -0.39 / -1.46                  +0.03 (244 cells)   n/a       skew 1.55 ns slow, missed
cts, fifth      -0.01 / -0.01                  -0.07 (557 cells)   n/a       skew 1.39 ns slow, missed
global route    0 within the 0.1 ns margin     +0.011              0         9 antenna diodes, none left
detailed route  n/a                            n/a                 n/a       0 violations after 5 passes
==============  =============================  ==================  ========  ===========================

The first tree put the SRAM clock pins on a macro tree of their own, which
clocked them about 1 ns away from the registers, and core_clk skew read
1.55 ns at the slow corner against 0.6 ns. With the SRAM clock pins hung on
the register tree the SRAMs and registers arrived within 3.3 to 3.8 ns of
each other, but the gated branches stayed apart: the demodulator's gated
branch alone spans 0.82 ns, and the whole tree 1.39 ns. Skew is the first
item for the next pass. A repair pass for the shift mode alone added seven
delay cells on ``smp_data`` inputs and broke their function-mode setup, so
both modes must be repaired together. Repair also strung 30 rebuffering
cells on one path once, which was undone.

Global routing had no overflow on any layer (Metal2 34.6%, Metal3 33.6%,
Metal4 13.2%, Metal5 18.3% used, 7.51 m of wire). The first detailed route
ran 50 minutes and cleared its violations (23,012, 5,598, 5,006, 126, 16,
0), but the antenna repair after it could not place its diodes, because
497,100 filler cells had been inserted before routing. Nothing of that run
was saved. A second detailed route, with the fillers moved after routing,
was running when this record was written.

The project's clock skew script read 0.858 ns on the fifth tree, against
1.39 ns from arrivals taken with clock-net parasitics. The script estimates
parasitics before it propagates the clocks, so its clock nets carry no wire
delay before routing. Its figures before routing are therefore low, and it
is listed as a weakness to fix.
