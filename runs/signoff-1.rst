=============================================
signoff-1: full sign-off run on the first GDS
=============================================

The run was ``signoff run signoff/lanyard_rx.toml -j 12 --record`` on the
layout of runs/backend-1 (RTL, scripts, constraints and configuration of
commit 8f4780e), in both modes at the slow, typical and fast corners, with
every check. It started at 00:41 and was still in its DRC decks when this
record was written, two and a half hours later.

The following table gives the result of each check.

============  ==========  ============================================
Check         Result      Items
============  ==========  ============================================
lock          pass        2 of 2
design        pass        14 of 14
bench         pass        17 of 17
coverage      pass        3 of 3, 98.7% lines, 96.8% branches
mutants       pass        2 of 2, 27 of 30 and 18 of 20
gatesim       pass        24 of 24
size          pass        2 of 2
equiv         pass        6 of 6
rtl           pass        6 of 6
structure     pass        6 of 6
crossings     pass        14 of 14
frozen        n/a         nothing is frozen
placement     pass        3 of 3
macros        pass        11 of 11
grid          pass        11 of 11
routing       fail        5 of 6, top layer (bond pads)
antenna       pass        1 of 1
power         pass        5 of 5
ir            pass        2 of 2
drc           running     see below
lvs           fail        24 of 25, one VDD to VSS short
corners       pass        12 of 12
parasitics    pass        3 of 3
slack         fail        32 of 39
clocks        fail        14 of 16, clock-pin slew at typical
electrical    fail        9 of 19, slew and capacitance
sdc           pass        22 of 22
constrained   pass        19 of 19
exceptions    pass        3 of 3
rebuilt       n/a         no view listed
levels        waiting     reported at the end of the run
goals         waiting     reported at the end of the run
faults        waiting     reported at the end of the run
record        waiting     reported at the end of the run
============  ==========  ============================================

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

LVS found every pin and port on its net but one short, VDD to VSS. The
metal fill of ``flow/seal_fill.py`` kept clear of macros, pads and pad
fillers, but not of the four ``sg13g2_Corner`` cells, and its squares on
Metal3 to TopMetal2 overlapped their supply buses (4,112 squares on Metal3,
4,099 on Metal4, 4,112 on Metal5, 1,206 on TopMetal1 and 1,092 on
TopMetal2, counted with KLayout on the final GDS). The trial layout had the
same single short. With the corners added to the fill keep-out, the GDS was
refilled from the same merged layout and ``signoff run --only lvs`` on it
passed (25 of 25 items, 45 minutes). The full run was not repeated on the
refilled GDS.

DRC had not ended when this record was written, two and a half hours
into the run. The density deck and seven of the nine rule decks had
finished, and two of the split rule decks (``extra0`` and ``extra4``, one
thread each) were still running. What had finished reported:

================  =====  =========================================================
Rule              Count  Cause
================  =====  =========================================================
GFil.g            1      GatPoly 13.19% of the chip against 15%
M2.j              1      Metal2 28.37% against 35%
M1Fil.h to        46     800 um windows under 25% on Metal1 (2), Metal2 (19),
M5Fil.h                  Metal3 (9), Metal4 (6) and Metal5 (10), over macros and pads
AFil.c1           708    Activ fill abutting the seal ring's Activ at its top edge
GFil.d            6      poly fill within 1.1 um of the ring's Activ at its corners
M3Fil.c to        3,450  metal fill on the corner cells' buses (Metal3 672,
TM2Fil.c                 Metal4 674, Metal5 672, TopMetal1 896, TopMetal2 536)
Pad.fR_M2 to      1,116  recommended 7 um exit length from the pads (Metal2 657,
Pad.fR_TM2               Metal3 to TopMetal1 81 each, TopMetal2 135)
================  =====  =========================================================

The fill on the corner cells is the LVS short above, and the refilled GDS
has no fill square on any cell's metal (KLayout count, 0 on every layer).
The Activ and poly fill now keeps 1.5 um inside the ring's inner edge, which
no DRC run has checked yet. The densities and the pad exits are open.

Own checks
----------

The project's scripts ran on the same layout, with sign-off's extraction:

=========================  ===============================================  =======
Measurement                Figure                                           Verdict
=========================  ===============================================  =======
core_clk skew, slow        3.087 to 4.124 ns, 1.037 ns                      missed
core_clk skew, fast        1.349 to 1.913 ns, 0.564 ns                      met
SRAM clock pins, slow      3.233 to 3.496 ns                                inside
Bank slack, setup          0.271 ns worst (bank 0 request)                  met
Bank slack, hold           -0.025 ns worst (bank 0 request)                 missed
Farthest bank              bank 4, 1,572 um from the crossbar               n/a
Grid current density       0.55 of the LEF limit (VSS Metal1)               met
Starting utilization       54.13% of the core (3_place.odb)                 missed
Bond and pad table         81 pads in the specification's order             met
Wiring above Metal5        0 of 78,693 nets                                 met
Scan flush, final netlist  4 chains of 2,724 flops, 0 errors                met
Four-state reset check     no unknown control output (synthesized netlist)  met
=========================  ===============================================  =======

Each self-test failed on its bad input as it must. The utilization band is
50 to 54%, and the placed design took 54.13% against the 52% that the
floorplan was sized for, because placement adds buffers.
