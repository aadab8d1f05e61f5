===============================
Lanyard-RX: Integration Notes
===============================

1 Design
========

Lanyard-RX is the blink receiver of the UWB location anchor. It is built
flat in IHP SG13G2 as one chip, ``lanyard_rx``, on a die of 3,840 by
2,570 um with its seal ring, and its 81 pads are bonded into an 88-lead QFN.
The RF front end's sample bus enters on the south side, and the host reads
registers and reports over SPI on the north side. The function, floorplan
and clocking are given in the specification (``doc/specification.rst``), and
the pins, SPI protocol and registers in ``doc/interface.rst``.

The chip is not signed off. Release 1.3 (commit 2824949's RTL, laid out
in runs/release-4) repairs two defects of release 1.2's acquisition and
adds the symbol-energy and tracking registers of that repair; its ports,
pads, floorplan, clocks and constraints are those of release 1.2. The
figures of this document come from release 1.2 (commit 3f511f9,
runs/release-3, SIGNOFF OPEN with only the top-layer 'tool:' row of
section 13 open) unless another run is named. runs/release-4 gives release
1.3's own figures and compares them with these. The pad table
(``doc/pad_table.rst``) and the bank slack table (``doc/bank_slack.rst``)
are generated from runs/release-3.

2 Package and Bonding
=====================

Each pad cell is 80 um wide and 180 um deep, and its 70 um bond pad is
placed outside it, between the pad cell and the seal ring. The pads of each
side are counted in the following table, which is read from the pad table of
runs/release-3. The pitch is that of the pad centres.

=====  ======  ===  ===  =====  =====  =====  ======
Side   Signal  VDD  VSS  IOVDD  IOVSS  Total  Pitch
=====  ======  ===  ===  =====  =====  =====  ======
south  32      0    0    0      0      32     100 um
north  7       6    6    2      2      23     136 um
west   3       3    3    2      2      13     143 um
east   3       3    3    2      2      13     143 um
=====  ======  ===  ===  =====  =====  =====  ======

The bond and pad table (``doc/pad_table.rst``) lists every pad with its cell,
side, order, pad and bond pad centres, direction and supply. It is generated
from the final database of runs/release-3 by ``make doc-tables
DOC_RUN=release-3``, whose ``scripts/measure/pad_table.py`` also fails when
the south row leaves the specification's order or a pad count differs
(specification section 8.3).

The QFN leads follow the lead map of the specification (section 8.3,
``doc/qfn_leads.csv``): the pads are bonded in ring order, counter-clockwise
from the north end of the west edge, and leads 1, 15 to 17 and 50 to 52 are
not connected.

3 Supplies
==========

The core and the pad ring have separate supplies and grounds. They are
listed in the following table with the voltages of the kit's corners at
which the chip is timed.

======  ====  =======  ======  ======  ===================================================
Net     Pads  Nominal  Slow    Fast    Feeds
======  ====  =======  ======  ======  ===================================================
VDD     12    1.20 V   1.08 V  1.32 V  standard cells, SRAMs and the core side of the pads
VSS     12    0 V                      core ground
IOVDD   6     3.3 V    3.0 V   3.6 V   pad drivers and receivers
IOVSS   6     0 V                      pad ground
======  ====  =======  ======  ======  ===================================================

VDD and VSS enter through their pads into a core ring of TopMetal1 and
TopMetal2 with straps on both top metals (specification section 9). The
figures of the grid are given in the following table.

=====================================  ==================================  =====  ======================================
Figure                                 Value                               Limit  Run
=====================================  ==================================  =====  ======================================
Power on the workload, typical corner  126.88 mW, of which 37.48 mW clock  none   release-3
Power of the SRAMs and pads            32.32 mW and 0.165 mW               none   release-3
VDD current at 126.88 mW               about 106 mA, 8.8 mA a pad          none   derived from release-3
Static IR drop, VDD                    0.69% (8.288 mV)                    3%     release-3
Static IR drop, VSS                    0.58% (7.01 mV)                     3%     release-3
Grid current density, worst segment    0.407 of the LEF limit              1.0    release-3, make measure-grid-current
=====================================  ==================================  =====  ======================================

The worst segment is a VDD rail on Metal1. The IR drop is static, with ideal
supplies at the 12 pad pins of each rail, and leaves out the pads' own
current. IOVDD and IOVSS feed no standard cell or macro, so sign-off does not
analyse them. The power comes from the workload run with ``smp_clk`` at
10.016 ns, with activity from a simulation without cell delays, so glitch
power is left out.

4 Clocks
========

The three clocks are asynchronous to each other (specification section 3).
Their sources and the latency that sign-off reads from each pad to the
registers in the ``func`` mode are given in the following table.

============  =====  ====================================  =========  =============================
Clock         Side   Source                                Period     Latency, slow / typ / fast
============  =====  ====================================  =========  =============================
``core_clk``  north  board clock                           8.695 ns   2.453 / 1.589 / 1.082 ns
``smp_clk``   south  RF front end, sent with the samples   10.016 ns  1.490 / 0.948 / 0.636 ns
``spi_sclk``  north  SPI host                              40 ns min  1.638 / 1.033 / 0.686 ns
============  =====  ====================================  =========  =============================

The latencies are sign-off's mean clock arrival at the registers
(runs/release-3). Both constraint files set a clock uncertainty of 0.26 ns
for setup and 0.05 ns for hold and derate every delay by 5%. Board clock
jitter beyond the setup uncertainty is not covered by the timing.

The ``core_clk`` skew over every sink, SRAM clock pins included, is 0.397 ns
at the slow corner (2.266 to 2.664 ns, the SRAM pins 2.342 to 2.543 ns) and
0.165 ns at the fast corner (1.004 to 1.169 ns), against the specification's
0.6 ns (``make measure-clock-skew`` on runs/release-3). Sign-off's report gives a
clock skew figure of 0.762 ns, which it holds to no limit, and its clock
check passed with a worst clock slew of 127 ps against 150 ps (45 ps in
release 1.0, before the clock gate copies). In the
``shift`` mode ``core_clk`` runs at 40 ns and clocks every flop, so ``smp_clk`` and ``spi_sclk`` are not used, and its
latency is 2.447 / 1.585 / 1.079 ns.

5 Resets and Power-Up
=====================

``rst_n`` asserts reset in every flop at once and is released through a
two-flop synchronizer in each domain. The core leaves reset two ``core_clk``
cycles after ``rst_n`` rises, and an SPI transfer may start at once. The SPI
transfer flops leave reset only on a fall of ``spi_cs_n``, so ``spi_cs_n``
must be high as ``rst_n`` rises, and a transfer cut by ``rst_n`` is ignored
until ``spi_cs_n`` rises and falls again. The chip-select and soft resets and
the first access after each reset are given in specification section 3.

The functional constraints bound ``rst_n`` from its pad to the reset
synchronizers within one core period and to the SPI transfer flops within
8 ns, the time from a fall of ``spi_cs_n`` to the first SCLK edge, and do not
time its hold. Recovery and removal of the synchronized resets are met at
every corner. The worst recovery slack is +1.510 ns at slow, behind the core
domain's synchronizer, and the worst removal slack +0.249 ns at fast, from
``spi_cs_n`` to the SPI arm flag (``u_core.u_host.u_spi.u_armed``), in the
``func`` mode (runs/release-3).

The specification sets no order between the supplies and no shortest
``rst_n`` pulse. The sequence that follows from the reset structure is:

1. Hold ``rst_n``, ``test_mode`` and ``scan_en`` low and ``spi_cs_n`` high
   while VDD and IOVDD ramp.
2. Start ``core_clk``, and ``smp_clk`` when the front end runs.
3. Release ``rst_n``. Each domain leaves reset when its own clock has run
   through its synchronizer.
4. Read ``ID`` (0x4C525801) over SPI, write the thresholds and ``CARRIER``
   where the reset values do not suit, and then set ``CTRL.capture_en``,
   ``CTRL.rx_en`` and ``CTRL.irq_en`` (interface section 3).

``test_mode`` and ``scan_en`` must stay low in function, because the
functional constraints hold both at 0.

6 Port Timing and Constraints
=============================

The port budgets are the interface's (interface section 1), and every
output drives 10 pF. They are stated at the chip's pins, and the following
table gives the form that the constraint files give them.

=======================  =====  ===================================================  ==============
Ports                    Mode   Constraint                                           Clock
=======================  =====  ===================================================  ==============
smp_data, smp_sync       func   input delay 1.0 ns minimum, 5.0 ns maximum           ``smp_clk``
spi_mosi                 func   input delay 0 to 8.0 ns from either edge             ``spi_sclk``
spi_cs_n                 func   0 to 8.0 ns from the rising edge, 0 to 12.0 ns from  ``spi_sclk``
                                the falling edge, timed by recovery and removal
spi_miso                 func   output delay 0 to 8.0 ns                             ``spi_sclk``
irq                      func   output delay 0 minimum, -3.305 ns maximum            ``core_clk``
rst_n                    func   maximum delay 8.695 ns, hold not timed               none
test_mode, scan_en       func   held at 0                                            none
every timed port         shift  input and output delay 0 to 10.0 ns                  ``core_clk``
rst_n                    shift  maximum delay 30.0 ns                                none
=======================  =====  ===================================================  ==============

The constraint files are used as follows:

* ``constraints/func.sdc`` times the functional mode. Sign-off reads it at
  the slow, typical and fast corners, and the Liberty models of section 11
  are written from it.
* ``constraints/shift.sdc`` times scan shift and capture on ``core_clk`` at
  40 ns. Sign-off reads it at the same three corners, and no Liberty model
  is written from it.
* Both files drive every input from an ``sg13g2_buf_4`` and load every
  output with 10 pF. A board or package model takes their place where the
  integrator has one.
* Both files name instances of the final netlist (for example
  ``u_core.u_capture.u_fifo``), so they fit only the ``lanyard_rx.v`` of the
  same hand-off.

The timing exceptions are the reset bounds above, the Gray pointers, stored
words and SPI bridge toggles of the two clock crossings, and the held command
and read data of the bridge. The functional file also disables the scan data
check of the scan flops and the ``core_clk`` input of the two clock
multiplexers, because neither is used with ``test_mode`` low. Each exception
has its reason beside it in the file. Sign-off counts 23 in the two files,
case analysis included, and found none without a reason and none that
matches no path (runs/release-3).

7 SPI Access
============

The SPI slave works in mode 0, MSB first, with one register access per
transfer (interface section 2). The figures that a host must meet are
collected in the following table.

============================================  ================================================
Parameter                                     Value
============================================  ================================================
SCLK frequency                                25 MHz at most
``spi_cs_n`` high between transfers           40 ns at least
``spi_cs_n`` fall to the first rising edge    8 ns at least
MOSI and ``spi_cs_n`` input delay             8 ns
MISO output delay                             8 ns before the rising edge
Write takes effect                            after the 40th rising edge
Read data on MISO                             from the falling edge after the 16th rising edge
============================================  ================================================

MOSI is sampled on the rising edge and MISO changes on the falling edge. A
read carries eight dummy cycles after its command, which cover the bridge's
round trip at 25 MHz. Every SPI path meets setup and hold in ``func`` at
every corner, and the 50 SPI port registers are clocked within 0.729 ns of
their mean clock arrival at slow, against 1.2 ns (runs/release-3).

8 Interrupt
===========

``irq`` is a level from an ``sg13g2_IOPadOut16mA`` pad. It is high while
``CTRL.irq_en`` is set and the report ring holds a complete report, and it
falls when the host has read the last committed word (interface section 4).
It is launched by ``core_clk`` and is asynchronous to the host, which must
synchronize it. Its clock-to-output budget is 12 ns from the ``core_clk``
pad, which is met at every corner into 10 pF. Sign-off gives the worst
output setup slack at the slow corner, +3.101 ns on ``spi_miso``, so ``irq``
has at least that much, and its hold slack is +2.702 ns at the fast corner
(runs/release-3).

9 Test Mode and Scan
====================

``test_mode`` selects the ``shift`` mode, in which ``core_clk`` runs at
40 ns and clocks every flop, each domain takes its reset from ``rst_n``,
``spi_cs_n`` and ``CTRL.soft_reset`` are blocked, and the sample inputs pass
a delay chain (specification sections 3 and 10). ``scan_en`` selects shift
or capture. ``test_mode`` changes only while ``spi_cs_n`` is high. In
function the scan outputs are held low by ``scan_en``.

Every flop is a scan flop: the 14,828 flops of the RTL and the 146 spare
flops (section 12), 14,974 in all, on four chains that are listed in the
following table.

=====  ===============  ==================  =====  ============
Chain  Scan input       Scan output (side)  Flops  Shift cycles
=====  ===============  ==================  =====  ============
0      ``smp_data[0]``  scan_out[0] (west)  3,743  3,743
1      ``smp_data[1]``  scan_out[1] (east)  3,744  3,744
2      ``smp_data[2]``  scan_out[2] (east)  3,743  3,742
3      ``smp_data[3]``  scan_out[3] (east)  3,744  3,744
=====  ===============  ==================  =====  ============

Chain 2 shifts one cycle fewer than it has flops. Its head is the
falling-edge MISO flop (``u_core.u_host.u_spi.spi_miso``), which takes the
scan input half a cycle after the rising edge, so a bit reaches
``scan_out[2]`` after 3,742 rising edges. The figures come from the scan
flush of the final netlist of runs/release-3 (``make own-checks``), which
traced the four chains and shifted 200 bits more than each chain's shift
cycles through it with no mismatch.

The tester drives every input, ``rst_n`` included, within 10 ns of a
``core_clk`` edge and reads every output 10 ns before the next one. It
releases ``rst_n`` at most 10 ns after an edge and holds it high through
shift and capture. Shift-mode setup is met with +0.542 ns at the slow corner
and hold with +0.087 ns at the fast corner (runs/release-3).

10 Bank Access Timing
=====================

A read reaches every bank from every port in seven cycles (specification
section 6.1), so each bank's request and return stages must fit one core
cycle however far the bank stands from the crossbar. The per-bank slack
table (``doc/bank_slack.rst``) gives the worst request and return slack of
each bank, setup and hold, at the slow and fast corners, with the distance
of each bank from the crossbar. It is generated by ``make doc-tables
DOC_RUN=release-3`` with the final database and sign-off's extraction of
runs/release-3, in the ``func`` mode.

Every bank meets setup and hold. The worst setup slack is +0.496 ns on the
return of bank 4 at the slow corner, and the worst hold slack +0.100 ns on
the request of bank 4 at the fast corner. Bank 4 is also the farthest,
1,940 um from the crossbar registers.

11 Hand-off Views
=================

``make handoff`` builds the chip to its GDS (``make gds``) and then writes
the views into ``build/handoff`` (``HANDOFF_DIR`` moves them). The views
rule (``make build/handoff/views.txt``) still remakes a layout that is out
of date, and ``make -o`` on the final GDS, database and netlist keeps it to
the files that exist. It removes the views of an earlier run, writes every
view, fails when one of them is missing or empty, and lists their SHA-256
sums in ``views.txt``. No view is committed.

The views are listed in the following table, with the size that the rule
wrote on the layout of runs/release-3.

====================  ============================  ===================  ========
File                  View                          Corner or mode       Size
====================  ============================  ===================  ========
lanyard_rx.gds        layout, seal ring and fill    none                 280.9 MB
lanyard_rx.lef        abstract                      none                 29 kB
lanyard_rx.v          final netlist                 none                 15.9 MB
lanyard_rx_slow.lib   timing model                  slow, ``func``       26 kB
lanyard_rx_typ.lib    timing model                  typical, ``func``    26 kB
lanyard_rx_fast.lib   timing model                  fast, ``func``       26 kB
lanyard_rx_slow.spef  parasitics                    slow, maximum RC     129.5 MB
lanyard_rx_typ.spef   parasitics                    typical, nominal RC  129.5 MB
lanyard_rx_fast.spef  parasitics                    fast, minimum RC     129.5 MB
lanyard_rx.func.sdc   constraints                   ``func``             9 kB
lanyard_rx.shift.sdc  constraints                   ``shift``            3 kB
====================  ============================  ===================  ========

The corners are the kit's ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The SRAMs have no view at -40 C, so the fast model and
timing take their -55 C view. Each view leaves out the following:

* The GDS carries the seal ring and the fill of ``flow/seal_fill.py``, with
  the fill bars on Metal3 and Metal4 over the core band. The kit's extra rule
  decks were not run on it.
* The abstract has the 45 signal pins on their bond pads on TopMetal2, and
  the supply pins on their bond pads and the core grid straps. Every metal
  layer is obstructed over the die inside the seal ring.
* The netlist has no supply connections and none of the cells without
  logic (fill cells, antenna diodes, pad fillers, corner cells and bond
  pads).
* Each timing model covers the ``func`` mode at one corner on the extracted
  wires of that corner. It models the ports alone: setup and hold of the
  sample inputs to ``smp_clk``, of ``spi_mosi`` to the rising ``spi_sclk``
  edge and of ``spi_cs_n`` to both edges, the setup of ``rst_n`` to each
  clock, the clock-to-output of ``irq`` from ``core_clk`` and of
  ``spi_miso`` from the falling ``spi_sclk`` edge, and the latency of each
  clock tree. ``test_mode``, ``scan_en`` and ``scan_out`` carry no arcs, the
  ``shift`` mode is not modelled, and the models hold no power. The
  constraints are read without their ``set_driving_cell``, so each arc
  starts at the pin.
* The parasitics are extracted with the rules file and via resistances of
  sign-off, and the slow and fast files scale the capacitance by 1.12 and
  0.88. On the layout of runs/release-3 all three files equal sign-off's
  apart from their date line. Supply nets are not extracted, and coupling
  below 0.1 fF is grounded.
* The constraint files are copies of ``constraints/``, with the board driver
  and load of section 6.

Each model is written in a session of its own with one corner loaded,
because a session with several corners writes the slow corner's
clock-to-output into every model. At the slow corner the session reads
sign-off's worst slacks in ``func`` (setup +0.41 ns, hold +0.18 ns). At the
typical and fast corners it reads setup +3.03 and +3.67 ns against
sign-off's +2.922 and +3.583 ns, because the worst path there starts at an
input whose board driver is left out, and hold +0.13 and +0.10 ns as
sign-off does (runs/release-3).

12 Spare Cells
==============

From release 1.1 the layout holds spare cells for metal-only changes. One
group stands every 160 um in each logic band, clear of the macros, and holds
a two-input NAND, a two-input NOR, an inverter, a multiplexer, a buffer and
a scan flop, with one tie-low and one tie-high cell for their inputs
(``flow/spares.tcl``). The gates are set ``dont_touch``, so that an ECO must
clear it before it reconnects one. The flops tie D low and the reset high,
are clocked from ``core_clk`` as sinks of the tree and sit on the scan
chains, so an ECO that uses one must also take it out of its chain or keep
the chain's order. The following table is written from the layout by
``make measure-spares``, here from the final database of runs/release-3.

.. Generated by scripts/measure/spares.py (make measure-spares). Do not edit.

The table counts the spare cells of ``6_final.odb``, the layout of runs/release-3, by kind in each logic band, from
south to north. Their share is taken of the placed standard cells without fill, decap,
tap and end cells.

==========  ================  =====  ======  =====  =====
Kind        Cell              South  Centre  North  Total
==========  ================  =====  ======  =====  =====
nand2       sg13g2_nand2_1    38     76      32     146
nor2        sg13g2_nor2_1     38     76      32     146
inv         sg13g2_inv_1      38     76      32     146
mux2        sg13g2_mux2_1     38     76      32     146
buf         sg13g2_buf_1      38     76      32     146
flop        sg13g2_sdfrbpq_1  38     76      32     146
tielo       sg13g2_tielo      38     76      32     146
tiehi       sg13g2_tiehi      38     76      32     146
all                           304    608     256    1168
area (um2)                    4688   9377    3948   18013
==========  ================  =====  ======  =====  =====

The spares are 1,168 of 119,008 placed cells (0.98 %) and
18,013 of 2,011,404 um2 of standard-cell area (0.90 %),
which is 0.32 points of the core's utilization.

13 Open Items
=============

The sign-off of runs/release-3 was run with ``--record``, which wrote the
17 figures of ``runs/signoff.csv`` anew from its layout, so its record check
did not apply. It read SIGNOFF OPEN with 27 checks passed.

The one open item of ``signoff/pending`` is given in the following table.

=========  ==========  =====================================================================
Item       Run         Figure
=========  ==========  =====================================================================
Top layer  release-3   'tool:' row, the 45 signal bond pads counted as ports above Metal5,
                       with no routed net on TopMetal1 or TopMetal2
                       (``scripts/measure/top_layer.py``)
=========  ==========  =====================================================================

The hand-off itself leaves the following open:

* The kit's recommended rule TM2.bR is held by ``make measure-wide-space``
  on the final GDS, not by sign-off: the kit's deck, which sign-off's drc
  check runs, finds no marker of that rule on KLayout 0.30.8 even on two
  separate 10 um lines 4 um apart.
* The kit's extra rule decks were not run on any GDS. A stricter copy of the
  kit's antenna deck, which counts a diode only on the layers that already
  join it, found no marker on the GDS of runs/signoff-8 (release 1.0); it
  was not run on the GDS of release 1.1 or 1.2.
* There is no timing model of the ``shift`` mode, and no power model.
* The specification sets no supply order and no shortest ``rst_n`` pulse
  (section 5).
* One of the 14,874 register next states of sign-off's RTL check
  (``u_core.u_demod.u_timing.product[32]``) rests on 64 random runs of
  20,000 cycles rather than a proof (runs/release-3).
