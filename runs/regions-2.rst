==================================================
regions-2: units guided to their bands
==================================================

The runs placed the RTL of 8f4780e with the seven units and the eight bank
wrappers kept as modules through synthesis (``SYNTH_KEEP_MODULES``), so that
every cell is named by its unit. Each unit was moved into its band of
``flow/floorplan.py`` before the stock timing-driven and routability-driven
global placement, which then started from those positions
(``-skip_initial_place``). The reference is ``make place PLACE_REGIONS=0``,
the stock free placement of the same netlist and floorplan at a density of
0.55. Every run used four threads and passed the placement checks. No clock
tree, timing repair or routing was run.

Cause
-----

regions-1 placed each unit alone inside an exclusive fence after the stock
placement, so the paths between units were never placed or repaired
together. With kept modules, 62,952 of the 63,192 movable cells are named
by unit. The other 240 are glue and resets at the top.

Attempt
-------

``flow/regions.tcl`` runs before global placement. It takes the order of
the cells from a wirelength-only initial placement, maps each unit by rank
into its guide box narrowed to a seed density, places each bank wrapper in
the pin strip of its own bank, and puts each glue cell at the mean of its
neighbours. The placer's target density is 0.62, that of the guide boxes.
Three settings were run in turn.

* Seed density 0.90, start penalty 0.03 (run A). The placer began at an
  overflow of 0.46, below its snapshot overflow of 0.6, so it took its
  routability snapshot and first timing-driven repair at the seed, and each
  of its 11 routability reverts returned there.
* Seed density 1.60, start penalty 0.03 (run B). The placer began at an
  overflow of 0.66 and took the snapshot at iteration 55.
* Seed density 1.60, start penalty 0.003 (run C). The wirelength pull
  shortened the nets between units while the seeds spread.

Result
------

The following table compares the runs with the free placement, at the slow
corner with ideal clocks before timing repair. HPWL and the nets across
bands come from ``placed_bands.txt``, which splits the bands at the middle
of each bank row.

==============================  ============  ============  ============  ============
Figure                          free          A             B             C
==============================  ============  ============  ============  ============
core_clk setup WNS (ns)         -0.585        -1.081        -0.867        +0.789
core_clk setup TNS (ns)         -21.46        -9.28         -3.00         0.000
core_clk hold WNS (ns)          -0.646        -0.659        -0.672        -0.653
HPWL (m)                        5.001         6.152         5.295         4.850
Nets across bands               840           1,987         1,073         996
Their length (m)                0.437         1.034         0.560         0.516
Global placement (min)          9.6           14.7          13.5          12.5
==============================  ============  ============  ============  ============

The next table gives each unit's share of cell area in its band.

==========  ======  ======  ======  ======  ======
Unit        Band    free    A       B       C
==========  ======  ======  ======  ======  ======
capture     south   86.9%   95.8%   94.5%   92.1%
demod       south   49.6%   93.0%   82.6%   71.5%
corr        centre  60.3%   79.6%   82.8%   78.1%
crossbar    centre  97.3%   94.9%   94.7%   90.3%
lanes       centre  60.5%   74.0%   66.4%   53.3%
wrappers    centre  99.9%   83.2%   97.2%   99.5%
dec         north   91.2%   99.8%   99.9%   96.4%
host        north   39.8%   70.9%   84.7%   68.5%
==========  ======  ======  ======  ======  ======

Runs A and B lost on both criteria. Their worst path runs from a lane's
request register through the crossbar's arbitration into the demodulator,
across the south bank row, and most of their added wire lies inside the
crossbar (1.58 m of its own nets in run A against 1.19 m free). Run C meets
setup with 0.79 ns to spare, where the free placement misses by 0.585 ns,
and its HPWL is 3% shorter. In run C the correlator is one body in the
centre west with about a fifth of its cells in the north band above it,
while the lanes still put half their cells into the south band beside
capture, and the demodulator and the host about a third of theirs into the
centre band. The settings of run C were kept as ``PLACE_REGIONS = 1`` on a side
branch, outside the flow of the main line.

Not checked
-----------

Each setting was run once, and the placer's result depends on its start.
The setup margin is taken before timing repair, the clock tree and routing,
none of which was run, and not on the carrier revision's RTL. The kept
modules add 217 flops and 24,942 um2 of cells against the flat netlist, so
the derived core is 1,530.90 um high instead of 1,512.00 um. The placed
database keeps 15 module instances, and 8,980 buffers added by placement
carry a slash in their names (``u_core.u_pool/g_bank[1].u_bank/place33185``).
Sign-off has not been run against such names.
