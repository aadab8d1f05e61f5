====================================================
signoff-8: release 1.0 built again, record compared
====================================================

The run was made in a fresh clone of commit 93a0cf3, whose flow, RTL and
constraints are those of release 1.0 (7e73c77), with ``build/`` linked to an
empty folder, by

    make signoff SIGNOFF_JOBS=10

and then ``make handoff``. Unlike runs/release-1 it ran without
``--record``, so the record check compared every figure with
``runs/signoff.csv``. It also ran sign-off 1.6d, against whose routing check
the top-layer 'tool:' row was tried again. The flow ran at its committed
thread counts.

``make signoff`` ended with exit status 0 after 12,583 s (3 h 30 min, from
16:43 to 20:13 UTC on 2026-12-22), and ``make handoff`` after 173 s. The
stages took: synthesis 3 min, global placement 6, the tree 3 and the shift
hold repair 1, global route 8 with no overflow, detailed route 37, three ECO
rounds from 17:44 to 19:04, the final report 5, and fill, merge and seal
ring until 19:19. The sign-off step took about 2,430 s, and the own checks
followed. The machine was faster than that of release-1 (4 h 04 min).

Verdict
-------

SIGNOFF OPEN (not signed off): 29 checks passed, and the only open item is
the routing check's top-layer item, which still counts the 45 signal bond
pads as nets above Metal5 under sign-off 1.6d:

::

  OPEN  routing      5 of 6 items passed, 751 s
        fail top_layer: 45 nets above Metal5: core_clk on TopMetal2 at 1640.000 2465.000 um, ...
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF OPEN lanyard_rx (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The record check passed on all 19 figures, each equal to the value that
release-1 recorded. Every figure of the release-1 table came out the same,
the routed picture is the same file as ``runs/routed.png`` byte for byte,
and ``make doc-tables DOC_RUN=release-1`` on this layout wrote
``doc/pad_table.rst`` and ``doc/bank_slack.rst`` unchanged.

The run read out the following figures, which the release-1 record does not
give.

=====================================  ===========================================
Figure                                 signoff-8
=====================================  ===========================================
IR drop, VSS                           0.64% (7.69 mV)
recovery, worst                        +1.937 ns at slow
removal, worst                         +0.309 ns at fast, ``spi_cs_n`` to MISO flop
output setup, worst                    +3.271 ns at slow, ``spi_miso``
output hold, worst                     +2.534 ns at fast, ``irq``
SPI port registers, clock spread       0.725 ns at slow (limit 1.2 ns)
=====================================  ===========================================

Own checks
----------

Every own check of ``make own-checks`` passed with the figures of
runs/release-1, and each bad-input case failed as expected: the four-state
check (3,004 samples, none unknown), the scan flush (chains of 3,599,
3,600, 3,600 and 3,600 flops, 3,799 or 3,800 bits through each with no
mismatch), utilization 52.20%, ``core_clk`` skew 0.371 and 0.164 ns, grid
current 0.535, bank slack met with bank 4 farthest at 1,879 um, the pad ring
and no net wired on TopMetal1 or TopMetal2.

Hand-off views
--------------

``make handoff`` wrote its 11 views with the sizes of runs/release-1. The
three SPEF files equal sign-off's parasitics apart from their date line. The
model sessions read setup +0.31 / +2.96 / +3.66 ns and hold
+0.24 / +0.15 / +0.09 ns at the slow, typical and fast corners.

Stricter antenna deck
---------------------

A stricter copy of the kit's antenna deck, in which a diode counts only on
the layers that already join it, was written outside the repository by

::

  D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
  sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
      -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > /tmp/strict.drc
  klayout -b -r /tmp/strict.drc -rd input=6_final.gds -rd topcell=lanyard_rx -rd threads=4 -rd report=antenna.lyrdb

It ran on the final GDS in 1,523 s and reported no marker in any of its
rules (Ant.a to Ant.i). ``make signoff`` does not run it.

Not run
-------

The kit's extra rule decks.
