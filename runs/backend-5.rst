=================================================
backend-5: the second freeze to the routed chip
=================================================

The run was ``make signoff FLOW_CORES=8 BACKEND_CORES=12`` from an empty
build folder on the second freeze (RTL of 69bf26e), started on commit
45596cd, whose ECO buffers an SRAM output over its capacitance limit and
passes a clean round on unchanged. Synthesis and placement reproduced
place-7 exactly (-0.221 ns, -0.305 ns TNS, 3 endpoints, 54% by the flow's
count). Global placement took 16 minutes at eight threads.

The tree stage then read hold -2.31 ns after the tree and stopped at
-1.16 ns after repair, because one gate stage served the demodulator's
4,119 registers across the core. The run was stopped in global routing,
the tree script was changed twice (runs/tree-2), and ``make signoff`` was
started again on commit 19bc682, from the placed database. Later commits
of this record changed only the bench, documents and records.

A stray ``make`` call with ``FLOW_SDC`` set on its command line, made for a
timing query in the same checkout, synthesized the chip again at 23:27 and
began its placement before it was stopped. The routing run in progress was
not affected, since it had read its database. The new netlist equals the
synthesis of runs/place-7 once the folder names are taken out. The four
constraint files of synthesis and floorplan that the stray call wrote from
the wrong SDC were replaced by those of place-7, which equal this run's
placement constraints, and the rewritten files were dated back behind the
placement, so that ``make`` takes them as built. The global placement log of
this run was overwritten by the stopped one.

Tree and global route
---------------------

The tree stage with gate copies took 16 minutes. After repair, func setup
was +0.30 ns and hold +0.03 ns with 820 hold buffers, and shift hold went
from -2.13 to +0.03 ns with 223. Global routing took 23 minutes with no
overflow (Metal2 38%, Metal3 40%, Metal4 14%, Metal5 21% of the derated
resources) and 10.45 m of wire. Its repair reached setup +0.111 ns with 5
endpoints under the 0.3 ns margin and hold +0.031 ns with 52 buffers, and
411 diodes cleared its antenna check.

Separate sessions on ``5_1_grt.odb`` with its route guides, with both
corners and with the slow corner alone, read func setup +0.24 ns and hold
-0.65 ns, and shift hold -0.65 ns too. The hold
misses are bank write data into the SRAMs at the slow corner, whose hold
time there is about 1.0 ns, with the bank clock 0.2 ns after the data's
launch. The flow's own repair read these pins at -0.23 ns at worst and did
not show the rest. The cause is in those sessions: their logs carry
GRT-0008, the tool's warning that parasitics cannot be estimated from a
guide file read back with ``read_guides``, so their figures were not taken
on the global routes at all. They are not global-route readings and stand
for nothing. The ECO rounds time hold on the extracted wires, as sign-off
does.

Detailed route
--------------

Detailed routing took 75 minutes at twelve threads, with one antenna round,
and ended with no violation, no antenna violation and 8.14 m of wire.

ECO rounds
----------

The first ECO round took 61 minutes. On the extracted wires of the raw
route it read func setup -2.91 ns (TNS -204 ns), hold -0.01 ns and 142 nets
over a slew or capacitance limit. The worst paths ran from the unit resets
of ``u_regs`` through single gates whose nets the router had taken round the
bank rows (0.37 pF on a ``nor2_1``, 4.7 ns of slew). The round put 143
buffers beside drivers, 72 more in ``repair_design``, resized 34 cells and
added 9 buffers for setup and 448 hold buffers, touched 7,116 nets and
routed them again with no violation after two antenna rounds. Of those
nets, 3,498 have wires that end in an extended point, which the router
reads back as non-orthogonal, so every round routes them again whether
repaired or not (count taken on ``5_2_route_raw.odb``). The second
round's extraction of that result read:

=====================  ==================  ==================
Figure                 Raw route           After round 1
=====================  ==================  ==================
Func setup             -2.911 ns           -0.751 ns
Func hold              -0.011 ns           +0.063 ns
Shift setup, hold      +0.812, -0.011 ns   +0.853, +0.063 ns
Nets over a limit      142                 7
=====================  ==================  ==================

The setup misses after the first round are the decoder's clock gate copies
(``u_dec.u_clock_gate``), whose enable runs from ``u_regs`` in the east
half to copies beside the west taps through ``buf_1`` stages at 1.7 ns of
slew, and one ``data_start`` bit at -0.05 ns. The enable of a copy beside a
tap is due at the tap's clock, about 1.6 ns before a register's, so a gate
copy far from its enable's source has the shortest budget of the chip.
Three of the seven nets over a limit were bank SRAM outputs, which the
second round buffered beside their pins.

The second round stopped inside its setup repair after 40 moves with
GRT-0703 (a pin of a changed net that its global route does not reach), and
the make stopped with it. The ECO now leaves buffer removal out of the setup
repair and lets a round go on when that error comes (commit 6dffa22).
Since the script is an input of every round, the first round ran again
from the raw route, and it made the same repair as before (the same input
figures, 448 hold buffers and 7,116 touched nets), since its setup repair
had removed no buffer.

The make was stopped with the session in the second round's reroute, and
was started again in the next session on commit e35c597 in the same build
folder. It kept every stage up to the first round, whose inputs had not
changed, and ran the second round from its start. That round took 60
minutes with the same repair as the stopped one: 7 buffers beside drivers,
three of them beside bank SRAM outputs, 111 buffers and 17 resized cells in
``repair_design``, 4 buffers and 12 resized cells for setup without a
GRT-0703 stop, and 11 and then 41 hold buffers. On its estimate the setup
repair reached +0.21 ns. It touched 4,555 nets, routed them again with no
violation after two antenna rounds. The third round's extraction of the
result read func setup -0.604 ns (TNS -3.80 ns, 48 endpoints), hold
+0.061 ns, shift setup +0.818 ns and no net over a limit.

The gate copies now miss by 0.12 ns at most. The worst paths are new, and
the second round made them. The first round had put a ``buf_8``
(``eco_func_drive_3145185``) beside the decoder's unit reset copy
(``u_regs.g_unit_reset[5].copy``) for ten loads, two over the fanout limit
of eight. The second round's ``repair_design`` mended the fanout with a
``buf_1`` (``fanout45885``) behind it, which drives 0.225 pF on the routed
wires at 1.42 ns of slew and adds about 1.45 ns to the reset's way through
eight more placement buffers to the decoder's ``prefetch`` registers.
On the first round's wires ``prefetch[55]`` had +0.849 ns; on the second
round's it has -0.604 ns. The round's setup repair timed the new net on its
placement estimate and saw no miss. Two changes in the ECO follow from this
and are not yet made: a buffer beside a driver must split its loads within
the fanout limit, and a buffer that ``repair_design`` adds must be sized on
its load after the reroute, or a round's last step must be a resize on the
extracted wires that touches no route.

The third round took 39 minutes. On its input it read the figures above,
and it put 7 buffers into 191 nets in ``repair_design``, 3 buffers and 8
upsized cells for setup, 15 hold buffers in func and 6 in shift, touched
3,679 nets and routed them again with no violation or antenna violation.
The report on its routed wires (``eco_report.log``, flow extraction in the
sign-off manner) reads:

=====================  ==================  ==================
Figure                 After round 2       After round 3
=====================  ==================  ==================
Func setup             -0.604 ns           +0.31 ns
Func hold              +0.061 ns           +0.09 ns
Shift setup, hold      +0.818, +0.061 ns   +0.82, +0.09 ns
Nets over a limit      0                   0
=====================  ==================  ==================

The only pins that the report lists over a slew or capacitance limit are
the pad pins of the six outputs, which the constraints load with 10 pF off
chip. The worst setup endpoints are a demodulator search register and bank
read data, all at +0.31 ns. This round fixed the reset tree's miss, but
nothing in the ECO keeps a round from making new misses of that kind, so
the figures of each round depend on which nets its reroute moved.
