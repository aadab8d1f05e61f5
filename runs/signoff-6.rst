==========================================================
signoff-6: the second freeze, first sign-off of its layout
==========================================================

The run was the sign-off step of ``make signoff FLOW_CORES=8
BACKEND_CORES=12`` (``signoff run signoff/lanyard_rx.toml -j 6``) on commit
e35c597, after the layout of runs/backend-5: the RTL of the second freeze
(69bf26e), the tree with gate copies at the taps, three ECO rounds, fill
cells, the merged GDS with its seal ring and fill. That make was started
from an empty build folder and resumed twice after changes to the tree and
ECO scripts, each stage running again when the content of its inputs
changed (runs/backend-5). The sign-off step took 86 minutes, from 06:08 to
07:34, while ``make handoff`` ran beside it.

The verdict was SIGNOFF FAIL: 25 checks passed, the routing check was open
on its 'tool:' row, and four failed.

* slack: every setup and hold item passed. The row of the first freeze's
  setup miss matched nothing and failed for that.
* electrical: every slew, capacitance and fanout item passed. The row of the
  first freeze's SRAM output matched nothing and failed for that.
* record: ``runs/signoff.csv`` still held the figures of runs/signoff-5.
* drc: 10 windows of 800 um under the kit's 25% coverage, 6 on Metal3
  (M3Fil.h) and 4 on Metal4 (M4Fil.h), marked at y = 1,200 um from
  x = 800 to 2,000 um. Every other rule of the main, density and well decks
  passed.

The routing check's top-layer item counted the 45 signal bond pads again,
as on every earlier layout.

The following table compares the run with runs/signoff-5, the first freeze
with its built tree.

==============================  ==================  ==================
Figure                          signoff-5           signoff-6
==============================  ==================  ==================
die                             3,840 x 2,253 um    3,840 x 2,570 um
logic cells (size count)        59,322              96,272
registers                       10,896              14,399
placed cells                    78,928              120,204
utilization                     57.12%              57.20%
setup, func, slow               -0.496 ns           +0.306 ns
setup, shift, slow              +0.350 ns           +0.819 ns
hold, func, worst corner        +0.092 ns (fast)    +0.093 ns (fast)
hold, shift, worst corner       +0.047 ns (fast)    +0.093 ns (fast)
slew and capacitance pins       0 and 1             0 and 0
core_clk insertion, slow        2.464 ns            2.431 ns
clock skew (sign-off's)         0.956 ns            0.758 ns
clock slew                      60 ps               45 ps
wire length                     6.49 m              8.13 m
power, workload                 120.20 mW           141.37 mW
IR drop, VDD                    0.83%               0.76%
DRC windows under coverage      0                   10 (Metal3, Metal4)
==============================  ==================  ==================

LVS, antennas, gate-level simulation, equivalence, the RTL comparison,
coverage (98.26% lines, 96.47% branches) and both mutant sets (93.3% and
95.0%) passed. The power rose with the logic, from the search over
frequency bins and the lag and timestamp correction.

Fill density
------------

The failing windows span the core band between the two bank rows, where
the routing of the demodulator, lanes and correlator is densest. A count on
the final GDS (Metal3 and its fill in windows of 800 um) read 19.0 to
20.9% of drawn Metal3 and 2.2 to 3.0% of fill in the windows from
y = 800 um, and 22.0 to 23.5% on Metal3 and Metal4 together with fill. The
fill script put only 1 um squares at a 1.8 um pitch and 4 um squares into
the gaps of those layers, and the band leaves room for few of them. On the
first freeze the band was 317 um shorter and its windows passed. The fill
script now puts bars along the tracks of Metal3 and Metal4, as it does on
Metal2, and its small squares at the 1.42 um pitch of Metal2 (commit
7e73c77). Its first sign-off run on the refilled GDS was cut off by the
machine's shutdown before its drc check ended, and the release run from an
empty build (runs/release-1) is the first to read it.

Own checks
----------

``make -k own-checks`` ran after the sign-off step on the same database and
parasitics. The four-state reset check passed, and the scan flush traced four
chains of 3,599, 3,600, 3,600 and 3,600 flops (14,399 in all; the head of
chain 2 is the falling-edge ``spi_miso`` flop, so it shifts 3,599 cycles)
with no mismatch. The clock skew check printed its verdict 'met' at the slow
and fast corners. The log of that make, with the skew figures and the grid
current, bank slack, pad table, top-layer and utilization measurements that
followed, was lost with the machine before it was copied, so none of those
figures stands here; runs/release-1 gives them.
