====================================
tree-1: a built core_clk structure
====================================

The run took the placed database of runs/backend-1 (RTL of 8f4780e) through
the tree stage and global route with ``flow/clock_tree.tcl`` (4 threads),
and compared the result with the first tree of the same placement.

Cause
-----

The stock tree builder gives each net behind a clock gate a tree whose depth
follows its sink count, and the gates hang near the root. The first tree
reached 3.3 to 4.6 ns of insertion delay at the slow corner, delay cells
ahead of the early gates (``cts_balance.tcl``) narrowed the window only to
0.45 ns a branch, and sign-off read 1.036 ns of skew on the extracted wires
(runs/signoff-3). With ``-clk_nets`` the builder leaves gated and free
branches unbalanced, so it cannot give the structure alone.

Fix
---

``flow/clock_tree.tcl`` builds the whole ``core_clk`` tree before the stock
step: a trunk from the pad to the core centre, three column buffers, eleven
taps on four tap rows, each of the 21 clock gates beside its tap driving one
``sg13g2_buf_16`` with a matching ``buf_1`` and ``buf_16`` stage on the
ungated sinks, a region buffer for each band region, and three levels of
local tree over clusters of eight sinks. The 18 SRAM clock pins are sinks at
the same depth as the flops. Buffer-driving clock nets are routed on Metal4
and Metal5, and the distribution and branch nets get double width and
spacing. The stock builder builds only the two multiplexer trees. The tree
has 1,780 ``buf_16``, 8 ``buf_1`` and 116 buffers behind the multiplexers.

Result
------

The following table compares the two trees on the same placement. The
placement estimate is ``make measure-clock-skew`` without SPEF, with the
platform's clock-wire resistance. The global-route figures come from one
session a corner on ``5_1_grt.odb`` with its route guides. Times are in ns.

====================================  ======================  ======================
Figure                                First tree              Built tree
====================================  ======================  ======================
Insertion, slow, global route         3.347 to 4.297          1.696 to 1.966
Skew, slow, global route              0.949                   0.270
Insertion, fast, global route         1.710 to 2.212          0.709 to 0.834
Skew, fast, global route              0.502                   0.125
SRAM pins, slow, global route         3.472 to 3.640          1.762 to 1.879
Skew, slow, placement estimate        1.260                   1.081
Skew, fast, placement estimate        0.902                   0.930
Func after the tree, setup and hold   -0.72, -0.91            -0.58, -0.80
Func after repair, setup and hold     +0.25, +0.02            +0.30, +0.03
Hold buffers after the tree, func     n/a                     1,224
Hold buffers, shift                   1,044                   554
Global route overflow                 0                       0
Setup and hold at global route        +0.046, +0.031          +0.237, +0.033
====================================  ======================  ======================

The two estimates disagree because the placement estimate charges the
platform's 2.49 ohm/um to the long Metal4 and Metal5 nets. Neither detailed
routing nor extraction was run on this tree, so the skew against the
0.6 ns limit is not yet measured as sign-off measures it, and
``own:clock_skew`` stays in ``signoff/pending``. The latest sinks are gated
groups spread over the core (the demodulator's ``search_lag`` registers lie
about 1,900 um from their gate), which the placement regions are to make
compact. The matching ``buf_1`` is about 0.04 ns faster than the gate at the
slow corner, and the local trees use ``buf_16`` at every level, which is
more drive than a cluster of eight sinks needs.
