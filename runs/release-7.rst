======================================================================
release-7: release 1.4 with the ring's TopMetal2 lines 5 um apart
======================================================================

The core ring of release 1.4's layout in runs/release-6 had its VDD and VSS
lines, 10 um wide, 4 um apart on both top metals. On TopMetal2, which
carries the ring's south and north sides, that breaks the kit's
recommended rule TM2.bR: 5 um beside a line wider than 5 um over a
parallel run of more than 50 um. Its two markers lay at (1920.00, 352.44)
and (1920.00, 2217.96), the middle of the 4 um gap on each side. Sign-off's
drc check passed it. Commit 7f49f66 sets the ring's spacing to 4 um on
TopMetal1, which has no such rule, and 5 um on TopMetal2
(``flow/pdn.tcl``), so that the TopMetal2 lines move and nothing below
TopMetal2 does.

This run built the chip with the flow of commit 7f49f66 in a new checkout
with ``build/`` an empty folder, by ``make synth``, ``make floorplan`` and
then ``make gds`` in one piece at the committed thread counts (4 up to
placement, 12 from the tree on), from 17:07 UTC on 2026-12-26. The RTL is
release 1.4's (commit cedfec2), unchanged. Sign-off was run in the same
checkout by

    signoff run signoff/lanyard_rx.toml -j 14 --record --out build/signoff/lanyard_rx

The kit's rule
--------------

The kit's deck checks TM2.bR by comparing the TopMetal2 layer with its own
wide part (``sep`` against the layer opened by 2.5 um). A probe outside
the repository drew this run's floorplan with the ``flow/pdn.tcl`` of
3f23912 and of 7f49f66, and wrote the TopMetal2 boxes of the supply nets and
bond pads of each to a GDS of that layer alone. On both, and on a GDS of two
separate 10 um by 100 um lines 4 um apart, the kit's ``run_drc.py --table=topmetal2`` found no marker, in deep
and in flat mode, and KLayout 0.30.8's ``separation_check`` of a layer
against its wide part found no pair on the two lines. The space check
within the layer found the one pair of the two lines, and on the old ring
exactly the two markers above.

``scripts/measure/wide_space.py`` (commit 3a6c701, ``make
measure-wide-space``) therefore measures the rule on the final GDS: facing
TopMetal2 edges under 5 um apart with a projected run over 50 um, where one
edge bounds a line wider than 5 um over more than that run. Its bad input
in ``make measure-selftest``, the south side of the old ring, fails with
``MISSED TM2.bR at (1920.00, 352.44): 4.00 um over 3131.84 um``. On the
floorplans it read:

================================  =======  ==================================
TopMetal2 of                      Markers  Where
================================  =======  ==================================
3f23912's ring (4 um)             2        (1920.00, 352.44), (1920.00, 2217.96)
7f49f66's ring (5 um)             0
================================  =======  ==================================

Stages
------

The stage times are those of the result files and logs. The machine also
ran the CI of runs/ci-11 from 17:15 to 17:27.

=============================  ================  =========================================
Stage                          Time (UTC)        Note
=============================  ================  =========================================
synthesis                      17:07 to 17:11
floorplan, pads, grid          17:12, 36 s       ring lines 5 um apart on TopMetal2
global and detailed placement  17:14 to 17:23    -0.010 ns core_clk setup, as in
                                                 runs/release-5
clock trees                    to 17:30          +0.28 ns after the tree's repair
global route                   to 18:23          no overflow, 10.71 m, repair to -0.936 ns
detailed route                 to 19:23          0 violations, 8.31 m
ECO rounds 1 to 6              19:24 to 21:38    5,823, 2,760, 874, 430, 85 and 258
                                                 touched nets, as in runs/release-5
ECO round 7                    21:38 to 21:53    271 buffers removed, 5 sized up, 536
                                                 touched nets
ECO round 8                    21:54 to 22:07    6 cells sized up, 98 touched nets,
                                                 +0.09 ns, as in runs/release-6
final report, fill, GDS        22:08 to 22:29    with the pictures
sign-off                       22:29 to 23:33    about 3,880 s at 14 jobs
=============================  ================  =========================================

Every figure that the flow printed up to the sixth round equals that of
runs/release-5, whose rounds ran on the same netlist with the same thread
counts: the signal routes lie on Metal2 to Metal5, which the ring's
TopMetal2 lines do not touch.

Verdict
-------

Sign-off read SIGNOFF OPEN: 28 checks passed, the routing check's
top-layer item was open on its 'tool:' row of ``signoff/pending`` (the 45
signal bond pads, as in every release run), and frozen, rebuilt, levels,
faults and record were not applicable (record because ``--record`` wrote
``runs/signoff.csv``). The lock check passed, as the locked folder lay
beside this checkout.

::

  PASS  slack        39 of 39 items passed, 340 s
  OPEN  routing      5 of 6 items passed, 1550 s
        fail top_layer: 45 nets above Metal5: core_clk on TopMetal2 at 1640.000 2465.000 um, ...
  PASS  drc          3 of 3 items passed, 2453 s
  PASS  gatesim      24 of 24 items passed, 2518 s
  PASS  lvs          25 of 25 items passed, 3567 s
  PASS  rtl          7 of 7 items passed, 3875 s
  SIGNOFF OPEN lanyard_rx (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The drc check's log shows the main deck running with its recommended rules
and executing TM2.bR, with no marker, as on the old ring. The 17 recorded
figures equal those of runs/release-6 (``--record`` left
``runs/signoff.csv`` unchanged): functional setup +0.094 ns at the slow
corner, hold +0.098 ns, cell area 2.1043e6 um2, wire length 8.3384e6 um,
power 131.71 mW.

Own checks
----------

Beside sign-off, ``make handoff`` wrote its 11 views in ``build/handoff``,
and ``make -k xcheck xcheck-selftest scan-flush scan-flush-selftest`` ended
with exit status 0, every bad-input case failing as expected; the scan
flush shifted four chains of 3,873 and 3,874 flops. After sign-off's
extraction was written, ``make -k measure`` ended with ``measure: all
met``: utilization 53.70% at the floorplan and 60.10% final, ``core_clk``
skew 0.449 ns slow and 0.192 ns fast, grid current 0.559 of the limit on a
VSS Metal1 rail, bank slack met with bank 0 the farthest at 2,015 um, the
pad ring met, no net on TopMetal1 or TopMetal2, and ``TM2.bR: 0 markers:
met`` on the final GDS. ``make measure-selftest`` passed every bad input,
the old ring's south side among them. ``make measure-top-layer`` had found
no net above Metal5 before sign-off ended.

Not run
-------

The kit's extra rule decks; ``make doc-tables`` (the pad and bank tables
keep the name release-6, whose figures this run repeated); ``make
signoff`` as one command; and a check of the other recommended rules of the
kit's deck on a bad input.
