=====================================================
backend-4: the first freeze with the built clock tree
=====================================================

The run was ``make signoff`` with eight threads from an empty build folder
on commit 69f5ada: the RTL of the first freeze (8f4780e), the built
``core_clk`` tree of runs/tree-1 and the three ECO rounds of runs/backend-3.
It ran beside the placement and function runs of the carrier revision, so
its times are longer than on an idle machine.

Placement reproduced place-5 exactly (-0.369 ns). The tree took 3 minutes
and global routing 18, and global route ended with setup at +0.237 ns and
hold at +0.033 ns after repair, with no overflow. Detailed routing took 90
minutes and ended with no violation.

===========  =========  ==================  ==================  =========
Round        Minutes    Setup before        Setup after repair  Diodes
===========  =========  ==================  ==================  =========
ECO 1        59         -1.004 ns, 148 end  +0.281 ns           2
ECO 2        42         -0.532 ns, 25 end   +0.339 ns           80
ECO 3        38         -0.494 ns, 3 end    +0.349 ns           10
===========  =========  ==================  ==================  =========

Each round's repair reached about +0.3 ns before its reroute, and the
reroute gave the carrier tracker's input path back. The flow's report on
the final extracted wires (``eco_report.log``) reads:

::

  eco_report: mode func
  worst slack max -0.50
  worst slack min 0.09
  u_core.u_corr.u_carrier.x[22]$_DFFE_PN0P_/D   10.55   11.05   -0.50 (VIOLATED)
  eco_report: mode shift
  worst slack max 0.35
  worst slack min 0.05

No slew pin is over its limit in either mode. One capacitance pin is,
the report memory's ``A_DOUT[18]`` at 0.07 pF against 0.06 pF in both modes,
which the ECO rounds left because they buffered only nets driven by
standard cells (this line of the report was first missed, and the record
said that no pin was over). Every other setup path has +0.19 ns or more. The one miss is the path that the
second freeze removes with a register stage ahead of the normalization
(runs/place-7). Fill, merge, seal ring and the final report took 18
minutes. The layout picture ``runs/routed.png`` is of this run.
