==========================
Lanyard-RX: Verification
==========================

1 Reference Model
=================

1.1 Structure
-------------

The reference model is a Python package in ``model/``, written from the
specification and the interface document alone. Its transmitter and channel
turn a blink description into the sample words of the front end, and its
receiver runs the specified algorithm over those words to give the reports
that the chip must deliver over ``REPORT_DATA``. The testbench does not run
Python. It reads the case files of section 2, which the model writes.

The modules are listed in the following table.

===============  ==========================================================================
Module           Content
===============  ==========================================================================
phy.py           preamble code, SFD, PHR with SECDED, convolutional code, GF(64),
                 Reed-Solomon (63,55) encoder and decoder, payload framing, record sizes
channel.py       BPM-BPSK transmitter, multipath channel, carrier offset and tag clock,
                 noise, AGC, 3-bit quantizer, sample word packing
receiver.py      capture rotator, carrier bins, accumulation blocks, correlator, SFD
                 search with its fingers, carrier measurement, lag movement, window
                 pass, first path, drift correction, soft values, Viterbi decoder,
                 report words, and the event timeline that orders them in core_clk
                 cycles
caseio.py        case file reading and writing, report fields, report comparison, and a
                 listing of a case (``python3 model/caseio.py tests/cases/workload``)
gen_cases.py     the cases, their timing sweep and their files
spec_checks.py   preamble-length and carrier-offset limits of the specified receiver
offset_rates.py  detection and decoding rates against carrier offset (section 3)
align_levels.py  20 ppm against 0 Hz timestamps by chip amplitude at the quantizer
                 (``make align-levels``, about 11 minutes on three processes)
===============  ==========================================================================

1.2 Transmitter and Channel
---------------------------

A blink is described by its payload bytes, its preamble length, its start
chip in the stream, its channel paths (delay in chips, fractional, and complex
gain) and its carrier offset in hertz. The transmitter builds the chips of
sections 2.2 and 2.3 of the specification: the preamble symbols, the SFD, the
21 PHR symbols and the N payload symbols, with burst chips of +1 or -1.

Each path filters the chips with a raised-cosine pulse of roll-off 0.5,
truncated at 8 chips on each side and sampled at the path's fractional delay,
and scales them by the path's gain. The carrier offset rotates the blink by
exp(j 2 pi f t). The tag's chip clock follows its carrier, so the chip
instants of a blink are scaled by 1/(1 + f/6,489.6 MHz) from its first chip
on, and the pulses drift against the anchor's chips. Complex Gaussian noise is added with the case's standard
deviation per component, in units of a chip on a path of gain 1. The AGC is a
fixed gain per case that brings the strongest blink's preamble power plus the
noise power to 1.7 LSB rms per component. Each component is then rounded and
clipped to the 3-bit range -4 to 3, and five samples are packed into each word
as section 2.1 places them, with ``smp_sync`` in bit 30.

1.3 Receiver
------------

The receiver follows sections 4.1 to 4.6 of the specification and applies
every bit-level rule that they give: the rotator table and its five phase
bits, 16-bit accumulator words, the magnitude max + min/2, the noise level as
the magnitude sum divided by 512, the detection level over the peak's phase,
the first-path threshold, the tracking's value at the previous peak lag, the
interpolation fraction, the bin order, the bin fix, the carrier measurement,
the finger references, the lag movement, the drift correction, the SFD test
with its symbol energy, the soft-value quantizer, the branch
metric, SECDED, the Reed-Solomon code and the report layout.

Whether a blink is received depends on when blocks end, when passes finish
and when the demodulator is idle, so the model also orders these events in
``core_clk`` cycles. Sample word i reaches the core at cycle i/r, where r is
the number of words per core cycle (1.0 with ``smp_clk`` at the ``core_clk``
period, 0.868 at 10.016 ns). The cycle counts that the specification leaves
to the RTL are taken from the following table, and every case is checked over
the swept range (section 2.3).

=============================================  ==========  =====================
Cycle count                                    Nominal     Swept
=============================================  ==========  =====================
last block write to ``block_done``             9           9
full correlation pass at L = 16                4,100       4,070 to 4,450
last SFD code chip to the SFD decision         4           2 to 40
SFD decision to acquisition restart            700         500 to 1,000
acquisition enable, as a sample word index     0           0 to the case's limit
=============================================  ==========  =====================

1.4 Open Choices
----------------

Where the specification states a result without its arithmetic, the model
makes the choice in the following table, and the case sweep repeats every case
with the alternative. Every case keeps its R0 and payload words exactly under
all of them, and its timestamps and amplitudes within the case tolerances.

=========================================  ====================================  ===============================
Open point                                 Model                                 Alternative swept
=========================================  ====================================  ===============================
noise level reported and used in T         last full pass finished before the    pass of the detection given to
                                           SFD decision                          the demodulator
carrier tracking update                    round(dphi/2pi x 2^24 / (S x 508))    truncated, and one LSB either
                                                                                 side
min/2 in the magnitude                     truncated                             exact
peak_w FP_THRESH/32                        truncated                             exact
4-bit data reference g                     smallest arithmetic shift that fits   shift by the bit length of the
                                           both parts in -8 to 7                 larger part minus 3
block length after a SYNC                  S position-zero crossings             S x 508 chips
hard c0 for the PHR length                 1 when abs(y1) > abs(y0)              1 when v0 > 0
carrier measurement step                   rounded from the exact phase          truncated
drift correction K                         rounded, as specified                 truncated
=========================================  ====================================  ===============================

The model also assumes the following without sweeping them. Data symbol 0 of
a Reed-Solomon block is the highest-degree coefficient. Sample k of a word is
rotated with the phase accumulator before that chip's own step. A tie for the
correlation peak goes to the lowest lag. The SFD search correlates the first
symbol whose chip 0 is read after the detection, tests only once it holds
eight values, and gives up on the 64th value. ``CTRL.rx_en`` set again
starts block 0 at the next position 0.

Section 4.6 fixes the Viterbi decoder's traceback (the whole frame from state
0) and its tie rule (the predecessor whose oldest bit is 0), and the model
follows both. The sweep still repeats every case with a traceback of 32 and of
64 symbols and with the other tie rule, so that no case rests on them.

1.5 Timestamp Accuracy
----------------------

The ground truth of a blink is the arrival, on its first path, of its first
PHR chip, counted like the timestamp from the last SYNC in units of 1/128
chip. For a tag with a clock offset the first PHR chip arrives at the tag's
own timing, which the ground truth follows. Over the cases of section 2 other
than errors, the model's timestamps lie 100 to 172 units (0.78 to 1.34 chip,
1.6 to 2.6 ns) before the ground truth (``make cases``). In errors the first
path is a quarter of the second and falls below the threshold, so its
timestamps lie 140 and 158 units after the ground truth, on the second path.
This is a property of the specified first-path rule. The threshold of a
quarter of the window peak is crossed on the rising side of the first path's
pulse, and linear interpolation between lags one chip apart places the
crossing earlier still. A lone path at an integer delay is timestamped 96
units early (``tests/model/test_receiver.py``). The error changes with the
sub-chip delay of the first path and with its strength against the peak, by
46 units over these cases, so it is not removed by a constant correction.

1.6 Model Tests
---------------

``make model-test`` runs pytest over ``tests/model``, which takes about 85
seconds. The test files are listed in the following table.

====================  ======================================================================
File                  Checks
====================  ======================================================================
test_coding.py        code autocorrelation, SFD test alignment, PHR layout, SECDED on every
                      single and double error, Viterbi, Reed-Solomon roots and correction of
                      up to four errors, symbol counts, record, queue and ring sizes, block
                      length formula, bank map
test_receiver.py      rotator range and direction, soft values, reference reduction, first
                      path interpolation, a clean blink end to end, word packing
test_cases.py         committed case files equal a fresh generation, case file structure and
                      size, the sweep passes on a good case and rejects a lost blink, the
                      report comparison rejects each wrong field, the alignment check
                      rejects a pair beyond its tolerance, and a waived case still
                      rejects a lost blink
test_spec_claims.py   preamble lengths over all 44 block alignments, carrier tracking
test_offset.py        bin order and ``BINS`` range, blocks stepping through the bins, the
                      shortest preambles at the edges of the range, one bin at 11 kHz and
                      not at 130 kHz, the lag following a 20 ppm tag over a 127-byte blink,
                      the drift rounding, the correction arithmetic, two block alignments
                      of one blink within T_align, the correction with a peak estimate, a
                      soft reset in mid-search, the carrier measurement over residuals up to
                      11.8 bins and its limit, strong blinks at plus and minus 20 ppm
                      detected 5.8 bins away, no lag move inside the measurement, the block
                      in progress abandoned at a time-out and at frame end, the post-fix
                      block in the abandoned block's accumulator, the step count cleared
                      by a ``BINS`` write, the limited timing start value, K at 96 and 134
                      symbols, and the timestamp at 20 ppm against 0 Hz
====================  ======================================================================

One test is expected to fail and is marked so (``xfail``, strict): the claim
of section 7.2 that a 128-symbol preamble is received in every alignment but
one (finding 1 of section 3).

2 Test Cases
============

2.1 Files
---------

Each case is a folder ``tests/cases/<case>/`` with three files in
``$readmemh`` format. The first line of each is
``// generated by model/gen_cases.py, do not edit``, and every other line is
one 32-bit word in hex.

* ``samples.memh``: word i is sent on rising edge i of ``smp_clk``, with
  ``smp_data`` in bits 29 to 0 and ``smp_sync`` in bit 30. Word 0 carries SYNC
  in every case.
* ``expect.memh``: the expected reports in order, each as the chip delivers it
  over ``REPORT_DATA`` (R0 to R3, then the payload words).
* ``info.memh``: the words of the following table.

==========  ===================================================================================
Word        Content
==========  ===================================================================================
0           number of sample words
1           number of expected reports
2           timestamp tolerance in 1/128 chip
3           amplitude tolerance in percent
4           ``smp_clk`` period in ps that the case is meant for (0 for any)
5, 6, ...   for each blink in order: the sample word that holds its last payload chip, then
            1 if the blink must be reported or 0 if it is expected lost
next        0xFFFFFFFF, which ends the blink list
e0          ``DET_THRESH`` to program, or 0xFFFFFFFF to keep the reset value
e1          ``FP_THRESH`` to program, or 0xFFFFFFFF to keep the reset value
e2          ``CARRIER`` to program before the first word, or 0xFFFFFFFF to keep 0
e3          ``EVENTS`` expected after the last word (detections in bits 15-0, SFD time-outs
            in bits 31-16)
e4          frames dropped expected after the last word (``BLINKS`` bits 31-16)
e5, ...     for each blink in order: the sample word that holds its first preamble chip
limit       acquisition limit: ``CTRL.capture_en`` and ``CTRL.rx_en`` must both be set before
            this sample word reaches the core (they may be set before word 0)
last        ``BINS`` to program, or 0xFFFFFFFF to keep the reset value 1
==========  ===================================================================================

The ``BINS`` word follows the acquisition limit, so a reader that stops at the
limit still reads the older layout. The testbench does not read it yet, and
it runs the cases search_high and search_low with one bin, where their
blinks are lost.

The acquisition limit assumes that no word reaches the core between the
setting of ``CTRL.rx_en`` and word 0, because the SYNC of word 0 would then
fall inside a block.

The last payload chip of a blink is the last chip of its last coded payload
symbol, which is the second tail symbol with its empty half, on the strongest
path (transmitted chip plus that path's delay rounded to a whole chip). The
first preamble chip is taken on the first path, with its delay rounded down.

R0 is expected exactly, reserved bits included. The timestamp in R1 and R2
must lie within the timestamp tolerance of the expected value, modulo 2^47.
Each of the first-path amplitude, the peak amplitude and the noise level must
lie within the amplitude tolerance, as a percentage of the expected value. The
payload words are expected exactly.

The cases track_write, far_bin, lag_move, restart_late, tail_search,
silent_gap and silent_low also hold ``sent.memh``, and the testbench checks them against
that file alone. Its first word is a mask of the R0 bits that must match, and its second the
timestamp tolerance in 1/128 chip. Each blink's report then follows as the
specification requires it: R0 with the report length, the payload length and
no flag set, the arrival of the first PHR chip on the first path as the
timestamp in R1 and R2 with the first-path amplitude 0, R3 as 0, and the
payload words as sent. The ``expect.memh`` of these cases,
and the report count, ``EVENTS`` and dropped count of their ``info.memh``,
come from the model and are not read by the bench.

2.2 Cases
---------

Most cases use one of three two-path channels, given by delay in chips and
gain magnitude. Channel A has a first path weaker than the second: 0.3 chip at 0.5
and 2.6 chips at 1.0. Channel B has 0.2 chip at 1.0 and 3.7 chips at 0.45.
Channel C has 0.4 chip at 1.0 and 2.9 chips at 0.5. The last eight cases of
the table use a single path at delay 0 or the channels D to H given with
them below. Except in the cases from search_high on, every blink has a
128-symbol preamble and the default registers (``DET_THRESH`` 0x18,
``FP_THRESH`` 8, ``CARRIER`` 0, ``BINS`` 1). The cases are listed in the
following table.

=============  ========  =======  =======  =======  =======  ===================================
Case           Period    Words    Core     Channel  Noise    Blinks
               (ps)               cycles
=============  ========  =======  =======  =======  =======  ===================================
workload       8,695     38,289   38,289   A        0.3      12 and 12 bytes, 1,858 words apart
long_short     10,016    50,812   58,532   B        0.3      127 and 12 bytes, 1,169 words apart
sync_mid       8,695     38,089   38,089   C        0.4      12 and 12 bytes, SYNC between them
carrier        8,695     18,627   18,627   C        0.4      12 bytes, carrier offset 1,200 Hz
noisy          8,695     18,627   18,627   C        1.2      12 bytes, two Reed-Solomon corrections
slow_host      8,695     57,966   57,966   A        0.3      three of 12 bytes, 1,848 words apart
errors         8,695     see 4.5  see 4.5  varies   varies   PHR and symbol errors injected
queue          8,695     see 4.5  see 4.5  varies   varies   five 127-byte blinks, wrap of the queue
search_high    8,695     162,333  162,333  C        0.4      12 and 127 bytes at +130 kHz, 13 bins
search_low     8,695     162,333  162,333  B        0.4      12 and 127 bytes at -100 kHz, 13 bins
one_bin        8,695     18,627   18,627   C        0.4      12 bytes at +8 kHz, one bin
one_bin_weak   8,695     18,627   18,627   C        0.4      as one_bin at 0.8 of the gain
one_bin_round  8,695     18,627   18,627   C        0.4      as one_bin at +9,943 Hz
tag_drift      8,695     40,445   40,445   B        0.4      one 12-byte blink twice at 20 ppm
strong_peak    8,695     46,101   46,101   single   0.3      12 bytes at 0.3 of the gain, then 12
track_paths    8,695     29,892   29,892   G        0        54 bytes, ``FP_THRESH`` 12
track_write    8,695     47,685   47,685   single   0        12 bytes at +300 units, one bin
far_bin        8,695     127,990  127,990  single   0        12 bytes at +4,362 units, 13 bins
lag_move       8,695     27,711   27,711   single   0        12 bytes at +4,128 units, one bin
restart_late   8,695     32,974   32,974   D        0.16     31 bytes, one bin
tail_search    8,695     52,697   52,697   E, F     0        16 and 29 bytes, ``FP_THRESH`` 10
silent_gap     8,695     49,978   49,978   H        0.033    20 and 33 bytes, 44,758 chips apart
silent_low     8,695     49,289   49,289   H        0.034    as silent_gap, ``DET_THRESH`` 8
noise_lag      8,695     22,706   22,706   single   0.063    12 bytes after noise, ``DET_THRESH`` 8
=============  ========  =======  =======  =======  =======  ===================================

The cases hold about 12.1 MB together. The errors and queue cases, which
inject errors at the transmitter (``Blink.phr_errors``,
``Blink.symbol_errors``), are described with the runs that use them in
section 4. Except in noisy, every soft value of every
blink carries the sign of the pair that was sent, so no Viterbi choice can
change a report. Notes on each case follow.

* workload: the second blink's last payload chip is in word 38,169, so both
  reports can be read over SPI well before core cycle 50,000. A separate full
  rate case is not needed, because workload already runs ``smp_clk`` at the
  ``core_clk`` period with the blinks as close as the acquisition allows
  (section 2.4).
* long_short: runs at the front end's rate. The 127-byte report has 36 words.
* sync_mid: a second SYNC is on word 19,319, 813 words after the first blink's
  last payload chip, and the second timestamp counts from it.
* carrier: carrier tracking sets ``CARRIER`` to 40 (the offset gives 40.3)
  after the second detection, before the SFD.
* noisy: the PHR is received without error, and the Reed-Solomon decoder
  corrects two symbols (R0 bits 15-8).
* slow_host: four reports wait in the ring for a host that reads late. The
  ring and the frame queue are far from full with 12-byte blinks.
* search_high and search_low: ``BINS`` 13, preambles of 673 symbols (section
  7.2 of the specification), the 127-byte blink 15 symbols after the 12-byte
  one. Each blink is first detected in a bin away from its own and moved by
  the carrier measurement. In search_high the blinks are detected in bins +2
  and +3 and ``CARRIER`` is moved to 4,399 and 4,357 (the offset gives
  4,369). In search_low they are detected in bins +1 and -1, 4.5 and 3.5 bins
  away, and moved to -3,359 both times (the offset gives -3,361). The tracking
  then holds ``CARRIER`` within 8 LSB of the offset, and the lag moves 11
  times over the two blinks of each case.
* one_bin: an offset inside the single bin, with the default registers. The
  carrier measurement sets ``CARRIER`` to 285 (the offset gives 268.9). No
  pair of blocks that both follow the measurement is evaluated before the
  SFD, so that value holds to the end of the frame, here and in the other
  two one_bin cases.
* one_bin_round: one_bin at +9,943 Hz (the offset gives 334.2), chosen so
  that the carrier measurement on the symbols that follow a pass of 4,120 to
  4,210 cycles has an exact step of 319.4980, 0.002 LSB below a half. Over
  pass lengths of 4,070 to 4,450 cycles the measured symbols start at one of
  five chips, and the model sets ``CARRIER`` to 318, 319, 316, 318 or 328.
* strong_peak: a blink at 0.3 of the gain with a 140-symbol preamble from
  chip 3,349, then a full-gain blink with a 360-symbol preamble from 38
  symbols and 211 chips later, each over a single path at another lag. The
  weak blink's SFD search has settled by the pass of block 1, which peaks on
  the strong blink at 3.2 times the weak peak (461 against 145 in the upper
  16 bits), so the search restarts there (specification, section 4.4). The
  weak blink is lost without a dropped frame, and ``EVENTS`` counts eight
  detections. A search kept on the weak blink takes its SFD under the strong
  preamble and drops that frame.
* track_paths: channel G has three paths on the real axis, 6.79 chips at
  0.631, 9.33 chips at 0.925 and 11.25 chips at -1.0. The 155-symbol preamble
  starts at chip 21,381, 45 chips into symbol 42 of block 0, so that block
  holds under two preamble symbols. It peaks at lag 54 on the path at 9.33
  chips, and blocks 1 and 2 peak at lag 56 on the path at 11.25 chips, half a
  turn from it. The tracking pair of blocks 0 and 1 must leave ``CARRIER`` at
  0 (specification, section 4.3), and the SFD search stays at lag 54. The
  model of release 1.2 takes the two peaks for one path, sets ``CARRIER`` to
  +375 until the end of the frame at every setting of the sweep, and reports
  first-path and peak amplitudes 32 to 35% below these. It takes the exact
  half turn as +1/2, where the range [-1/2, 1/2) of section 4.3 gives -375.
  With the third path at 11.79 chips no stimulus that was tried gave such a
  pair (block 0 holding 1 to 14 preamble symbols at every second chip of the
  symbol, and a 12-, 40- or 54-byte blink before it at gaps of up to 23,000
  chips), because the paths of the other sign then lie three and five lags
  from the strongest. Note that over channel G a search at lag 56, on the
  strongest path, gives 416 of the 551 soft values the wrong sign (R0
  0x120600b6) in the four alignments tried, and the blink of this case is
  received only because its search runs at lag 54. The burst windows at lag
  56 also sum most of the path 1.92 chips before it, of opposite sign, which
  is the likely cause. It was not traced further. With the third path at
  11.79 chips a search on the strongest path gives the 21 PHR values the
  wrong sign (R0 0x12060036).
* track_write: a single path at delay 0 with no noise (single), the tag's
  chip rate scaled with its offset of 300 units, and a 420-symbol preamble
  from chip 301, so that block 0 is the first detected block and the carrier
  measurement moves ``CARRIER`` early in the SFD search. The bench writes
  ``CARRIER`` during the search (section 4.5).
* far_bin: a 20 ppm tag (4,362 units) with a 683-symbol preamble that starts
  on the first chip of block 12, the block accumulated at bin -6, so that the
  first detection lies 11.8 bins from the blink (specification, section
  4.8.3).
* lag_move: a 19 ppm tag (4,128 units) with ``CARRIER`` programmed to 4,128
  and a 180-symbol preamble from the first chip of block 1. That block is the
  detected one, and the drift from its centre moves the lag about nine
  symbols before the end of the SFD.
* restart_late: channel D has two paths at 0 and 6 chips with gains 0.996
  and 1.0, so the strongest lag changes from block to block. The preamble of
  232 symbols starts at chip 12,526, so the pass of block 4 ends inside the
  SFD at every pass length from 4,070 to 4,450 cycles, and with noise seed
  2609 that block peaks on the other path from the search's. The noise is
  complex, 0.5 sample units rms in each of I and Q. The model takes the data
  on the path at 0 chips. The generator accepts a data start on either path,
  since each lies within 5% of the strongest, and the timestamp marks the
  first path in both cases (specification, section 4.3).
* tail_search: the first blink has a 142-symbol preamble from chip 11,465
  over channel E (15.47 chips at 1.0 and 16.90 chips at -0.559). The second
  has a 147-symbol preamble over channel F (19.00, 21.40, 22.45 and 25.44
  chips at 1.0, -0.493, 0.771 and -0.977, scaled by 0.6856 so that both
  preambles have the same power) and starts 45,534 chips after the first
  ends. The strongest path of channel F comes first because the generator
  ties a report to its blink by a data start on a path within 5% of the
  strongest, and the correlation peak of this channel lies on the first. The block that holds the first blink's last payload bursts
  passed the detection threshold after that frame under the detection level
  over all 508 lags, and the search that it started ran through the silence
  into the second preamble. Under the level of the peak's phase (section
  4.3) no block of the tail is detected, so the case no longer starts a
  search on a frame's tail. It still checks both blinks as sent, and no
  bench case now begins a search on a frame's tail.
* silent_gap: a 20-byte blink over a single path at 0.8 from chip 3,185,
  then 44,758 chips of near-silence before a 33-byte blink with a 144-symbol
  preamble over channel H (0 chips at 1.0 and 6.26 chips at -0.927). The
  noise is 0.115 sample steps rms after the AGC, so a silent block holds
  fewer than one nonzero sample in each component. No silent block is
  detected, and ``EVENTS`` counts the five detections of the two blinks and
  no SFD time-out at every setting of the sweep. The detection rule of
  release 1.2 passes the last silent block before the second blink at lag 1,
  two lags from that blink's peak at lag 507. Its search is kept through the
  blink's own detections and takes a false SFD on the sidelobes, so the frame
  is dropped and the blink lost at all 50 settings of the sweep in the model
  of release 1.2. The stimulus was chosen among 4,000 random ones with gaps
  of 44,000 to 45,000 chips and noise of 0.11 to 0.125 steps as one that
  loses the blink in that model at every setting.
* silent_low: the blinks of silent_gap with seed 30023, a gap of 41,312
  chips, noise of 0.12 steps rms after the AGC and ``DET_THRESH`` at 8, so
  that blocks of the gap are detected and their searches run into the second
  preamble at lags without a path. Only the SFD's energy condition (section
  4.4) keeps them from a false frame. The model without that condition drops
  a frame or loses the blink at all 50 settings of the sweep, and the model
  with it at none. It was chosen among 240 random stimuli as one of two that
  do so. The bench built from a copy of the RTL with the condition removed
  by hand failed it (one frame dropped, ``BLINKS`` 0x00010002).
* noise_lag: noise of 0.3 sample steps rms after the AGC with seed 50002
  and ``DET_THRESH`` at 8, so that block 0, which holds noise alone, is
  detected at lag 373 and starts a search there. A 12-byte blink with a
  128-symbol preamble over a single path at gain 1.0 (4.75 steps after the
  AGC, limited to -4 to 3) starts at chip 23,743, so that its detections in
  blocks 1 and 2 lie at lag 375, two lags from the search and beyond its
  fingers. The search holds no path, so the blink's first detection restarts
  it at lag 375 (section 4.4). The generator requires the first two passed
  detections to lie exactly two lags apart. The model with the rule of
  release 1.3, in which every detection within two lags only restarts the
  time-out, kept the search at lag 373 and lost the blink. The seed was the
  second of two tried, with the blink's start moved until its lag lay two
  above the noise search's.
* tag_drift: the same 12-byte blink sent twice by a tag at +129.8 kHz, with
  the second start 215 symbols after the first, so that the window blocks of
  the two lie about 20 symbols apart against the blink. ``CARRIER`` is programmed to 4,362, the
  tag's offset, so one bin and 128 symbols suffice. The generator requires the
  two timestamps to agree with the ground truth within T_align = 96 units of
  each other (specification, section 4.8.7). Their errors are -124.7 and
  -160.7 units, 36 apart. The tracking sets ``CARRIER`` to 4,360 in each
  blink, and the lag moves twice in all.

In the model, carrier tracking sets ``CARRIER`` once in each blink of the
cases with no offset, to a value from 0 to 4 (section 3, finding 5), and
``CARRIER`` returns to 0 at the end of each frame. In workload the two blinks
set it to 2 and 1. In these cases the carrier measurement stays within its
dead band and changes nothing.

2.3 Tolerances
--------------

Every case uses a timestamp tolerance of 8 units of 1/128 chip (125 ps),
except search_high, search_low and tag_drift, which use 32 units (500 ps),
and an amplitude tolerance of 15%. The generator runs each case 50 times
beside its nominal run: 36 runs over the cycle counts of section 1.3, and one
run for each alternative of section 1.4. It fails when any run changes the number of
reports, an R0 or payload word, ``EVENTS`` or the dropped count, when a
timestamp moves by more than half its tolerance, or when an amplitude moves
by more than 13%. It also fails when a soft value of a case other than noisy
disagrees with the pair that was sent. Each report is tied to a blink by its
data start, which must lie within two chips of the first PHR chip's arrival
on the strongest path or on a path within 5% of its gain, and the generator
fails unless the reports belong to the blinks marked as reported. In the
cases that hold ``sent.memh`` it also fails when a timestamp lies more than
256 units from the blink's first-path arrival. In the last ``make cases`` run the
largest timestamp difference was 3 units in the cases with the 8-unit
tolerance that are not waived (errors and one_bin) and 6 units in tag_drift,
and the largest amplitude difference in the parts that are not waived was
11.1% (one_bin_round).

Three cases are waived from part of the sweep, and the generator prints each
waived variation with its reason. In search_high and search_low the bin that
detects first, and so ``EVENTS``, changes with the block alignment that the
cycle counts set. In all three the first path of a 20 ppm tag is measured on
a window block whose sub-chip phase changes with the same alignment, and the
first-path rule then moves the timestamp and the first-path amplitude
(specification, section 4.8.7). Over the sweep the timestamps moved by up
to 28 units (search_high) and the amplitudes by up to 74.3% (search_high),
12.6% (search_low) and 24.6% (tag_drift), where the first-path lag w changes
by one. These cases therefore hold
only for an RTL whose cycle counts are the nominal ones of section 1.3, and a
bench failure on them at other cycle counts is not a design error. The
number of reports, R0 and the payload words are still required to stay the
same over the whole sweep.

The sweep of track_paths is waived for one alternative alone. Every setting
of the timing grid gives the nominal report exactly, and the noise level
taken from the detection's pass moves R3's noise level by 94.6%, because the
detected block 0 of this noiseless case has a noise level of 73 against
1,363 for the last full pass, which section 4.3 of the specification
reports.

Near 20 ppm the tolerance of 32 units covers a cycle count that moves the
window block by a few symbols: 0.05 chip of sub-chip phase, which the
first-path rule turns into up to about 20 units, and 6.5 units of K.

The timestamp barely moves because ``data_start_count`` and D move together
when the detected lag changes by a chip, and the window magnitudes follow
exact rules. The tolerance of 8 units leaves room for a divider or threshold
computed with a bit more or less than the model. Most of the amplitude
spread comes from the choice of noise level (finding 4), which moves the
noise figure by up to 10%. Without that choice the largest difference is
6.9% (long_short), where the window block ends inside the SFD in the later
restart settings, so 10% would then suffice.

2.4 Placement of Blinks
-----------------------

Block 0 starts at the first position 0 after acquisition is enabled, and the
blocks then follow every 44 symbols. A detection on a block that holds only
part of a preamble makes the demodulator search for 64 symbols, and the SFD
of a 128-symbol preamble can fall after that search (finding 1). The SFD is
found when the first detected block ends 33 to 43 symbols into the preamble at
one word per cycle, or 37 to about 46 symbols at the front end's rate, where a
pass covers fewer symbols. Over the sweep, the cases keep that block between
35 and 42 symbols (39 and 45 in long_short). For the first blink this holds
when acquisition is enabled before the case's acquisition limit. For later blinks it holds because the
acquisition restart follows the SFD decision by 500 to 1,000 cycles, which
sets the gap between blinks (about 18 symbols in workload and slow_host, and
11.5 symbols in long_short).

A run that replays the workload samples without SYNC after a pause gives the
expected reports again, shifted by 640 units of timestamp per word of offset,
only when acquisition starts afresh at the replay. In the model, setting
``CTRL.rx_en`` again on the replay's first word and writing ``CARRIER`` to 0
gave the same R0 and payload words, the same timestamps and amplitudes within
3.5%, for pauses of 1,000, 3,000 and 7,000 words. Without the new start, the
block boundaries carried over from the first pass lost a blink at pauses of
3,000 and 7,000 words.

2.5 Regeneration
----------------

``make cases`` runs ``model/gen_cases.py``, which rebuilds every case from
fixed seeds, runs the sweep and rewrites ``tests/cases``. It takes about nine
minutes, most of it in the two 13-bin cases and the seed search of the
re-detection case, and prints, for each case, the reports, the first-path lag and
fraction, the timestamp error against the ground truth and every correlation
pass. ``test_cases.py`` checks that the committed files equal a fresh
generation. ``python3 model/spec_checks.py`` prints the figures of findings 1
and 2 in about 40 seconds on three processes, and with
``--bins 2 128-136 --bins 13 612-620`` also the two-bin and 13-bin figures of
specification section 7.2 in about five minutes. ``python3 model/offset_rates.py`` prints the
tables of findings 2 and 14 in about 12 minutes on three processes.

3 Specification Findings
========================

The model was used to check the statements of the specification. The
following points are wrong or open, and each names the evidence.

**Finding 1, sections 4.4 and 7.2: the SFD time-out lost most blinks
(resolved by section 4.4).** A block that holds only part of a preamble is
detected once it holds a few preamble symbols (about four on channel A at
noise 0.5). Its pass ends about 40 symbols after the block, and the SFD
search that started then gave up 64 symbols later, because no detection was
passed while it ran. A preamble whose SFD ended after the time-out was lost
although it was detected, and of the lengths tried only 88 to 92 symbols were
received in every alignment at both rates. Section 4.4 now passes a detection
during the search, which restarts the time-out or, under the rules given
there, the search. The following table gives the number of the 44 block alignments in
which a 12-byte blink is received (``python3 model/spec_checks.py``, channel
A, noise 0.5).

==========  =======================  ==========================
Preamble    One word per cycle       Front end rate (10.016 ns)
==========  =======================  ==========================
64          16                       22
80          33                       39
84          36                       42
85          38                       44
88          41                       44
90          43                       44
91          44                       44
100         44                       44
112         44                       44
128         44                       44
132         44                       44
144         44                       44
176         44                       44
==========  =======================  ==========================

Every length tried from 91 symbols up is received in every alignment at one
word per cycle, and every one from 85 symbols up at the front end's rate.
Section 7.2 of the specification gives these figures and those at two and 13
bins, and its worst case P_1 = 132 symbols assumes that only a full block is
detected.

**Finding 2, section 4.3: the carrier offset tolerated was about 2 kHz
(resolved by section 4.8).** The SFD search kept the peak value of the first
detection as its phase reference, and the phase that accumulated before the
first tracking update turned the SFD test over, so a 12-byte blink with a
128-symbol preamble was received only within about plus or minus 2 kHz.
Section 4.8 of the specification replaces this with a search over frequency
bins, a bin fix at the detection, a carrier measurement on the first search
symbols, finger references and a data reference that follow the residual
phase symbol by symbol, a lag that moves with the tag's clock, and a drift
correction of the timestamp.

In the model every offset within the range of the bin count is now
received. The following table was generated by ``python3
model/offset_rates.py --processes 3`` (about 12 minutes with the tables of
finding 14) and is copied from its output unchanged. Each cell counts blinks
at random block and bin alignments, on channels A, B and C in turn: sixteen
12-byte blinks per cell and four 127-byte blinks per offset. A blink is detected when
a detection is passed before its SFD ends, and decoded when a report carries
its payload.

.. generated by python3 model/offset_rates.py; do not edit, run it again

==========  ==================  ==================  ==================  ==================  ==================
Offset      1 bin, 12 B, 0.4    1 bin, 12 B, 0.5    13 bins, 12 B, 0.4  13 bins, 12 B, 0.5  13 bins, 127 B, 0.5
(kHz)       detected, decoded   detected, decoded   detected, decoded   detected, decoded   detected, decoded
==========  ==================  ==================  ==================  ==================  ==================
        +0  16/16, 16/16        16/16, 16/16        16/16, 16/16        16/16, 16/16        4/4, 4/4
        +5  16/16, 16/16        16/16, 16/16        16/16, 16/16        16/16, 16/16        4/4, 4/4
        -5  16/16, 16/16        16/16, 16/16        16/16, 16/16        16/16, 16/16        4/4, 4/4
       +11  16/16, 16/16        16/16, 16/16        16/16, 16/16        16/16, 16/16        4/4, 4/4
       -11  16/16, 16/16        16/16, 16/16        16/16, 15/16        16/16, 15/16        4/4, 4/4
       +22  15/16, 3/16         15/16, 3/16         16/16, 16/16        16/16, 14/16        4/4, 4/4
       -22  15/16, 3/16         15/16, 3/16         16/16, 16/16        16/16, 16/16        4/4, 4/4
       +65  12/16, 5/16         12/16, 5/16         16/16, 16/16        16/16, 16/16        4/4, 4/4
       -65  13/16, 6/16         11/16, 4/16         16/16, 16/16        16/16, 16/16        4/4, 4/4
      +100  15/16, 3/16         15/16, 4/16         16/16, 16/16        16/16, 16/16        4/4, 4/4
      -100  15/16, 4/16         13/16, 2/16         16/16, 16/16        16/16, 16/16        4/4, 4/4
      +130  1/16, 0/16          0/16, 0/16          16/16, 16/16        16/16, 16/16        4/4, 4/4
      -130  0/16, 0/16          0/16, 0/16          16/16, 16/16        16/16, 16/16        4/4, 4/4
==========  ==================  ==================  ==================  ==================  ==================

With one bin and the 128-symbol preamble every blink within plus or minus
11 kHz was received, and ``python3 model/spec_checks.py`` receives its blink
at every offset from -12 to +12 kHz, where the plan expected the limit of a
single bin. At 22 kHz, one bin away, the block's gain has its null, and the
blinks that were decoded there and at 65 and 100 kHz were detected on a
partial block or a sidelobe and then moved by the carrier measurement. With
13 bins and 673 symbols every blink was detected. Two 12-byte blinks at
+22 kHz and noise 0.5, both on channel A, had an uncorrectable PHR in the
earlier run of twelve blinks per cell as well. The same blinks sent with one
bin and ``CARRIER`` programmed to the offset were decoded, so the loss comes
with the search, and its cause was not found. One 12-byte blink at -11 kHz
was lost at each noise level in this run. Its cause was not examined, and it
was not checked whether the earlier model lost it too. These stay in the
table as misses.

The tracking still reads up to about 9% low when the first detected block is
partly filled (``model/spec_checks.py`` on the model of commit 5034861: 3,000 Hz
gives 93 against 100.8, 4,000 Hz gives 123 against 134.4), because that
block's centre of weight is not S symbols from the next block's. The carrier measurement's dead band of 5.6 kHz leaves such errors to
later pairs.

**Finding 3, section 4.3: the fraction at w = 0.** With f = 0 at w = 0, D is
60 x 128, which places the first path a chip before the window's first lag.
The interpolation implies f = 128 there (D = 59 x 128). The model follows the
text. It matters only when m[0] reaches the threshold.

**Finding 4, section 4.3: which noise level.** The window pass covers 64
lags, so the noise level used in T and reported in R3 must come from an
earlier full pass, either the detection's or the last one finished. The two
differ by up to 10% in the cases, because the detected block is often only
partly filled, and this sets most of the amplitude tolerance.

**Finding 5, section 4.3: carrier tracking arithmetic.** The precision and
rounding of the update are not given. With no offset, noise gives updates of
a few LSB, and a negative one puts the phase accumulator just below zero,
where the five truncated bits select step 31 (-11.25 degrees). The rotated
samples, the accumulators and the amplitudes therefore cannot be matched bit
for bit. A stated rule, or a dead band of a few LSB, would make them exact.

**Finding 6, section 4.6: Viterbi ties and traceback.** Equal path metrics are
frequent with 3-bit soft values. In trial noise realizations at the noisy
case's level, the tie rule alone changed the number of Reed-Solomon
corrections in R0 for some of them. Section 4.6 now fixes the traceback and
the tie rule. The noisy case was chosen among realizations that give the same
R0 under both tie rules and traceback depths of 32, 64 and the whole frame.

**Finding 7, section 2.3: Reed-Solomon symbol order.** Only the parity order
is stated (highest degree first). The model takes data symbol 0 as the
highest-degree coefficient, which is the usual systematic order and agrees
with the parity order.

**Finding 8, section 4.4: the 4-bit reference.** "Reduced to 4-bit signed I
and Q by its leading bits" gives neither the shift nor the rounding.

**Finding 9, sections 4.2 and 4.4: SYNC during acquisition and the PHR
decision.** The effect of a SYNC inside a block on the block's length is not
stated. The hard decision of c0 is not defined when the two halves are equal
or when q gives 0.

**Finding 10, section 4.4: a second SFD match.** When the true SFD is missed,
the SFD test can pass four symbols later on SFD symbols 4 to 7 followed by
PHR values, which gives a frame four symbols late. This needs noise that
hides the true SFD and was not seen in the cases.

**Finding 11, section 7.1: the block length formula.** 1.1 x 4,064 / 101.6
is exactly 44, but evaluated in binary floating point it is slightly above 44
and rounds up to 45. A script that sizes S this way must round first.

**Finding 12, section 4.8.7: the first-path rule and the tag's drift.** The
drift correction removes the drift of the window block exactly, but the
threshold crossing with linear interpolation does not follow a sub-chip move
of the path: a lone path is timestamped 97 units early at an integer delay,
186 at half a chip and 92 at 15/16 of a chip. A 20 ppm tag moves the window
block's sub-chip phase by up to 0.45 chip between two block alignments, so
two alignments of one blink agree only within T_align = 96 units. Over the
44 alignments of a 12-byte blink at plus and minus 130 kHz with ``CARRIER``
programmed to the offset (noise 0.4, channels A, B and C) they spread by
35 to 70 units. Alignments 34 and 35 gave a report with the PHR and
Reed-Solomon uncorrectable flags set on channels A and C, where block 0 holds
only four preamble symbols and the SFD ends before the third pass. With the first path taken instead at its first local
maximum and placed between its two largest samples by their ratio
(``Variant(first_path="peak")`` in the model), the same alignments agreed
within 6 units on channels B and C, and the timestamps lay within 3 units of
the ground truth, while without the correction they spread by 51 to 54
units. On
channel A that estimate jumped by a chip in 3 of the 44 alignments, where
the weak first path and the second path's sidelobe form a flat top. The
estimate is not in the specification, and the choice of rule is open.

**Finding 13, sections 4.8.2 and 4.8.4: what holds only at high signal
levels.** The carrier measurement is coherent only above about 5 dB of
symbol signal-to-noise ratio. Below it, a blink at a bin edge keeps a
residual near 11 kHz, which the tracking can alias by a whole bin. The
model's runs are at the benches' noise levels, where a symbol has about
24 dB, so this was not exercised, and the shortest preambles of section 7.2
were checked only at those levels (``tests/model/test_offset.py`` and the
table of finding 2). The case sweep also showed that a 13-bin search and a
20 ppm tag make ``EVENTS``, the timestamp and the first-path amplitude depend
on the block alignment that the RTL's cycle counts set (section 2.3).

**Finding 14, sections 4.2 and 4.8: strong blinks, the lag during the
measurement and the blocks around a search.** A measurement over a lag of 4
symbols alone wrapped for residuals beyond 5.5 bins, which a strong blink at
20 ppm reaches when bin 0 detects it, so the rotator was set 245 kHz from
the blink. A lag move inside the 16 measurement symbols made the measurement
incoherent. A block that ran across a time-out or the end of a frame mixed two
frequencies and could fix a bin at neither, and the accumulator of the block
after a fix was not stated. Sections 4.2 and 4.8 now take the turn of the
4-symbol phase from a 2-symbol phase, limit the result to 6.5 bins from the
host's value, hold the lag during the measurement, fix the bin at the
detected block's own frequency, abandon the block in progress at a time-out
and at frame end, and place the block after a fix in the abandoned block's
accumulator. The model reads the two accumulators as shared memories, so a
window pass over an overwritten block would show. The following table was
generated by the same run of ``model/offset_rates.py``. It places a strong
12-byte blink with a 673-symbol preamble at 24 alignments spread over one
round of the 13 bins (noise seed 5), and gives the timestamp error against
the first-path arrival in 1/128 chip.

.. generated by python3 model/offset_rates.py; do not edit, run it again

==========  ======  ==========  ========  ========  ========  ========  ========
Paths       Sigma   Offset      Decoded   False     Lowest    Mean      Highest
==========  ======  ==========  ========  ========  ========  ========  ========
LONG        0.2           +0.0   24/24    0         -138      -137      -137
LONG        0.2         +129.8   24/24    0         -182      -141      -97
LONG        0.2         -129.8   24/24    0         -182      -150      -97
WORKLOAD    0.3           +0.0   24/24    0         -131      -124      -119
WORKLOAD    0.3         +129.8   24/24    0         -81       -65       -55
WORKLOAD    0.3         -129.8   24/24    0         -94       -69       -57
==========  ======  ==========  ========  ========  ========  ========  ========

The model before these changes lost 7 and 6 of the 24 LONG blinks at plus
and minus 129.8 kHz with the same placements, as lost blinks or false
reports. At 0 Hz the timestamp lies at
the first-path rule's bias for the channel. At 20 ppm the window block holds
the path smeared over 0.45 chip at a phase that moves with the alignment, so
the error moves within the rule's bias range, later on channel A and both
ways on channel B. The largest difference between a 20 ppm and a 0 Hz
timestamp of one channel is 76 units, within T_align (96 units). With the
peak rule (``Variant(first_path="peak")``) the 0 Hz and 20 ppm means of
channel A differ by under 32 units (``test_offset.py``), so the drift
correction is not the cause. The specification states the offset bias as an
accuracy limit and does not correct it.

The remaining claims checked by the model hold: the periodic autocorrelation
of the code, the symbol counts of 21, 146 and 1,210, the 16-symbol packing,
the record of 235 words and 13 records in the queue, 36-word reports and 14
of them in the ring, SECDED correcting every single error and flagging every
double error, the Reed-Solomon code correcting four errors, the rotated
magnitude of at most 40, the block lengths of 44, 88 and 22, the 4,019-cycle
budget, and the bank map at the symbol wrap.

4 Testbench
===========

4.1 Structure
-------------

The testbench ``lanyard_rx_tb`` drives the pins of one ``lanyard_rx`` instance
(``dut``) and checks what the pins show against the specification, the
interface document and the case files of section 2. It was written from those
documents and the top-level port list. The checks that answer surviving mutants (section 4.7) were chosen
from the mutated lines of the RTL, and each tests only behaviour that the
documents state. The bench uses no DPI, no hierarchical reference into the
design, no parameter override and no file output, so the same bench runs on
the RTL and on the netlists. The files are listed in the following table.

=====================  ====================================================================
File                   Content
=====================  ====================================================================
tb/lanyard_rx_tb.sv    ``core_clk``, ``rst_n``, case loading, report checks, the runs
tb/front_end.sv        ``smp_clk`` and the sample words of a case, with their send times
tb/spi_host.sv         SPI mode 0 master with checks of MISO outside the data bits
=====================  ====================================================================

A run is selected by ``+test=NAME``, and ``+period_ns`` sets the ``core_clk``
period (8.695 ns when absent). A run streams one case or several in turn,
each after its own ``rst_n`` pulse, and a failure within a case names it.
Each case is read from ``tests/cases/<case>/`` relative to the project root,
and a missing or malformed case file stops the run with ``BENCH FAIL``. A run
prints its simulated time and ends with ``BENCH PASS`` only when no check has
failed. A watchdog stops a run 3 ms of simulated time after the start of its
latest case, and the front end holds up to 262,144 words. The bench is run by the sign-off command
(``signoff run signoff/lanyard_rx.toml --only bench``) from the ``bench`` entry
of ``design.json``.

4.2 Stimulus
------------

The front end places each sample word on the falling edge of ``smp_clk`` and
the chip takes it on the next rising edge. ``smp_clk`` runs through every
``rst_n`` pulse and for 16 idle words after it, so that the sample domain has
left reset before the first word of a case, and then stops. The registers of
a case (``DET_THRESH``, ``FP_THRESH``, ``CARRIER`` and ``BINS``, each where
its word in ``info.memh`` is not 0xFFFFFFFF) are written while ``smp_clk`` is
stopped, so that every word of the case is sent with ``CTRL.capture_en`` set
and ``WORD_COUNT`` can be compared exactly. ``BINS`` is read back right after
its write and again at the end of the case, and bits 3-0 must return the
value written. ``smp_clk`` also stops after the last word of a case.

The SPI host works in mode 0 at 40.0 ns per bit, MSB first, with the framing
of the following table. A read is 48 edges (command, 8 dummy bits, 32 data
bits) and a write 40 edges.

=======================================  ==========  =============================================
Interval                                 Normal      Variants
=======================================  ==========  =============================================
``spi_cs_n`` fall to first rising edge   20 ns       8 ns for the first transfer after a reset
last rising edge to ``spi_cs_n`` rise    40 ns       20 ns, with the last falling SCLK edge
``spi_cs_n`` high between transfers      40 ns
=======================================  ==========  =============================================

Every write therefore ends with ``spi_cs_n`` rising 20 ns after the last SCLK
edge, the case of finding R1 of the design review. MISO is sampled on each rising edge and must be low during the
command and dummy bits, during a write, after the last data bit and after a
complete transfer. A read cut by ``spi_cs_n`` inside its data bits leaves the
MISO level unspecified, so that check is skipped until the next complete read.
``test_mode`` and ``scan_en`` are low except in the shift_mode run and the
second accumulator check of the registers run, and
``scan_out`` must be 0 on every ``core_clk`` edge after the first reset.

4.3 Report Checks
-----------------

The host reads ``RING_LEVEL`` when ``irq`` is high, then reads each report
through ``REPORT_DATA``, R0 first, taking the report's length from R0 bits
31-24. Each report is compared with the next expected report by the rules of
section 2.1, with two additions: R2 bit 15, which the specification leaves
reserved, must equal the expected bit, and an amplitude that differs from the
expected value by one unit passes whatever its percentage. The i-th expected
report belongs to the i-th blink marked 1 in ``info.memh``.

At the end of a case the bench waits twice the largest latency seen plus 500
cycles (at most 12,000), and then requires ``RING_LEVEL`` 0,
``STATUS.report_ready`` clear, ``irq`` low, ``BLINKS`` bits 15-0 equal to the
number of reports, ``BLINKS`` bits 31-16 and ``EVENTS`` equal to the case's
words e4 and e3, and ``WORD_COUNT`` equal to the number of words sent.

The two reports of tag_drift come from one blink sent twice, and their
timestamps must also agree with each other within T_align = 96 units
(specification, section 4.8.7). The bench takes the spacing of the two blinks
as 640 units per word between their first preamble words (e5 and e6), which
is exact in this case because both blinks start on chip 1 of their words
(chips 3,221 and 112,441). The difference of the two timestamps must lie
within T_align of that spacing. The expected reports are held to the same
rule and lie 36 units from it, so a case whose starts do not share their chip
within the word fails the check instead of passing it. The check is not
implied by the comparison with the model, because two reports each within
32 units of their expected values can lie 100 units apart. A run in which
either timestamp was not read fails the check.

4.4 Figures
-----------

The runs print the figures of the following table. The sign-off command takes
each figure of the workload run as ``bench_<name>`` and the largest over all
runs as ``bench_max_<name>``, against the limits ``bench_sample_words_per_cycle``
(at least 1.0), ``bench_max_report_latency_cycles`` (at most 12,000) and
``bench_blinks_lost`` (at most 0).

=========================  ====================  =================================================
Figure                     Runs                  Definition
=========================  ====================  =================================================
sample_words_per_cycle     workload, long_short  ``WORD_COUNT`` read after the last word, divided by
                                                 the words sent
report_latency_cycles      workload, long_short  largest report latency of the run (below)
blinks_lost                workload, long_short  blinks marked 1 whose report is not queued within
                                                 16,000 core cycles of their last payload word
report_readout_cycles      workload              ``core_clk`` cycles from the release of ``rst_n``
                                                 to the end of the read of the last report
=========================  ====================  =================================================

The report latency of a blink is measured from the rising edge of ``smp_clk``
that sends the word holding its last payload chip (``info.memh``) to the
rising edge of ``core_clk`` at which ``irq`` rises, divided by the ``core_clk``
period and rounded up. The host empties the ring after each ``irq``, so
``irq`` falls before the next report is queued. A report that is queued while
``irq`` is still high is timed at the ``RING_LEVEL`` read that first counts it,
which gives an upper bound, and the bench says so in its log. In the workload
run ``smp_clk`` runs at the ``core_clk`` period, so the front end sends one
word per core cycle, and every report must be read by core cycle 50,000.

4.5 Runs
--------

The runs are listed in the following table. Where the table gives the case's
period, that is word 4 of ``info.memh``.

===========  ==============  ==============  ============================================================
Run          Case            ``smp_clk``     Checks
===========  ==============  ==============  ============================================================
workload     workload        ``core_clk``    both blinks of 128-symbol preambles back to back at one word
                             period          per core cycle (R2, R4, R5), figures, readout by cycle
                                             50,000
long_short   long_short      10.016 ns       127-byte then 12-byte blink at the front end's rate (R7),
                                             figures
registers    none            10.016 ns       first read after ``rst_n`` with an 8 ns lead, reset value
                                             and access type of every register, reserved bits, writes to
                                             read-only and unlisted addresses (including aliases 0x21,
                                             0x41, 0x43, 0x4B, 0x51), empty ring read and
                                             ``STATUS.refused``, write ended 20 ns after the 40th edge
                                             (R1), extra edges, writes cut at 39 and 8 edges,
                                             ``REPORT_DATA`` read cut after its command, soft reset
                                             keeping registers, ``MEM_ADDR`` and ``MEM_DATA`` over all
                                             banks and row bits with the receiver stopped, the first
                                             ``MEM_DATA`` read after a soft reset, first write after a
                                             second ``rst_n``, ``BINS`` read back as written for 0 and 13
                                             to 15 with its reserved bits set, kept through writes
                                             elsewhere and a soft reset, and 1 after ``rst_n``, rotated
                                             samples summed in accumulator 0, then the same 150 words
                                             sent again with ``test_mode`` high and ``scan_en`` low
                                             through the delay chains of ``sample_delay`` (``smp_clk``
                                             locked to ``core_clk`` and MOSI held low, so the transfer
                                             shifted on ``core_clk`` is a write of ID) and summed again,
                                             with ID, ``CTRL`` and ``CARRIER`` unchanged after it, and
                                             rotated samples summed in accumulator 1 across a switch to
                                             bin +1 with ``BINS`` 2 (below)
resets_hard  workload        case period     ``rst_n`` in the middle of the first blink and of a read of
                                             ID (MISO falls, ``irq`` low), a read of ID at once after the
                                             release, reset values, then the whole case again with writes
                                             cut at 39, 8 and 33 edges, a read cut in its data bits, a
                                             full transfer right after each cut, and R1 of the first
                                             report popped by a read cut after its command byte; then
                                             six reads of ID cut by a pulse of ``rst_n`` (below)
resets_soft  workload        case period     ``CTRL.soft_reset`` half-way between the second blink's last
                                             payload word and its report, with the first report unread:
                                             that report, ``RING_LEVEL``, ``irq`` and registers survive,
                                             the second blink is dropped; then ``capture_en`` and
                                             ``rx_en`` cleared while idle words stream and set again in
                                             the replay (section 2.4), with timestamps shifted by 640 per
                                             word since SYNC (S2, S6)
slow_host    slow_host       case period     three reports left in the ring with ``CTRL.irq_en`` clear
                                             (``irq`` stays low, ``STATUS.report_ready`` set), then
                                             ``irq_en`` set, ``irq`` rises, all reports read
sync_mid     sync_mid,       case period     second timestamp counted from a SYNC between the blinks
             redetect,                       (sync_mid); a detection during the SFD search at lag 303
             strong_peak,                    while the search runs at lag 302, which must only restart
             restart_late,                   the time-out (redetect, section 4.5); a settled search that
             tail_search,                    a peak 3.2 times its own must restart (strong_peak); a
             silent_gap,                     search restarted at the other path inside the SFD
             silent_low,                     (restart_late), a frame's tail and a later blink
             noise_lag
                                             (tail_search), a blink after 44,758 chips of
                                             near-silence, with ``EVENTS`` as in the model, five
                                             detections and no SFD time-out (silent_gap), and the
                                             same with ``DET_THRESH`` at 8, where searches begun in
                                             the gap must take no SFD (silent_low), a search begun
                                             on noise two lags from the blink that follows, which
                                             its detections must restart (noise_lag), each with
                                             every blink reported as sent and no frame dropped
                                             (below)
carrier      carrier,        case period     carrier offset of 1,200 Hz with tracking (carrier); a 0 Hz
             track_paths,                    blink whose first two blocks peak on paths half a turn
             one_bin,                        apart (track_paths); +8 kHz in one bin, with the carrier
             one_bin_weak,                   measurement and tracking, and ``BINS`` written as 0, which
             one_bin_round,                  acts as 1 (one_bin), the same at 0.8 of the gain with
             tag_drift,                      ``BINS`` 1 (one_bin_weak), and at +9,943 Hz
             track_write,                    (one_bin_round); in these five, ``CARRIER`` read 1,000
             lag_move                        words before the blink's last payload word must hold the
                                             model's tracked value within 4 LSB in carrier (40) and
                                             track_paths (0), and
                                             in the other three exactly the value read after the carrier
                                             measurement, which must lie at 270 to 285 at word 11,634 in
                                             one_bin, 242 to 282 at word 11,634 in one_bin_weak, and
                                             one of 316, 318, 319 and 328 at word 11,710 in
                                             one_bin_round; a 20 ppm tag at two block alignments with
                                             ``CARRIER`` programmed to 4,362, lag movement and drift
                                             correction, and the two timestamps within T_align of each
                                             other (tag_drift, section 4.3); then the resumed pair
                                             check below; ``CARRIER`` held after a carrier
                                             measurement and after a host write until a pair after
                                             the change (track_write); a lag move a few symbols
                                             before the SFD (lag_move), with the blink reported as
                                             sent (below)
search       search_high,    case period     13-bin search with bin fix, carrier measurement, tracking
             search_low,                     and lag movement over a 12-byte and a 127-byte blink with
             far_bin                         673-symbol preambles, at +130 kHz with ``BINS`` written as
                                             13 (search_high) and at -100 kHz with ``BINS`` written as
                                             15, which acts as 13 (search_low); ``BINS`` read back before
                                             and after each case; ``CARRIER`` read at word 30,269
                                             (search_high) and 21,328 (search_low) must hold the first
                                             blink's measured value (4,384 to 4,411 and -3,381 to -3,347);
                                             a 20 ppm tag first detected at bin -6, reported as sent
                                             with no frame dropped (far_bin, below)
shift_mode   workload        ``core_clk``    ``test_mode`` high for 62 core cycles in the first blink's
                             period          payload, with a write of ``MEM_ADDR`` shifted on
                                             ``core_clk`` while ``spi_cs_n`` is high, then ``spi_cs_n``
                                             pulsed (R3, partly): the write takes effect and nothing else
                                             changes
errors       errors,         case period     PHR corrected after a check-bit error (R0 bit 16), four
             noisy                           Reed-Solomon symbol errors corrected (R0 bits 15-8), first
                                             path on a weak path; two Reed-Solomon corrections in R0 at
                                             noise 1.2 (noisy)
queue        queue           case period     frame queue past word 1,024, a blink detected while the
                                             decoder still reads the record before it, an SFD found with
                                             a 1,600 Hz carrier offset
===========  ==============  ==============  ============================================================

In resets_soft the soft reset is timed from the first report's latency,
because a frame is in the queue or its report is being written only between
a blink's last payload word and the rise of ``irq``, and both blinks of the
case have the same length. In shift_mode ``smp_clk`` follows ``core_clk``
around the two switches of ``test_mode``, which fall on a falling edge of
``core_clk`` with SCLK low, so that no clock tree sees an extra edge. The
last transfer before the window is a read of ID, because the SPI slave shifts
on ``core_clk`` while ``test_mode`` is high.

The write in shift_mode rests on two statements of the specification: with
``test_mode`` high the SPI domain runs on ``core_clk``, and ``spi_cs_n`` is
blocked, so it cannot clear the bit counter. ``spi_cs_n`` is high since the
read of ID, MOSI carries bit 7 of the command before the first rising edge of
``core_clk``, and the next 39 bits follow on the falling edges. ``MEM_ADDR``
must read 0x5A3 after ``test_mode`` falls.

The check of accumulator 0 closes the registers run. After a ``rst_n`` pulse
the run writes ``CARRIER`` = 0x0C5B97 and sets ``capture_en`` and ``rx_en``,
sends 150 random words with SYNC on the first, clears ``CTRL`` and reads
positions 0 to 63 of accumulator 0 through ``MEM_DATA``. Each word must equal
the 16-bit sums of the rotated samples of its position (sections 4.1 and 4.2
of the specification), with the table of round(7 cos) and round(7 sin)
computed in the bench. With this frequency word every lane meets each of the
eight first-quadrant table entries, and 25 or more of the 32 steps, within the
128 chips read back. The input register keeps the last idle word while
``smp_clk`` is stopped and passes it on ahead of the first word sent, which
advances the phase by 5 ``CARRIER``. The check therefore accepts a start
phase of 0 to 3 words and takes the one that fits all 64 positions. The RTL
fits at one word.

The bin switch check ends the registers run. After a ``rst_n`` pulse the run
writes ``CARRIER`` = 0x286296 and ``BINS`` = 2, sets ``capture_en`` alone
and sends 251 random words with SYNC on the first. While ``smp_clk`` is
stopped it writes ``CARRIER`` = 0x17FD11 and sets ``rx_en``, so block 0
starts at position 0 of symbol 3, and block 1, at bin +1, opens on sample 1
of word 4,775. It then sends the rest of the 4,900 words, clears ``CTRL``,
waits 5,000 cycles for the pass of block 0 and reads positions 0 to 63 of
accumulator 1 (bank words 512 to 575), which hold two symbols of block 1.
Each word must equal the sums of the rotated samples with 751 added to F
from the first chip of block 1 (sections 4.1 and 4.8.1 of the
specification), at the start phase of 0 to 3 words that fits. From that chip
on F is 0x180000, exactly three table steps a chip, and the first frequency
word puts the phase 1,500 units of 2^-24 turn above a table step there, for
the start phase of one word at which the RTL fits. A phase that falls more
than 1,500 units behind from the switch on therefore moves every later chip
to the table entry below. The check answers survivor 13 of section 4.7,
whose phase lacks 3,004 units after such a switch.

Two cases are sent with ``BINS`` written to another value than their
``info.memh`` word, so that the values that the interface document maps onto
others are checked against reports made with the values they stand for:
one_bin with 0 (acts as 1) in the carrier run, and search_low with 15 (acts
as 13) in the search run. The value 14 is checked only by its read-back in
the registers run.

The errors, queue and redetect cases are made by ``model/gen_cases.py`` like the others.
The transmitter of the model can invert PHR bits and XOR chosen code symbols
of a Reed-Solomon block before convolutional coding (``Blink.phr_errors`` and
``Blink.symbol_errors`` in ``model/channel.py``), so the receiver sees a
valid code stream that carries the errors. The cases are listed in the
following table.

======  =======  =====================================================  ===============================
Case    Words    Blinks                                                 Channel, noise
======  =======  =====================================================  ===============================
errors  38,289   12 bytes with b15 (check bit 2) inverted, then 12      0.5 chip at 0.25, 2.8 chips at
                 bytes with data symbols 0 and 9 and parity symbols     1.0, noise 0.3
                 2 and 7 in error
queue   223,943  five of 127 bytes, 15 symbols apart, then one of 12    B, noise 0.3
                 bytes at half amplitude with a 220-symbol preamble
                 that starts 60 symbols before the fifth ends, one
                 of 12 bytes, and one of 12 bytes with a 1,600 Hz
                 offset on channel B turned by 45 degrees
======  =======  =====================================================  ===============================

The redetect case is listed in the following table. Its two paths lie a chip
apart at equal gain, with the second turned by 2.0 rad, so the correlation
peak falls on lag 302 or 303 depending on the noise.

========  =======  ===============================================  ====================================
Case      Words    Blink                                            Channel, noise
========  =======  ===============================================  ====================================
redetect  17,916   12 bytes, 121-symbol preamble, first preamble    0.5 chip at 1.0, 1.5 chips at 1.0
                   chip 3,349, default registers                    turned by 2.0 rad, noise 0.4
========  =======  ===============================================  ====================================

Block 0 is detected at lag 302 and starts the SFD search there, and block 1
is detected at lag 303 while the search runs. That detection must only
restart the time-out (specification, section 4.4), so ``EVENTS`` must read 2
detections and no time-out, and the report is the one that the search at lag
302 gives. The generator takes the first seed from 1001 for which the model
gives this pair of lags with the nominal R0 and payload at every setting of
the sweep (seed 1001), and it fails when the nominal run lacks the pair. The
121-symbol preamble makes the second pass end in the first SFD symbol, 428
chips after the SFD starts. The sweep moved the timestamp by 1 unit and the
amplitudes by 10.3%, and the timestamp lies 179 units before the ground
truth, the first-path bias of two equal paths a chip apart.

Two faults of the rule were emulated in a copy of the model that is not kept
in the repository. A search that moves its lag to the new detection gave R0
0x0706008C (PHR and Reed-Solomon uncorrectable, PHR differs) and wrong
payload words, and a search that restarts at the new lag, with its values
and references at 0, gave no report. The run catches both. With a
128-symbol preamble, where the second pass ends about six symbols before the
SFD, neither fault changed the report of the same blink.

In errors the weak first path puts the threshold crossing at w = 58, next
to window magnitudes of a few thousand, where one wrong bit of a stored window
word (bit 11 or 12) moves the first timestamp by 34 to 55 units. In queue the
five long records occupy 1,175 words, so the sixth record starts at word
1,175 and the seventh at word 1,212, both past word 1,024. The sixth blink
is detected about 600 cycles after the fifth record is committed, while the
decoder still works on that record for about 2,000 cycles more. At the
last blink's SFD the carrier offset has turned the symbol values well away
from the detection's peak value, so the SFD test passes with a small margin
(finding 2). The overlap puts soft-value errors into the sixth blink, so the
case is not clean in the sense of section 2.2. Its sweep stays within 1 unit
of timestamp and 8.3% of amplitude.

The resumed pair check of the carrier run lays the words of the carrier
case out again as four blocks from symbol 3: block 0 with preamble symbols
0 to 38, block 1 of zero words but for seven chips at its ends, and blocks 2
and 3 on preamble symbols 28 to 115, each copy moved so that the preamble
lies at lag 0. Block 2 then ends on a word that starts at position 503, the
one case in which a finished block leaves the lanes with no block open.
Block 0 starts an SFD search with ``BINS`` at 1. The stream stops in symbol
70 until ``EVENTS`` counts that detection, so that the 64 symbols of the
time-out end with block 2, and ``BINS`` is written to 2. The stream stops
again after block 2's last word, with block 3's first word held in the input
register, and the search times out and resumes while no block is open.
``BINS`` is then written to 1, so block 3 is at bin 0 with ``CARRIER`` at the
host's value, as block 2 was. The two blocks must make the tracking update
of section 4.3 of the specification, and ``CARRIER`` read 1,000 cycles after
block 3's detection must hold 42 within 4, the model's value on these words
(41.6 exact, ``tests/model/test_resumed_pair.py``). The bench times the two
stops from the pins and ``EVENTS`` alone. The first stop is placed for the
RTL's pass of about 4,100 cycles, which the specification leaves open, and a
shorter pass that detects block 0 before it fails the check at that stop.

The cases that hold ``sent.memh`` (section 2.1) are checked against the
blinks as sent. The host reads every report that ``irq`` announces until
``irq`` has stayed low for 4,000 core cycles after the last word, or 16,000
while a blink is still missing. Each report must match the next blink sent,
or a later one, in R0 under the case's mask and in every payload word, and
its timestamp must lie within 256 units (two chips) of that blink's
first-path arrival. A report that matches no blink fails as a false frame,
and a blink that is skipped or never reported fails. At the end
``RING_LEVEL`` must be 0 and ``BLINKS`` must count every blink with no frame
dropped. ``EVENTS`` is printed but not checked, except in silent_gap, where
it must then read the model's value (word e3), because the model gives the
same five detections and no SFD time-out at every setting of the sweep. The
mask is all ones in the cases without noise and in silent_gap, and in
restart_late it leaves out the correction counts (R0 bits 15-8 and 16). The
timestamp bound only ties a report to its blink, since the first-path rule's bias of up to 186 units (specification, section
4.8.7) lies within it.

In track_write the blocks start at word 0 and last 4,470.4 words at one word
per core cycle, and each pass ends 4,070 to 4,450 cycles after its block.
``CARRIER`` read at word 11,200, after the carrier measurement and before the
pass of block 1, must have moved by more than the dead band of 187 units, and
at word 14,000, after that pass, whose pair straddles the measurement, it
must read the same value. At word 22,450, after block 4 has ended and while
its pass runs, the host writes ``CARRIER`` = 430, the offset plus 130. The
value must read back at once, at word 27,200 after the pass of block 4, and
at word 39,400 before the pass of block 7, whose pair is the first with both
blocks after the write (specification, section 4.3). After the frame
``CARRIER`` must read 430, the host's value.

The transfers cut by ``rst_n`` in resets_hard each start a read of ID and
stop after rising edge 7, 13, 22, 29, 41 or 46 with SCLK low, where
``rst_n`` is pulsed low for 5, 60, 20, 5, 40 or 10 ns while ``spi_cs_n``
stays low. The host then clocks 0x03 (a write of ``DET_THRESH``), 0x00000055
and eight zero bits at 40 ns a bit and raises ``spi_cs_n``. MISO must be low
at the end of the pulse and at both edges of every later bit, and a read
40 ns after ``spi_cs_n`` rises must return ``DET_THRESH`` as 0x18, because no
access is made without a new fall of ``spi_cs_n`` (interface, section 2, and
specification, section 3).

4.6 Results
-----------

The runs of section 4.5 were made with
``signoff run signoff/lanyard_rx.toml --only bench -j 4`` on the RTL that
does not yet have the ``BINS`` register or the carrier search of section 4.8
of the specification. The following table gives each run's result, its
simulated time and its processor time from the Verilator log. The twelve
runs took 23.6 s of processor time together (``rtl_simulation_s``), against
the 40 s that the sign-off command aims at. The search run stopped at its
21st failure. A build of the same bench without that limit, not kept,
simulated it to its end in 2,967 us and 6.6 s.

===========  ======  ==========  ==========  =================================================
Run          Result  Simulated   Processor   Failures
                     (us)        (s)
===========  ======  ==========  ==========  =================================================
workload     pass    375         0.78
long_short   pass    588         1.34
registers    fail    754         1.16        the 13 checks of ``BINS``, which reads 0
resets_hard  pass    479         1.15
resets_soft  pass    762         1.86
slow_host    pass    570         1.37
sync_mid     pass    571         1.37
carrier      fail    1,022       2.29        carrier and one_bin pass; the first report of
                                             tag_drift has R0 0x09060093 and wrong payload,
                                             and its second blink is dropped
search       fail    stopped     5.77        ``BINS`` reads 0; search_high has no detection
                                             and no report, and both reports of search_low
                                             are wrong
shift_mode   pass    375         0.79
errors       pass    583         1.44
queue        pass    2,029       4.25
===========  ======  ==========  ==========  =================================================

The runs that fail are those whose cases need ``BINS`` or the carrier search.
The carrier and queue cases, whose expected reports changed with the model
of section 4.8, pass on this RTL within their tolerances, and so do one_bin
and redetect.

The checks added to four runs for the cut SPI transfer, ``CARRIER`` across
a change of F and the cases held to the blinks as sent (section 4.5) gave the
results of the following table with
``signoff run signoff/lanyard_rx.toml --only bench -j 2`` on the RTL as it
now stands. Their simulated times are taken from the growth of each run's
simulated time, and split between two cases of one run by their words. The
twelve runs took 22.9 s of processor time together (``rtl_simulation_s``).

===========  ================  ======  ==========  ==================================================
Run          Check             Result  Simulated   Outcome
                                       (us)
===========  ================  ======  ==========  ==================================================
resets_hard  cut by ``rst_n``  pass    31          ``DET_THRESH`` 0x18 after all six cuts, MISO low
carrier      track_write       pass    about 457   ``CARRIER`` 235 after the measurement and 430 after
                                                   the write, at every read
carrier      lag_move          pass    about 286   R0 0x0700000C with the payload sent
search       far_bin           pass    1,165       one report, no frame dropped
sync_mid     restart_late      pass    about 330   R0 0x0C00001F with the payload sent
sync_mid     tail_search       pass    about 501   two reports, no frame dropped, no SFD time-out
===========  ================  ======  ==========  ==================================================

The cases silent_gap, silent_low and track_paths were run on the RTL of
release 1.2 (c0bb820) with this bench and these cases, and on the RTL of
commit b670f94 with
``signoff run signoff/lanyard_rx.toml --only bench -j 4``, which passed 17 of
17 items with 25.0 s of simulation for the twelve runs (``rtl_simulation_s``)
against the 40 s that the command aims at. The results are given in the
following table. On release 1.2 the other ten runs passed, and sync_mid and
carrier failed on these cases alone, with four and three errors.

===========  ===========  ===========  ==================================================
Run          Case         RTL          Outcome
===========  ===========  ===========  ==================================================
sync_mid     silent_gap   c0bb820      fail: blink 1 never reported, ``BLINKS``
                                       0x00010001 (one frame dropped), ``EVENTS``
                                       0x00000006 against 0x00000005
sync_mid     silent_gap   b670f94      pass: both blinks reported as sent, ``EVENTS``
                                       0x00000005
sync_mid     silent_low   c0bb820      fail: both blinks reported, ``BLINKS`` 0x00010002
                                       (one frame dropped)
sync_mid     silent_low   b670f94      pass: both blinks reported as sent, no frame
                                       dropped, ``EVENTS`` 0x00010007
sync_mid     silent_low   b670f94,     fail: ``BLINKS`` 0x00010002 (one frame dropped)
                          SFD energy
                          condition
                          removed
carrier      track_paths  c0bb820      fail: ``CARRIER`` -375 in the payload against 0,
                                       first-path amplitude 2,193 and peak 3,903
                                       against 3,099 and 5,505
carrier      track_paths  b670f94      pass: ``CARRIER`` 0 in the payload, report within
                                       the tolerances
===========  ===========  ===========  ==================================================

The case noise_lag was run in the same way on the RTL of release 1.3
(3bb733d) with this bench, and on the RTL of commit cedfec2, which passed 17
of 17 items with 26.2 s of simulation for the twelve runs. The other eleven
runs passed on both.

===========  ===========  ===========  ==================================================
Run          Case         RTL          Outcome
===========  ===========  ===========  ==================================================
sync_mid     noise_lag    3bb733d      fail: blink 0 never reported, ``BLINKS``
                                       0x00000000, ``EVENTS`` 0x00000005
sync_mid     noise_lag    cedfec2      pass: the blink reported as sent, ``EVENTS``
                                       0x00000003
===========  ===========  ===========  ==================================================

The tracking pair across the carrier measurement is skipped, so
``CARRIER`` keeps the measured value to the end of the frame in one_bin,
one_bin_weak and one_bin_round. Their expected reports, taken again from
the model, differ from the earlier ones by at most one unit in the timestamp
and two in the amplitude fields, and in the function run of this commit the carrier run
passes with ``CARRIER`` in the payload at 275, 244 and 319, the values read
after the measurement.

The earlier bench, with noisy as a run of its own and without the cases of
the carrier search, gave the following results with
``signoff run signoff/lanyard_rx.toml --only design,bench,coverage,mutants``
on the RTL of that change (runs/function-5), with the wall time of each run
on a loaded machine. Those twelve runs took 15.8 s of simulation together.
The latency column is the largest report latency of the run, and registers
and slow_host do not measure it.

===========  ==========  ==========  ==============  ===============================
Run          Result      Time (s)    Latency         Other figures
                                     (cycles)
===========  ==========  ==========  ==============  ===============================
workload     pass        1.05        430             sample_words_per_cycle 1.0000,
                                                     blinks_lost 0,
                                                     report_readout_cycles 40,624
long_short   pass        1.60        2,547           sample_words_per_cycle 1.0000,
                                                     blinks_lost 0
registers    pass        1.15        none
resets_hard  pass        1.52        426
resets_soft  pass        1.59        430
slow_host    pass        1.22        none
sync_mid     pass        1.05        430
carrier      pass        0.37        423
noisy        pass        0.32        492
shift_mode   pass        0.81        431
errors       pass        0.49        512
queue        pass        4.68        2,660
===========  ==========  ==========  ==============  ===============================

The function run of this commit,
``signoff run signoff/lanyard_rx.toml --only lock,design,bench,coverage,mutants -j 3``
with the bench as it now stands, gave the coverage and mutant results of the
following table. Its twelve runs took 22.9 s of simulation together
(``rtl_simulation_s``).

=====================  ===================  =======================================
Check                  Result               Limit
=====================  ===================  =======================================
line coverage          98.5% (3,979/4,040)  90%
branch coverage        96.9% (1,515/1,563)  90%
mutants, all           26 of 30 caught      26
mutants, control       19 of 20 caught      14
=====================  ===================  =======================================

4.7 Mutants
-----------

The mutant draw of the sign-off command on the RTL with ``sample_delay``
(runs/function-5) catches 28 of 30 mutants and 18 of 20 in control logic.
Survivor 16 of the earlier draw (runs/function-4) is caught since, and the
other four survivors of the following table stand, each with its reason. The
draw on the RTL as it now stands is given at the end of this section.

====  =================================  ====================================================
No.   Change                             Reason
====  =================================  ====================================================
16    bit 14 of the delay chain in       Caught by registers (runs/function-5). Its second
      ``sample_delay`` stuck at 0        accumulator check sends its words with
                                         ``test_mode`` high, and fails at 9 of the 64
                                         positions of accumulator 0. The same check, run
                                         on its own against copies of the RTL that are not
                                         kept in the repository, failed for a stuck-at-0
                                         of each of the 31 chains, at 8 to 64 positions.
21    ``multiplier_i[5]`` stuck at 1     The SFD decision value then uses z_i with its low
      in ``demod_search``                six bits set, an error of at most 63 on values of a
                                         few thousand. An emulation in the model, not kept
                                         in the repository, changed no outcome at carrier
                                         offsets of 1,600 to 2,400 Hz either way and eight
                                         channel phases, where the SFD margin is small.
29    ``test_mode`` stuck at 1 in the    The SPI domain reset is then released with
      SPI reset synchronizer             ``rst_n`` instead of two SCLK edges later. No SPI
                                         flop can change in those two edges, because the
                                         bit counter is held by ``rst_n`` itself and starts
                                         from 0, so no pin shows the difference.
100   ``search_lag`` loaded while        A detection during the SFD search at a lag one or
      ``start`` is low                   two away would move the search lag. The redetect
                                         case of sync_mid now holds such a detection, and
                                         the same fault emulated in the model loses its
                                         payload (section 4.5). Whether the mutant is
                                         caught has not been run.
107   ``phr_bits`` also shifted at       The extra first bit leaves the 19-bit register
      PHR symbol 0                       before the PHR is checked, so the mutant is
                                         equivalent.
====  =================================  ====================================================

The carrier revision draws again. On its first RTL the draw left survivors
10, 24, 26 and 110, and the tracked ``CARRIER`` check of the carrier run
(section 4.5) caught 26. The RTL was then changed for timing, which moved the
draw. On the frozen RTL (69bf26e) the run ``signoff run
signoff/lanyard_rx.toml -j 6 --only lock,design,bench,coverage,mutants``
caught 25 of 30 mutants (83.3%, against at least 85%) and 19 of 20 in
control logic with the bench of aaba514 (runs/function-7), and 26 of 30
(86.7%) with the case one_bin_weak added (runs/function-8), which catches
survivor 17. Survivors 13 and 24 were then caught in copies of the RTL with
the mutation made by hand, by the bin switch check of the registers run and
the case one_bin_round. With these checks the same command at ``-j 3``
(runs/function-9, commit 1cd3196) caught 28 of 30 mutants (93.3%) and 19 of
20 in control logic, and counted one more mutant of the full set as proved
equivalent by the command itself. The bench took 41 s of simulation, against
the 40 s that the command aims at. The resumed pair check of section 4.5
was then added to the carrier run, and the same command at ``-j 4``
(runs/function-10, on commit 93a0cf3 with that check) caught 29 of 30
mutants (96.7%) and 19 of 20 in control logic, mutant 25 among them, with
one mutant of each set proved equivalent by the command and one control
mutant set aside by its rule. The survivors of the draws on the frozen RTL
are listed in the following table with their verdicts.
Survivors 4 and 111 are proved equivalent to the original module from
reset for all input sequences by ``make mutant-proof``
(``tests/mutant_proof``, runs/mutants-proof-1). Mutant 4 is proved in both
forms that a lost reset of ``burst_valid`` can take, by a miter of
demod_burst with ``abc scorr; pdr``. Mutant 111 is proved on demod_unit by
Yosys's equivalence induction with ``phr_bits`` and its SECDED signals left
unmatched and observed through two read-only views, and a bounded check of
the first four cycles from reset. The mutants were made by hand from this
table and the RTL, since no output of the draw is kept, and a plain miter of
demod_unit did not close within 25 minutes. A bad case of each kind fails
(``burst_valid`` taking ``!close``, and an inverted PHR bit).

=====  ===========================  ===============================  ===============  ==========================================
ID     Place                        Mutation                         Verdict          Reason
=====  ===========================  ===============================  ===============  ==========================================
13     ``carrier_rotator.sv:182``   ``run_ahead[5][4]`` stuck at 0   caught by        The phase of the next word then lacks four
                                    in ``ahead_part[5]``             registers        chips of the bin step after a bin switch
                                                                     (function-9)     whose first chip is lane 1 of its word,
                                                                                      3,004 units (2^-24 turn) per bin of the
                                                                                      switch. The bin switch check of the
                                                                                      registers run (section 4.5) makes such a
                                                                                      switch and holds the phase 1,500 units
                                                                                      above a table step from there on. A copy
                                                                                      of the RTL in ``/tmp`` with the mutation
                                                                                      made by hand, built with the bench's own
                                                                                      Verilator command, failed the check at all
                                                                                      64 positions of accumulator 1, and the
                                                                                      design passed it.
17     ``demod_measure.sv:299``     ``state[0]`` stuck at 1 in the   caught by        ``bit_index`` then counts down in every
                                    DIVIDE compare of                one_bin_weak     cycle of the COARSE state (47 cycles plus
                                    ``bit_index``                    (function-8)     one per normalization shift), and the
                                                                                      division starts where the count stops.
                                                                                      After ``rst_n`` every measurement of the
                                                                                      earlier cases had a coarse sum of 2^26 or
                                                                                      more (two shifts), which gives a start of
                                                                                      15 and the correct step. In one_bin_weak
                                                                                      the coarse sum is 60,515,000 (one shift),
                                                                                      the start is 0 and the step -16,383, so
                                                                                      ``CARRIER`` is not written. A copy of the
                                                                                      RTL in ``/tmp`` with the mutation made by
                                                                                      hand, built with the bench's own Verilator
                                                                                      command, read 0 at word 11,634 against
                                                                                      242 to 282, and the design read 244. The
                                                                                      mutated netlist of the function-7 run,
                                                                                      rebuilt with this bench, read 0 with
                                                                                      mutant 17 and 244 without one. The draw
                                                                                      has not been run again.
24     ``demod_arctan.sv:152``      bit 7 of ``x`` in the rotation   caught by        The forced bit moves the angles of the
                                    stuck at 1                       one_bin_round    carrier measurement by a few units of
                                                                     (function-9)     2^-24 turn (at most 28 over 200,000 random
                                                                                      inputs of an emulation) and the step by at
                                                                                      most 0.014 LSB, so only a step close to a
                                                                                      half rounds the other way. In
                                                                                      one_bin_round the exact step on the RTL's
                                                                                      symbols is 319.4980. A bit-exact emulation
                                                                                      of the arctangent gives 319 for the design
                                                                                      and 320 for the mutant, which is none of
                                                                                      the model's values (section 4.5). A copy
                                                                                      of the RTL in ``/tmp`` with the mutation
                                                                                      made by hand, built with the bench's own
                                                                                      Verilator command, read 320 at word 11,710
                                                                                      and failed, and the design read 319. In
                                                                                      tag_drift, whose first measurement lies
                                                                                      0.006 LSB from a half, both steps (8 and
                                                                                      -23 in a trace of the RTL) lie inside the
                                                                                      dead band of 187 and write nothing.
25     ``acc_lanes.sv:188``         ``gap_changed | old_change``     caught by        Survivor 24 of the first carrier draw. The
                                    stuck at 1                       carrier          mutant sets ``gap_changed`` when an
                                                                     (function-10)    abandon meets idle lanes, which changes
                                                                                      only ``block_joined`` of the next block.
                                                                                      Idle lanes hold the flag clear after a
                                                                                      block that ends on a word starting at
                                                                                      position 503, until the next word opens a
                                                                                      block. The resumed pair check of the
                                                                                      carrier run (section 4.5) makes an SFD
                                                                                      time-out resume the search in that gap,
                                                                                      with the stream stopped, and the two
                                                                                      blocks around it must make the tracking
                                                                                      update of section 4.3 of the
                                                                                      specification. The mutant clears
                                                                                      ``block_joined`` of the second block, so
                                                                                      the pair is skipped and ``CARRIER`` stays
                                                                                      at 0 against 42 within 4. A copy of the
                                                                                      RTL in ``/tmp`` with the mutation made by
                                                                                      hand, built with the bench's own Verilator
                                                                                      command, read 0 and failed, and the design
                                                                                      read 42. The draw of runs/function-10
                                                                                      caught the mutant in the carrier run.
4      ``demod_burst.sv:483``       ``burst_valid`` is never reset   equivalent       Without its reset the flop keeps its value
                                                                                      through ``rst_n`` and takes ``close`` at
                                                                                      the first edge after the release, as in
                                                                                      the design. At that edge it is read twice:
                                                                                      ``product_valid`` takes ``burst_valid &
                                                                                      burst_half``, and ``first_i`` and
                                                                                      ``first_q`` load ``burst_i`` and
                                                                                      ``burst_q`` when ``burst_valid`` is set
                                                                                      and ``burst_half`` clear. The same
                                                                                      ``rst_n`` resets ``burst_half``,
                                                                                      ``burst_i``, ``burst_q``, ``first_i`` and
                                                                                      ``first_q`` to 0, so ``product_valid``
                                                                                      takes 0 and the first values load 0
                                                                                      whatever ``burst_valid`` holds. The soft
                                                                                      reset still clears it through ``clear``.
                                                                                      No later state differs.
111    ``demod_unit.sv:591``        ``phr_bits`` also shifted at     equivalent       As survivor 107 above: the extra bit of
                                    PHR symbol 0                                      symbol 0 leaves the 19-bit register during
                                                                                      symbols 1 to 19, and the SECDED result is
                                                                                      taken only after symbol 20.
=====  ===========================  ===============================  ===============  ==========================================

The ``CARRIER`` reads after the carrier measurement first required the
model's value at its nominal timing exactly, and failed on the design: the
model measured 285 in one_bin and 4,399 in search_high, and the RTL wrote
275 and 4,391. A trace of one_bin in a copy of the RTL with print
statements showed that the RTL's sums, arctangents, turn pick and step
follow the specification exactly on its own symbols, and that its
detection comes after the model's nominal pass of 4,100 cycles, so its 16
measurement symbols start one symbol later, which section 4.4 allows. The
model itself gives 270 to 285 in one_bin over pass lengths of 4,070 to
4,450 cycles on a grid of 20 cycles. The reads now take the model's range
over those pass lengths as their bounds, and the carrier and search runs
pass with them. The bounds of search_high and search_low come from seven
pass lengths only, and a finer grid may widen them.

On the same symbols the model's sums are the RTL's. In one_bin the coarse
sums and the two angles that the traced RTL printed equal the model's sums
after a pass of 4,150 cycles and a bit-exact emulation of the RTL's
arctangent in Python, which is not kept in the repository. one_bin_round was
found with the same emulation, over some 5,000 offsets in steps of 1 Hz
between 6.0 and 10.5 kHz and between -10.5 and -8.8 kHz. Its check lists the
model's values instead of a range, because the mutated value 320 lies inside
the range of 316 to 328. The exact step lies 4.1 units of 2^-24 turn from
the rounding point and the design's arctangent 5.0 units, so an arctangent
that is more than about 4 units high would fail the check although the step
of section 4.8.3 is exact arithmetic.

The RTL with the SFD search of section 4.4 of the specification, the
tracking pair rule of section 4.3 and the SPI transfer reset draws again. The
function run of this commit caught 26 of 30 mutants (86.7%) and 19 of 20 in
control logic, with two mutants of the full set and one of the control set
proved equivalent by the command and one control mutant set aside by its
rule. An earlier run of the same command on this RTL, before the case
strong_peak was added to the sync_mid run, caught 25 of 30. Its extra
survivor, mutant 18, inverts bit 10 of ``detect_peak_q`` in every cycle in
``corr_control``, which adds about 1,024 to every peak strength that the
demodulator compares. A peak 3.2 times that of a settled search then no
longer passes the factor of 1.5, and strong_peak fails on the dropped frame
and ``EVENTS``. A build of the bench with the mutated netlist of that run
gave the same failure for mutant 18 and passed with no mutant. The survivors
are listed in the following table.

=====  ============================  ======================================  ============================================
ID     Place                         Mutation                                Reason
=====  ============================  ======================================  ============================================
4      ``demod_burst.sv:483``        ``burst_valid`` is never reset          The mutant 4 of the table above, in a file
                                                                             that has not changed. ``make mutant-proof``
                                                                             was not run again, and its patches still
                                                                             apply to the RTL.
6      ``demod_unit.sv:806``         ``strength_q[15]`` stuck at 0 in the    A peak strength is the magnitude of the upper
                                     comparison with 1.5 times the           16 bits of a correlation of 127 words of
                                     search's strength                       16 bits, at most 16,256 + 8,128 = 24,384, so
                                                                             bit 15 is never set. This rests on the word
                                                                             widths alone and was not proved by a tool.
7      ``demod_search.sv:743``       bit 8 of the second newest of the       A value with bit 8 clear leaves A and M 256
                                     eight values before the SFD window      lower than it entered them, so A drifts by
                                     stuck at 1                              about 128 a symbol until the search
                                                                             restarts. The model's preamble values lie
                                                                             between 0.85 million (noisy) and 13 million
                                                                             (far_bin), so the drift changes a decision
                                                                             only after thousands of symbols. No test was
                                                                             written.
31     ``demod_reduce.sv:28``        bit 1 of a 2-bit shift constant         The shift is wrong only while the larger part
                                     inverted                                of G lies between 16 and 63. In the model it
                                                                             stays at 688 or more in noisy, workload,
                                                                             errors, queue, restart_late and strong_peak,
                                                                             ten times the range of the mutant. No test
                                                                             was written.
111    ``demod_unit.sv:606``         ``phr_bits`` also shifted at PHR        Control set. As survivor 111 of the table
                                     symbol 0                                above, whose proof was not run again on
                                                                             this RTL. Its patch still applies.
=====  ============================  ======================================  ============================================

4.8 Limits of the Bench
-----------------------

The following points are not checked, or are checked only in part, and each
gives its reason.

* A ``MEM_DATA`` access during a soft reset cannot be made from the pins. The
  soft reset lasts four ``core_clk`` cycles (35 ns), while the next register
  access comes at least nine SCLK edges (360 ns) after the write that starts
  it. The registers run checks the first ``MEM_DATA`` read after a soft reset
  instead, which must be served.
* A full report ring and a full frame queue are not reached. The ring holds
  73 reports of 12 bytes or 14 of 127 bytes, and the frame queue fills only
  behind a full ring, while each blink takes at least 18,000 words. The
  largest queue fill is that of queue (1,249 words), and the largest ring fill
  that of slow_host (21 of 512 words). Neither ring pointer wraps in any run.
* The number of words that the sample domain drops after ``rst_n`` rises is
  not specified, so every case starts 16 words or more after the release.
* The specification does not say that the input register keeps the last word
  while ``smp_clk`` is stopped and hands it to the FIFO at the next rising
  edge. ``WORD_COUNT`` still matches in the case runs, because the idle word
  held before a case is counted and the last word of the case is not.
* The minimum high time of ``spi_cs_n`` between transfers is not specified.
  The bench uses 40 ns.
* ``MEM_ADDR`` past 0xFFF is not specified and is not reached.
* Whether a frame dropped by a soft reset counts in ``BLINKS`` bits 31-16 is
  not specified, so the reset runs do not check that field.
* No run writes ``CTRL.soft_reset`` while ``test_mode`` is high. The slave
  takes one transfer per ``test_mode`` window, because only ``spi_cs_n``
  clears its bit counter, and shift_mode spends it on ``MEM_ADDR``. The part
  of R3 that concerns the soft reset is left to the scan flush simulation.
* A detection during the SFD search at a lag one from the search's lag is
  covered by redetect in the sync_mid run (section 4.5). Two lags away, a
  search that holds no path is restarted in noise_lag (sync_mid), and one
  that holds a path is kept in track_paths (carrier), whose search at lag 54
  takes detections at lag 56. No case was made for the first near detection
  after a bin fix, which sets the lag and timing again (specification,
  section 4.8.5).
  The case shows the two emulated faults only because its second pass ends
  inside the SFD, which needs a 121-symbol preamble, shorter than the 128
  symbols of the other cases and the 132 of section 7.2 of the specification.
* The end of a frame is never placed in the gap between the last word of a
  block and the first word of the next, and an SFD time-out is placed there
  only with the stream stopped (the resumed pair check of section 4.5). At
  the front end's rate that gap lasts one or two cycles.
* ``BINS`` is written only while ``smp_clk`` is stopped, before the first word
  of a case. A write during a search, which clears the step count and takes
  effect with the next block, is not made, and neither is a soft reset during
  a search with ``BINS`` above 1. The value 14 is checked only by its
  read-back.
* ``CARRIER`` is read in the carrier, one_bin, one_bin_weak and
  one_bin_round cases, 1,000 words before the last payload word, against the
  model's tracked value in carrier and the value read after the measurement
  in the three others, and in the three one_bin cases, search_high and
  search_low after the carrier measurement, against the model's range of
  measured values over pass lengths of 4,070 to 4,450 cycles (in
  one_bin_round, its list of values). The read words are placed by the
  model's nominal cycle counts. The measurement of the
  second blink in the search cases, the value that the bin fix writes, and
  the return to the host's value at an SFD time-out or at the end of a frame
  are checked only through the reports and ``EVENTS``.
* search_high, search_low and tag_drift hold only at the model's nominal cycle
  counts (section 2.3). A failure of these cases on an RTL with other cycle
  counts may come from the case and not from the design, and the bench cannot
  tell the two apart.
* The alignment check of tag_drift takes the spacing of the blinks from their
  first preamble words, which is exact only because both blinks start on the
  same chip of a word. The check of the expected reports against the same
  rule fails when that no longer holds.
* The report latencies of the runs other than workload and long_short are
  printed but are not figures, so the latency limit of section 4.4 is not
  applied to the carrier search cases.
* resets_soft assumes that the second blink's latency is within half of the
  first's. A report queued before the soft reset would make the run fail on
  ``RING_LEVEL``.
