=====================================================================
release-1: the second freeze from a fresh clone to sign-off (1.0)
=====================================================================

The run was made in a fresh clone of commit 7e73c77 with ``build/`` linked
to an empty folder, by

    make signoff SIGNOFF="signoff run signoff/lanyard_rx.toml -j 10 --record"

and then ``make handoff``. The command line replaced the Makefile's sign-off
command only to add ``--record`` and 10 jobs: the figures of
``runs/signoff.csv`` were still those of the first freeze (runs/signoff-5),
so the record check would have failed on the moved figures, and with
``--record`` it wrote them anew instead of comparing them. The
``runs/signoff.csv`` of this run is committed with its record. The flow ran at
its committed thread counts.

``make signoff`` ended with exit status 0 after 14,638 s (4 h 04 min, from
09:14 to 13:18 UTC on 2026-12-22), and ``make handoff`` after 229 s. The
stages took: synthesis 2.6 min, global placement 6.5, the tree 2.1 and the
shift-mode hold repair 0.7, global route 10.6 with no overflow, detailed
route 48.4, three ECO rounds from 10:30 to 12:02, the final report 5.2, and
fill, merge, seal ring and the picture until 12:19. The sign-off step took
2,543 s, and the own checks followed. Each stage's slack equalled that of
runs/backend-5, made from the same scripts over three sessions: -2.911 ns
of setup after detailed routing, -0.751 and -0.604 ns into the second and
third ECO rounds, and the routed picture ``runs/routed.png`` is the same
file, byte for byte.

Verdict
-------

SIGNOFF OPEN (not signed off): 28 checks passed, and the only open item is
the routing check's top-layer item, the 'tool:' row of ``signoff/pending``:
it counts the 45 signal bond pads, whose pins the kit draws on TopMetal2
only, as nets above Metal5. ``scripts/measure/top_layer.py`` read the final
DEF and found no net with wiring on TopMetal1 or TopMetal2. The checks
frozen, rebuilt, levels and faults did not apply, and record wrote its
figures without comparing them.

The drc check passed on the main, density and well decks: the fill bars on
Metal3 and Metal4 cleared the 10 density windows of runs/signoff-6. The
kit's extra rule decks were not run (``[decks] extra_rules = false``).

=================================  ==========================================
Figure                             release-1
=================================  ==========================================
die, core                          3,840 x 2,570 um, 3,099.84 x 1,829.52 um
logic cells (size count)           96,272
registers                          14,399
placed cells                       120,204
utilization (sign-off)             57.20%
setup, func, slow / typ / fast     +0.306 / +2.856 / +3.570 ns
hold, func, slow / typ / fast      +0.242 / +0.153 / +0.093 ns
setup, shift, slow / typ / fast    +0.819 / +4.228 / +5.991 ns
hold, shift, slow / typ / fast     +0.242 / +0.153 / +0.093 ns
core_clk insertion, s / t / f      2.431 / 1.575 / 1.071 ns
smp_clk insertion, s / t / f       1.456 / 0.926 / 0.620 ns
spi_sclk insertion, s / t / f      1.611 / 1.025 / 0.686 ns
clock skew (sign-off's)            0.758 ns
port skew (sign-off's)             0.725 ns
clock slew                         45 ps
wire length, vias                  8.13 m, 876,314
power, workload, typical           141.37 mW, of which 40.76 mW clock
IR drop, VDD                       0.76% (9.141 mV)
router and DRC violations          0 and 0
exceptions                         22
coverage, lines and branches       98.26%, 96.47%
mutants, all and control           93.3%, 95.0%
=================================  ==========================================

The RTL check compared 46,131 points, one of them
(``u_core.u_demod.u_timing.product[32]``) on 20,000 random cycles rather
than by proof. The mutant sets left survivors 4 and 25 (all) and 111
(control), as in doc/verification.rst.

Own checks
----------

Every own check of ``make own-checks`` passed, each with its bad-input case
failing as expected:

* four-state reset check on the synthesized netlist: 3,004 output samples,
  none unknown;
* scan flush of the final netlist: four chains of 3,599, 3,600, 3,600 and
  3,600 flops (14,399, every flop), chain 2 headed by the falling-edge
  ``spi_miso`` flop and shifting 3,599 cycles, 3,799 or 3,800 bits through
  each with no mismatch;
* utilization: 52.20% at the floorplan (band 50 to 54%), 54.22% placed and
  57.20% final;
* ``core_clk`` skew on sign-off's parasitics, SRAM clock pins included:
  0.371 ns at the slow corner (2.220 to 2.591 ns, SRAM pins 2.320 to
  2.555 ns) and 0.164 ns at the fast corner (0.980 to 1.143 ns), against
  0.6 ns;
* grid current: worst 0.535 of the LEF's limit, on a VSS Metal1 rail;
* bank slack: setup and hold met at both corners, farthest bank 4 at
  1,879 um from the crossbar (doc/bank_slack.rst);
* pad ring and pad table: the 81 pads meet the specification's order and
  counts (doc/pad_table.rst);
* top layer: no net with wiring on TopMetal1 or TopMetal2.

Hand-off views
--------------

``make handoff`` wrote its 11 views: the GDS (279.9 MB), the LEF abstract
(29 kB), the netlist (15.5 MB), Liberty at three corners (26 kB each), SPEF
at three corners (129.1 MB each) and the SDC of each mode (8.8 and 2.6 kB).
The model sessions, one a corner, read the worst ``func`` slacks setup
+0.31 / +2.96 / +3.66 ns and hold +0.24 / +0.15 / +0.09 ns at the slow,
typical and fast corners.

Not run
-------

The kit's extra rule decks; the stricter antenna deck of the kit's
documentation; and the record comparison, which this run renewed.
