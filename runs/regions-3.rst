===================================================
regions-3: bands on the carrier revision (failed)
===================================================

The run placed the RTL of 4ce04e7 (the carrier revision after its second
timing pass) with the placement in bands of runs/regions-2, four threads,
against run p8 of runs/place-7, the free placement of the same RTL. The
scripts were kept on a side branch and are not part of the flow.

Change
------

The bands of ``flow/floorplan.py`` had fixed shares from the first cell
estimate, and the demodulator, now 41,400 cells, no longer fitted the south
band beside capture. The bands are sized from the units' cell area, the
north band keeps a quarter of the free area for the report memories and the
host, and the demodulator's box continues east of capture where it is wider
than the west half.

Result
------

=======================================  =============  ==============
Figure                                   p8             regions-3
=======================================  =============  ==============
core_clk setup WNS, TNS (ns)             -0.871, -9.26  -3.729, -1,165
Failing endpoints                        35             906
HPWL (m)                                 6.710          6.695
Die height (um)                          2,567          2,601
=======================================  =============  ==============

Every failing path but a few starts at the correlator's bank requests
(``u_corr.u_engine.req_a``) and ends in the demodulator: the crossbar
grants a bank in the centre band, its ready enters the demodulator in the
same cycle, and the demodulator's enables spread over its south box, which
spans 2,661 um in x on both sides of capture. In the free placement about
half of the demodulator sits in the centre band beside the crossbar, which
keeps that path short. The kept modules also cost 367 flops that flat
synthesis merges and 68,570 um2 of cells, 34 um of die height.

The placement in bands is therefore not used for the carrier revision. The
run came before the last timing pass, which takes the crossbar's ready off
the measurement's clear and arbitrates from registered bank claims, so the
path is shorter on the frozen RTL, but the ready stays same-cycle by the
specification and the bands were not placed again.
