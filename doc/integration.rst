===============================
Lanyard-RX: Integration Notes
===============================

1 Design
========

Lanyard-RX is the blink receiver of the UWB location anchor. It is built
flat in IHP SG13G2 as one chip, ``lanyard_rx``, on a die of 3,840 by
2,570 um with its seal ring at the second RTL freeze (2,253 um at the first),
and its 81 pads are bonded into an 88-lead QFN.
The RF front end's sample bus enters on the south side, and the host reads
registers and reports over SPI on the north side. The function, floorplan
and clocking are given in the specification (``doc/specification.rst``), and
the pins, SPI protocol and registers in ``doc/interface.rst``.

The chip is not signed off: release 1.0 (commit 7e73c77) read SIGNOFF OPEN
in runs/release-1, with every item met but the top-layer 'tool:' row, and
every own check passed. The pad table (``doc/pad_table.rst``) and the bank
slack table (``doc/bank_slack.rst``) are generated from that run. The
figures of sections 3 to 12 below are still those of the first freeze
(runs/signoff-3) and have not yet been rewritten from runs/release-1, which
gives the current ones: power 141.37 mW, IR drop 0.76% on VDD, grid current
0.535 of the limit, ``core_clk`` latency 2.431 / 1.575 / 1.071 ns and skew
0.371 / 0.164 ns (slow / fast), four scan chains of 3,599 to 3,600 flops
(14,399), hold met in both modes, and the hand-off views' sizes.

2 Package and Bonding
=====================

Each pad cell is 80 um wide and 180 um deep, and its 70 um bond pad is
placed outside it, between the pad cell and the seal ring. The pads of each
side are counted in the following table, which is read from the pad table of
runs/signoff-3.

=====  ======  ===  ===  =====  =====  =====  ======
Side   Signal  VDD  VSS  IOVDD  IOVSS  Total  Pitch
=====  ======  ===  ===  =====  =====  =====  ======
south  32      0    0    0      0      32     100 um
north  7       6    6    2      2      23     136 um
west   3       3    3    2      2      13     120 um
east   3       3    3    2      2      13     120 um
=====  ======  ===  ===  =====  =====  =====  ======

The bond and pad table (``doc/pad_table.rst``) lists every pad with its cell,
side, order, pad and bond pad centres, direction and supply. It is generated
from the final database of runs/signoff-3 by ``make doc-tables
DOC_RUN=signoff-3``, whose ``scripts/measure/pad_table.py`` also fails when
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

=====================================  =================================  =====  ====================================
Figure                                 Value                              Limit  Run
=====================================  =================================  =====  ====================================
Power on the workload, typical corner  132.1 mW, of which 41.7 mW clock   none   signoff-3
VDD current at 132.1 mW                about 110 mA, 9.2 mA a pad         none   derived from signoff-3
Static IR drop, VDD                    0.91% (10.9 mV)                    3%     signoff-3
Static IR drop, VSS                    0.76% (9.13 mV)                    3%     signoff-3
Grid current density, worst segment    0.551 of the LEF limit             1.0    signoff-3, make measure-grid-current
=====================================  =================================  =====  ====================================

The worst segment is a VSS rail on Metal1. The IR drop is static, with ideal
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
``core_clk``  north  board clock                           8.695 ns   3.54 / 2.28 / 1.57 ns
``smp_clk``   south  RF front end, sent with the samples   10.016 ns  1.34 / 0.85 / 0.56 ns
``spi_sclk``  north  SPI host                              40 ns min  1.79 / 1.13 / 0.76 ns
============  =====  ====================================  =========  =============================

The latencies are sign-off's mean clock arrival at the registers
(runs/signoff-3). Both constraint files set a clock uncertainty of 0.26 ns
for setup and 0.05 ns for hold and derate every delay by 5%. Board clock
jitter beyond the setup uncertainty is not covered by the timing.

The ``core_clk`` skew over every sink, SRAM clock pins included, is 1.036 ns
at the slow corner (3.105 to 4.140 ns) and 0.561 ns at the fast corner,
against 0.6 ns (``make measure-clock-skew`` on runs/signoff-3). The slow
figure is an open item. In the ``shift`` mode ``core_clk`` runs at 40 ns and
clocks every flop, so ``smp_clk`` and ``spi_sclk`` are not used.

5 Resets and Power-Up
=====================

``rst_n`` asserts reset in every flop at once and is released through a
two-flop synchronizer in each domain. The core leaves reset two ``core_clk``
cycles after ``rst_n`` rises, and an SPI transfer may start at once. The
chip-select and soft resets and the first access after each reset are given
in specification section 3.

The functional constraints bound ``rst_n`` from its pad to the reset
synchronizers and the SPI transfer flops within one core period, and do not
time its hold. Recovery and removal of the synchronized resets are met at
every corner (runs/signoff-3: recovery +3.098 ns at slow, removal +0.292 ns
at fast).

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
has its reason beside it in the file. Sign-off counts 22 in the two files,
case analysis included, and found none without a reason and none that
matches no path (runs/signoff-3).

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
every corner, and the 49 SPI port registers are clocked within 0.765 ns of
their mean clock arrival at slow, against 1.2 ns (runs/signoff-3).

8 Interrupt
===========

``irq`` is a level from an ``sg13g2_IOPadOut16mA`` pad. It is high while
``CTRL.irq_en`` is set and the report ring holds a complete report, and it
falls when the host has read the last committed word (interface section 4).
It is launched by ``core_clk`` and is asynchronous to the host, which must
synchronize it. Its clock-to-output budget is 12 ns from the ``core_clk``
pad, which is met with 2.145 ns of slack at the slow corner into 10 pF
(runs/signoff-3).

9 Test Mode and Scan
====================

``test_mode`` selects the ``shift`` mode, in which ``core_clk`` runs at
40 ns and clocks every flop, each domain takes its reset from ``rst_n``,
``spi_cs_n`` and ``CTRL.soft_reset`` are blocked, and the sample inputs pass
a delay chain (specification sections 3 and 10). ``scan_en`` selects shift
or capture. ``test_mode`` changes only while ``spi_cs_n`` is high. In
function the scan outputs are held low by ``scan_en``.

Every flop is a scan flop (10,896 of them), on four chains that are listed
in the following table.

=====  ===============  ==================  =====  ============
Chain  Scan input       Scan output (side)  Flops  Shift cycles
=====  ===============  ==================  =====  ============
0      ``smp_data[0]``  scan_out[0] (west)  2,724  2,724
1      ``smp_data[1]``  scan_out[1] (east)  2,724  2,724
2      ``smp_data[2]``  scan_out[2] (east)  2,724  2,723
3      ``smp_data[3]``  scan_out[3] (east)  2,724  2,724
=====  ===============  ==================  =====  ============

Chain 2 shifts one cycle fewer than it has flops. Its head is the
falling-edge MISO flop (``u_core.u_host.u_spi.spi_miso``), which takes the
scan input half a cycle after the rising edge, so a bit reaches
``scan_out[2]`` after 2,723 rising edges. The figures come from the scan
flush of the final netlist after runs/signoff-3 (``make own-checks``), which
traced the four chains and shifted 2,924 bits through each (2,923 through
chain 2) with no mismatch.

The tester drives every input, ``rst_n`` included, within 10 ns of a
``core_clk`` edge and reads every output 10 ns before the next one. It
releases ``rst_n`` at most 10 ns after an edge and holds it high through
shift and capture. Shift-mode setup is met (+0.534 ns at slow), and hold
misses by 0.205 ns at slow on one scan data pin, an open item
(runs/signoff-3).

10 Bank Access Timing
=====================

A read reaches every bank from every port in seven cycles (specification
section 6.1), so each bank's request and return stages must fit one core
cycle however far the bank stands from the crossbar. The per-bank slack
table (``doc/bank_slack.rst``) gives the worst request and return slack of
each bank, setup and hold, at the slow and fast corners, with the distance
of each bank from the crossbar. It is generated by ``make doc-tables
DOC_RUN=signoff-3`` with the final database and sign-off's extraction of
runs/signoff-3, in the ``func`` mode.

Every bank meets setup and hold. The worst setup slack is +0.354 ns on the
request of bank 4 at the slow corner, and the worst hold slack +0.052 ns on
the requests of banks 3 and 7 at the fast corner. Bank 4 is the farthest,
1,572 um from the crossbar registers.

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
wrote on the layout of runs/signoff-3.

====================  ============================  ===================  ========
File                  View                          Corner or mode       Size
====================  ============================  ===================  ========
lanyard_rx.gds        layout, seal ring and fill    none                 231.1 MB
lanyard_rx.lef        abstract                      none                 28 kB
lanyard_rx.v          final netlist                 none                 11.0 MB
lanyard_rx_slow.lib   timing model                  slow, ``func``       26 kB
lanyard_rx_typ.lib    timing model                  typical, ``func``    26 kB
lanyard_rx_fast.lib   timing model                  fast, ``func``       26 kB
lanyard_rx_slow.spef  parasitics                    slow, maximum RC     90.1 MB
lanyard_rx_typ.spef   parasitics                    typical, nominal RC  90.1 MB
lanyard_rx_fast.spef  parasitics                    fast, minimum RC     90.1 MB
lanyard_rx.func.sdc   constraints                   ``func``             9 kB
lanyard_rx.shift.sdc  constraints                   ``shift``            3 kB
====================  ============================  ===================  ========

The corners are the kit's ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The SRAMs have no view at -40 C, so the fast model and
timing take their -55 C view. Each view leaves out the following:

* The GDS is the refilled one of runs/drc-4. The kit's extra rule decks were
  never run on it.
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
  0.88. On the layout of runs/signoff-3 all three files equal sign-off's
  apart from their date line. Supply nets are not extracted, and coupling
  below 0.1 fF is grounded.
* The constraint files are copies of ``constraints/``, with the board driver
  and load of section 6.

At the slow corner, the session that writes the model reads sign-off's worst
slacks in ``func`` (setup -0.65 ns, hold +0.08 ns). At the typical corner it
reads setup +3.02 ns against sign-off's +2.93 ns, because the worst path
there starts at an input whose board driver is left out.

12 Open Items
=============

The open items of ``signoff/pending`` and their figures are given in the
following table. Sign-off's own items come from runs/signoff-3, and the own
checks ran after it on the same layout.

====================  ====================  ==================================================================
Item                  Run                   Figure
====================  ====================  ==================================================================
Setup, ``func``       signoff-3             -0.653 ns at slow on 1 endpoint (``u_corr.u_carrier.x[22]``)
Hold, ``func``        signoff-3             -0.003 ns at fast on 1 endpoint (``u_demod.search_offset[8]``)
Hold, ``shift``       signoff-3             -0.205, -0.176 and -0.148 ns at slow, typical and fast on one scan
                                            data pin (``u_corr.u_engine.code_nonzero[21]``)
Slew                  signoff-3             6 pins over 2.507 ns at slow in both modes, worst 3.53 ns
Capacitance           signoff-3             1 pin over 300 fF in ``func`` (312 fF), 5 in ``shift`` at slow and
                                            1 at typical, worst 354 fF
Top layer             signoff-3             'tool:' row, the 45 signal bond pads counted as ports above
                                            Metal5, with no routed net above Metal5
``core_clk`` skew     signoff-3, own check  1.036 ns at slow against 0.6 ns
====================  ====================  ==================================================================

The hand-off itself leaves the following open:

* The kit's extra rule decks were not run on any GDS.
* There is no timing model of the ``shift`` mode, and no power model.
* The specification sets no supply order and no shortest ``rst_n`` pulse
  (section 5).
