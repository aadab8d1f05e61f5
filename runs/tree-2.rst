=========================================
tree-2: clock gate copies on the new RTL
=========================================

The built ``core_clk`` tree of runs/tree-1 was run on the placement of the
second RTL freeze (69bf26e) in the first ``make signoff`` of that freeze
(runs/backend-5, commit 45596cd), and hold after the tree read -2.31 ns.
The tree stage was changed twice and run again on the same placement. The
intermediate trees were read in scratch sessions that load ``3_place.odb``,
source the tree script and the stock tree builder, and time the result on
the placement estimate without repair.

Cause
-----

The first tree put each clock gate beside one tap, and its branch buffer
drove one region buffer in every region that holds the gate's registers.
On the first freeze that was a few regions a gate. The demodulator now has
33,302 cells spread over the south and centre bands, and its gate
(``u_demod.u_clock_gate``) holds 4,119 registers in 21 regions. Its branch
buffer drove 1.586 pF of wire across the core, and the region buffers behind
it switched 3.26 ns after it at the fast corner. Registers on that branch
clocked up to 3 ns after their neighbours, so the copy from
``u_lanes`` into ``u_demod.u_timing.first_taken`` missed hold by 1.55 ns,
and the repair after the tree stopped at -1.16 ns with RSZ-0064.

Fix
---

``flow/clock_tree.tcl`` now clones a gate whose registers lie in the regions
of several taps, so that each of those taps drives its own copy for its
own regions, on the gate's enable and test enable. Sign-off's equivalence
check takes cloned gates as enables. Two smaller changes followed from the
first trial. A tap that already drives eight loads gets another tap buffer
60 um east of it on the same column buffer, up to eight taps a column,
where the first trial sent the copy to the nearest tap with room, up to
620 um away. A gate's registers in a tap's regions that number under 16
ride on the gate's nearest larger copy, which saves a tap slot and five
buffers each. The second freeze has 20 copies of its 21 gates, and the
west column has two extra taps.

Result
------

The following table gives the three trees on the same placement. The
arrival spread is the range of ``core_clk`` arrivals over the 13,994
register and SRAM clock pins at the slow corner, on the placement estimate
with the tree's own clock-wire figures. Times are in ns.

=================================  ==============  ==============  ==============
Figure                             One gate        Gate copies     Copies, extra
                                   (45596cd)       (99072cf)       taps (19bc682)
=================================  ==============  ==============  ==============
Arrivals, slow                     2.615 to 5.653  2.532 to 3.056  2.566 to 2.960
Arrival spread, slow               3.038           0.524           0.394
Func setup and hold after tree     -0.39, -2.31    -3.30, -0.79    -0.32, -0.78
Func after repair, setup, hold     -0.60, -1.16    not run         +0.30, +0.03
Hold buffers after the tree, func  55 (stopped)    not run         820
Shift hold, before and after       not run         not run         -2.13, +0.03
=================================  ==============  ==============  ==============

The first and third columns' figures after the tree come from the flow's
tree-stage log (``4_1_cts.log``), the spreads and the second column from the
scratch sessions, and the third column's spread from a scratch session on
the flow's ``4_1_cts.odb`` after repair. The second column's setup of
-3.30 ns is the copies' shared enable net before repair, a ``nand2_1``
driving 12 loads over the core; the repair buffers it, and the third tree
met setup after repair with that net. The latest sinks of the third tree are
the demodulator's ``u_search`` registers in the south band, and the earliest
the correlator's code registers beside their tap.

On the routed chip after the first ECO round (runs/backend-5), the project's
skew script (``scripts/measure/clock_skew.tcl``, run by hand on
``5_2_route_eco1.odb`` with the flow's own extraction of that round) reads
the following arrivals over 13,976 register and 18 SRAM clock pins. The
first freeze's built tree read 0.637 ns at the slow corner on sign-off's
extraction (runs/signoff-5).

=========  ==============  ==============  ============  =======
Corner     All pins        SRAM pins       Spread        Limit
=========  ==============  ==============  ============  =======
slow       2.221 to 2.593  2.320 to 2.556  0.372 ns met  0.6 ns
fast       0.983 to 1.141  1.023 to 1.124  0.158 ns met  0.6 ns
=========  ==============  ==============  ============  =======
