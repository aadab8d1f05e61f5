==========================================
Lanyard-RX Blink Receiver: Specification
==========================================

1 Design
========

Lanyard-RX is the baseband receiver of the UWB location anchor. It takes the
RF front end's sample bus, acquires each tag blink on its preamble, timestamps
the first path to 1/128 chip (15.65 ps), demodulates and decodes the payload,
and queues a report that the host reads over SPI. The chip is built in IHP
SG13G2 as one flat level, ``lanyard_rx``, with eight two-port banks, two
report memories and an 81-pad ring in an 88-lead QFN. The core runs at
115 MHz. The first estimate of the logic was 33,000 standard cells. The
second RTL freeze synthesizes to 96,272 logic cells by sign-off's size
count (runs/release-1), which section 7.5 explains, and to 89,200 in release
1.1, whose clock gating removes the enable multiplexers (runs/release-2).

The data path runs from the south pads to the north pads. Capture takes five
complex samples per word from the front end, removes the carrier offset and
stamps each word with a chip count. Five accumulation lanes add the preamble
symbols coherently into one of two accumulators held in the bank pool. The
correlator correlates a finished accumulator with the preamble code, detects
the blink and, after the start-of-frame delimiter (SFD), finds the first path.
The demodulator searches for the SFD and writes soft decisions into a frame
queue, also in the bank pool. The decoder runs a Viterbi and a Reed-Solomon
decoder over each queued frame and writes a report into the report ring,
which the host interface serves over SPI.

The units and their crossbar ports are listed in the following table.

============  ======================================================  ==========  ==========
Unit          Function                                                Ports       Instance
============  ======================================================  ==========  ==========
Capture       sample FIFO, chip counter, carrier rotator              none        u_capture
Lanes         five read-add-write lanes into the accumulators         P0 to P4    u_lanes
Correlator    block correlation, detection, window pass, first path   P5A, P5B    u_corr
Demodulator   symbol correlation, SFD search, BPM-BPSK soft values    P6          u_demod
Decoder       Viterbi, Reed-Solomon, report writing, report ring      P7          u_dec
Bank pool     crossbar, arbitration, eight bank wrappers              serves all  u_pool
Host          SPI slave, register bridge, register file, IRQ          P8          u_host
============  ======================================================  ==========  ==========

2 Air Interface
===============

2.1 Sample bus
--------------

The front end forwards ``smp_clk`` at 99.84 MHz and sends one word on every
rising edge. A word holds five consecutive complex samples at the chip rate of
499.2 MHz, one sample per chip. Each component is a 3-bit two's complement
value. Sample k (k = 0 to 4) of a word is the k-th chip in time, and its bits
are placed as follows.

==============  ==================
Bits            Content
==============  ==================
6k+2 to 6k      I of sample k
6k+5 to 6k+3    Q of sample k
==============  ==================

``smp_sync`` is sampled with the word. A word with ``smp_sync`` high gives
its sample 0 the chip count 0. The first word after ``rst_n`` also has the
chip count 0.

2.2 Preamble and SFD
--------------------

The preamble code is the length-127 ternary sequence c[n] given by the
Legendre symbol modulo 127: c[0] = 0, c[n] = +1 where n is a nonzero square
modulo 127, and c[n] = -1 otherwise. Its periodic autocorrelation is 126 at
zero shift and -1 at every other shift. A preamble symbol spreads the code
by four: chip 4n of the symbol carries c[n] and chips 4n+1 to 4n+3 are zero,
so a symbol lasts 508 chips (1,017.6 ns, 101.6 sample words).

A blink starts with N_pre preamble symbols, followed by an SFD of eight
symbols. SFD symbol j is the preamble symbol multiplied by s[j], with
s = (0, +1, 0, -1, +1, 0, 0, -1).

2.3 PHR and payload
-------------------

Data symbols use burst position modulation with binary phase (BPM-BPSK). Each
symbol carries one coded pair (c0, c1). c0 selects the half of the symbol
that holds the burst (0 for the first half) and c1 sets the burst polarity
(+1 for c1 = 0, -1 for c1 = 1). Every chip of a burst has that polarity, and
the burst starts at the first chip of its half.

==========  ==============  ============  ============
Part        Symbol length   Half          Burst
==========  ==============  ============  ============
PHR         512 chips       256 chips     16 chips
Payload     64 chips        32 chips      8 chips
==========  ==============  ============  ============

The PHR has 19 bits b0 to b18, sent first to last. b0 and b1 are zero, b2
to b8 carry the payload length in bytes (12 to 127, LSB first), b9 to b12
are zero, and b13 to b18 form a SECDED check. Check bit j (j = 0 to 4),
sent as b13+j, is the exclusive OR of the bits b_i (i = 0 to 12) whose code
H[i] has bit j set, with H = (3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17, 18).
b18 is the exclusive OR of b0 to b17. A receiver recomputes the five check
bits and the overall parity p:

* syndrome 0 and p = 0: the PHR is correct,
* p = 1 and a syndrome equal to H[i]: bit b_i is inverted back,
* p = 1 and a syndrome of zero or a single set bit: a check bit is in error
  and the data bits stand, which counts as a correction in H0 bit 7 and in
  R0 bit 16 alike,
* any other case: the PHR is uncorrectable.

The payload bytes are sent LSB first, byte 0 first. They are protected by a
systematic Reed-Solomon (63,55) code over GF(64) with the primitive
polynomial x^6 + x + 1 and the generator g(x) = (x - a)(x - a^2) ... (x - a^8),
where a is the primitive element. The payload bits are grouped into 6-bit
symbols, first bit in the symbol's LSB, with the last symbol padded with zero
bits. The first data symbol of a block is the highest-degree coefficient of
the message polynomial, and the parity is the remainder of the message times
x^8 divided by g(x). Blocks take up to 55 data symbols each, in order, so that a payload of
B symbols forms ceil(B/55) blocks, the last one shortened. Each block is sent
as its data bits (the padding is not sent) followed by its eight parity
symbols (48 bits, LSB first, highest-degree parity symbol first).

The PHR with two tail zeros, and separately the payload bits with their
parity and two tail zeros, are encoded by a convolutional encoder of
constraint length 3 and rate 1/2. With input b_n and the register holding
b_{n-1} and b_{n-2} (zero at the start), the outputs are
c0 = b_{n-1} and c1 = b_n XOR b_{n-2}. The PHR therefore takes 21 symbols,
and a payload of P bytes takes N = 8P + 48 ceil(ceil(8P/6)/55) + 2
symbols: 146 for 12 bytes and 1,210 for 127 bytes.

2.4 Timestamp point
-------------------

The timestamp marks the arrival, on the first path, of the first chip of the
PHR. It is a 47-bit value in units of 1/128 chip: the chip count times 128
plus a 7-bit fraction. The first path is measured on an earlier block, so the
timestamp is corrected for the tag's clock drift between that block and the
PHR (section 4.8.7).

2.5 Frequency tolerance
-----------------------

A tag's carrier and chip clock may be off by up to plus or minus 20 ppm from
the anchor's reference, which is 129.8 kHz at the carrier of 6,489.6 MHz and
4,362 units of ``CARRIER``. The tag derives both from one reference, so a
carrier offset f also scales its chip rate by 1 + f/6,489.6 MHz. A tag at
20 ppm drifts 0.010 chip per preamble symbol against the anchor's chips.

3 Clocks, Resets and Modes
==========================

The chip has three clocks, which are asynchronous to each other.

==========  ==========  ===================  ==========================================
Clock       Pad         Period               Domain
==========  ==========  ===================  ==========================================
core_clk    north       8.695 ns (115 MHz)   every unit except the two below
smp_clk     south       10.016 ns            input registers and FIFO write side
spi_sclk    north       40.0 ns at least     SPI bit counter, shift registers, toggles
==========  ==========  ===================  ==========================================

In the ``func`` mode (``test_mode`` low) the clocks run as above. In the
``shift`` mode ``test_mode`` is high, ``core_clk`` runs at 40 ns and the
clock multiplexers at the roots of the ``smp_clk`` and ``spi_sclk`` trees
select ``core_clk``, so that every flop shifts on one clock. ``scan_en``
selects shift or capture. Every flop is a scan flop.

The resets and what each one does alone are listed in the following table.
"Mid-traffic" means while blinks are being received and the host is reading.

================  ==============================================  ==========================================================
Reset             Scope                                           Outcome
================  ==============================================  ==========================================================
rst_n             every flop, released by a synchronizer in       Everything returns to its reset value. Blinks in flight,
                  each domain (the SPI transfer flops as in the   queued frames and reports are lost. MISO is low.
                  next row)
spi_cs_n high     SPI bit counter and shift registers only,       A transfer cut short is discarded. A write with fewer
                  released directly on the next fall of           than 40 bits does nothing. A read that was cut after its
                  spi_cs_n. After rst_n this fall must follow     command byte has already made its register access. The
                  spi_cs_n high.                                  rest of a transfer cut by rst_n is ignored, with MISO low.
CTRL.soft_reset   lanes, correlator, demodulator, decoder         The receiver restarts in the idle state. Frames in the
                  (except the report ring pointers), the bank     queue and a report being written are dropped. Complete
                  pool's pipeline registers, for 4 cycles         reports, registers, the SPI bridge, the FIFO and the chip
                                                                  counter are kept.
CTRL.capture_en   not a reset: stream enable after the counter    The chip count and position advance while it is low,
                                                                  ``WORD_COUNT`` stops, and no word reaches the lanes or the
                                                                  demodulator.
================  ==============================================  ==========================================================

The chip counter, the position counter and the FIFO run whenever ``rst_n``
is high, whatever ``CTRL.capture_en`` and ``CTRL.soft_reset`` do, so that the
time base shared with other anchors survives a pause or a soft reset.

An access in the first cycle after each reset ends behaves as follows.

* After ``rst_n`` rises, an SPI transfer may start at once. Its bit counter
  and shift register are released by the fall of ``spi_cs_n`` alone, and its
  request is seen by the core after the core's synchronizer has released (two
  ``core_clk`` cycles), well before the eighth SCLK edge. ``spi_cs_n`` must
  stay high until ``rst_n`` has risen, because a transfer whose ``spi_cs_n``
  fell while ``rst_n`` was low is ignored until ``spi_cs_n`` rises again.
* After ``spi_cs_n`` falls, the first rising SCLK edge samples bit 7 of the
  command. ``spi_cs_n`` must fall at least 8 ns before that edge.
* In the first cycle after a soft reset ends, the bank pool accepts requests
  and the correlator starts acquisition again if ``CTRL.rx_en`` is set.
  During the four soft-reset cycles, a memory access through ``MEM_DATA`` is
  refused: it completes with ``STATUS.refused`` set and changes nothing.

In the ``shift`` mode every domain's reset comes from ``rst_n`` through a
multiplexer after its synchronizer, and ``spi_cs_n`` and
``CTRL.soft_reset`` are blocked, so that shifting a pattern through the reset
synchronizers or the control register resets nothing. The clock gates take
``scan_en`` as their test enable, so they pass the clock while a pattern
shifts and act as in function during a capture cycle. While ``test_mode`` is
high the sample and SPI domains run on ``core_clk``, so received blinks and
SPI transfers in progress are not kept. ``test_mode`` changes only while
``spi_cs_n`` is high, and ``spi_cs_n`` stays high for at least 40 ns after it
falls.

4 Units
=======

4.1 Capture
-----------

The input register captures ``smp_data`` and ``smp_sync`` on every rising
edge of ``smp_clk`` and writes the 31-bit word into an asynchronous FIFO of
eight words on the next edge, so the last word before ``smp_clk`` stops waits
in the input register until the clock runs again. Its pointers cross in Gray code through two-flop synchronizers,
and a word is held in the FIFO until the core reads it. The read side takes
one word in every ``core_clk`` cycle in which the FIFO is not empty, so it
never fills at either clock rate.

Each word read is stamped with a 40-bit chip count, the count of its
sample 0, and a position, the chip count modulo 508. Both advance by five per
word and wrap, and both are zeroed by a word whose SYNC bit is set.

The carrier rotator multiplies sample k of a word by exp(-j theta_k), where
theta is a 24-bit phase accumulator in units of 2^-24 turn that advances by
the signed frequency word F once per chip. F is ``CARRIER`` plus the offset
of the search bin of the block being accumulated (section 4.8.1), and equals
``CARRIER`` whenever no search is running. The rotator uses the five
most significant phase bits and a table of round(7 cos) and round(7 sin) at
32 steps. The rotated sample is I' = I c + Q s and Q' = Q c - I s, a 7-bit
signed value whose magnitude never exceeds 40. The phase accumulator starts
at 0 after ``rst_n``, runs on every word read and is not zeroed by SYNC. A
new ``CARRIER`` value takes effect one cycle after it is written, and a bin
offset takes effect on the first chip of its block. Chip n is rotated by the
sum of F over the chips before it. The first chip after ``rst_n`` is
therefore rotated by 0, and a new F first moves the phase of the chip after
the first chip at that F.

The stream to the lanes and the demodulator carries the valid bit, the chip
count, the position and the five rotated samples. A word is valid when it was
read from the FIFO, ``CTRL.capture_en`` is set and no soft reset is active.
``WORD_COUNT`` counts valid words.

4.2 Accumulation lanes
----------------------

While the correlator asserts acquisition, the five lanes add the stream into
the accumulators. Lane k handles sample k of each word at position
p = (position + k) mod 508. Blocks of S symbols start at position 0: on the
first sample at position 0 after acquisition is enabled, block 0 starts in
accumulator 0. Each finished block switches the accumulator, and an abandoned
block leaves it unchanged, so that the block after an abandoned one takes the
abandoned block's accumulator and the last finished block stays intact. In
the first symbol of a block a lane writes the sample alone, and in every later
symbol it reads the stored value, adds the sample and writes the sum back.
Each accumulator word holds the I sum in bits 15 to 0 and the Q sum in bits
31 to 16, in 16-bit two's complement.

A lane issues its read on SRAM port A in the cycle the word arrives, receives
the data in its port return register six cycles later, registers the sum one
cycle later and issues the write on SRAM port B in the next cycle, so the
write reaches the bank eight cycles after the read. When the last write of a
block has been issued, nine cycles after the word that holds position 507 of
the block's last symbol, the lanes pulse ``block_done`` with the accumulator
that was finished. When acquisition is removed the lanes stop at once and the
block in progress is abandoned. The same happens at a bin fix (section
4.8.2), after which the lanes start the next block at the first position 0
after the carrier measurement, and with ``BINS`` above 1 at an SFD time-out
and at the end of a frame, after which the next block starts at the next
position 0 with the resumed bin.

4.3 Correlator
--------------

When a block is finished, the correlator computes the circular correlation

  C(t) = sum over n = 0..126 of c[n] A[(t + 4n) mod 508],  t = 0..507,

over the accumulator A. The L lags of one pass share a phase t mod 4, so a
pass reads the 127 words of that phase in order of n' = 0..126, where word n'
is position (t mod 4) + 4n', and each returned word is applied to all L lag
sums with the code chip that belongs to it. The code is held in a 127-entry
circular register that turns once per word, and its L taps give the code
chips for the L lags. The words of one phase lie in two banks four apart (and
one word in a third bank at the wrap). The correlator reads them on both SRAM
ports (P5A and P5B) wherever a bank is free, and a reorder window of 16 words
puts the returns back into order. L = 16 gives 32 passes of 127 words.

The magnitude of a complex value (I, Q) is
max(abs(I), abs(Q)) + floor(min(abs(I), abs(Q))/2). Over the 508 lags the
correlator keeps the peak (the largest magnitude, its lag and its complex
value), the noise level floor(sum/512), where sum is the sum of all
magnitudes, and the sum P of the 127 magnitudes at the lags of the peak's
phase (t mod 4). A block is a detection when

  512 peak > ``DET_THRESH`` max(P, 128),

that is, when 4 peak exceeds ``DET_THRESH`` times the noise level of the
peak's own phase, P/128 taken exactly and at least 1. The phase's level is
used because the lags of one phase are formed from disjoint samples. On a
near-silent block only a few samples are not 0, and two of them in one
phase raise a flat level over about half of that phase's lags, which is far
above the level over all 508 lags but not above its own phase's. A
detection is passed to the demodulator, and counted, unless the demodulator
is busy with a frame.

After the SFD (section 4.4) the correlator stops acquisition and makes a
window pass over the last finished block: the 64 lags from t_peak - 59 to
t_peak + 4 (modulo 508), four passes of 16 lags. Here t_peak is the position
of ``data_start_count`` (section 4.4), so that the window and
``data_start_count`` refer to the same path. Their magnitudes are written,
one word per lag w = 0..63, into the rows of the other accumulator (bank
w mod 8, row 64 a + w/8 for accumulator a). The first-path search then reads
the 64 words back, takes the threshold T as the larger of
floor(peak_w ``FP_THRESH``/32) (peak_w is the window's largest magnitude) and twice
the noise level of the last full pass, but at most peak_w, and finds the first w with magnitude m[w] >= T. For w = 0 the
fraction f is 0. Otherwise

  f = min(127, floor(128 (T - m[w-1]) / (m[w] - m[w-1]))),

and the first path lies D = (60 - w) 128 - f units of 1/128 chip before the
peak. For w = 0 the first path is the window's first lag, D = 59 x 128. The timestamp is 128 ``data_start_count`` - D - K, where
``data_start_count`` is the chip count, on the peak path, of the first PHR
chip, and K is the drift correction of section 4.8.7. The window pass and the first-path search end within 4,000 cycles of
the SFD decision (section 7.3). The correlator then reports the timestamp and
the quality figures (first-path amplitude m[w], window peak and noise level,
each divided by 16 and saturated to 16 bits, with the noise level of the
last full pass) to the demodulator, and starts
acquisition again.

Carrier tracking: after two consecutive detected blocks at lags within two
of each other, with no change of the rotator frequency F from the first chip
of the first block to the end of the pass of the second, ``CARRIER`` is set to
F + round(2^24 delta / (508 S)), where F is the frequency at which both were
accumulated and delta is the phase of h'_k conj(h_(k-1)) in turns, in
[-1/2, 1/2). Here h_(k-1) is the first block's peak value and h'_k is the
second block's value at the same lag, the peak lag of the previous full
pass, both as full 24-bit values. The two peaks can lie on different paths
within two lags, whose phases are unrelated, while both values at one lag
hold the same path. The drift of section 4.8.5 moves a path by at most 0.45
chip from block to block, which changes its magnitude at that lag but not
its phase. The tracking's CORDIC arctangent resolves each phase to 2^-22
turn in 20 steps.
A change of F is a host write,
a bin change, a bin fix, a carrier measurement or an earlier tracking update.
When the search returns to its bins after a bin fix, that bin change counts
from the SFD time-out or the end of the frame. Pairs that straddle a change
are skipped, because an update lands late in the next block and the loop
would otherwise oscillate. A written or measured value is therefore kept
until a pair whose blocks and pass all follow it has been evaluated. The
update is written up to 109 cycles after the end of the pass, and a change of
F from the end of the pass to the update's own cycle cancels it, so
``CARRIER`` keeps the host's or the receiver's new value. The host may write
``CARRIER`` at any time.

4.4 SFD search and demodulation
-------------------------------

The demodulator registers each detection at its port and takes it two
cycles later, and it registers the stream on the way in. From a detection on,
it correlates every received symbol at the search lag L and at the lags on
either side of it (three fingers, k = -1, 0, +1): for the symbol whose chip 0
lies at position L, z_k = sum of c[n] x[L + k + 4n]. L starts at the detected
lag and moves with the tag's clock (section 4.8.5). Each finger keeps a
reference R_k, which starts at 0. For each symbol the demodulator forms
d = sum over k of Re(z_k conj(R_k)) with the references before the symbol,
then updates R_k = R_k + ((z_k - R_k) >> 3), so that the references follow
the residual carrier phase symbol by symbol. When L moves by delta chips at
the end of the symbol (section 4.8.5, delta positive when L grows), the
updated references move with the taps: finger k takes the reference of
finger k + delta, and a finger whose tap enters the window starts at 0. A
move of more than three chips counts as three.

The SFD is searched on the last 16 values of d: the eight values d_j of the
SFD window (j = 0 to 7, oldest first) and the eight values before them, whose
sum is A and whose sum of magnitudes is M. Values from before the first
symbol of the search count as 0. The SFD is found when all of the following
hold:

* 2 sum(s[j] d_j) > sum abs(d_j), the SFD pattern,
* 4 A > 3 M, so that the eight values before the window are preamble values
  of consistent sign,
* sum abs(d_j) < 4 A, so that the window is not much stronger than the
  preamble before it, as on a preamble that starts after silence or a
  frame's tail,
* 5 sum(s[j] d_j) > A, so that the end of a preamble that no SFD follows is
  not taken for one,
* A > 8 E, so that the preamble values are those of a path.

E is the mean energy of a symbol at the three fingers. A symbol's energy e
is the sum of I^2 + Q^2 over the 3 x 126 rotated samples that the fingers
correlate, and 8E is kept exactly as a running sum that starts at 0 with
each search and becomes 8E + e - floor(8E/8) after every symbol. On a path,
d is about the sum of abs(z_k)^2, up to 126 times the energy of the path's samples. A
lag without a path holds only noise and the sidelobes of the preambles on
air, whose values are consistent from symbol to symbol but far below the
energy, whatever the noise level, because the noise adds to the energy and
not to the sidelobes.

The first value of every search is 0, because its references start at 0.
No SFD is therefore found before the tenth value of a search, and a search
needs three preamble symbols before the SFD (section 7.2). The search is
settled while one of its last nine values of d ends a run of at least eight
positive values, which holds over the SFD that follows a preamble.

A detection that arrives while the search runs is passed and counted too. At
a lag within one of L, where the fingers reach its path, it only restarts
the time-out, so that the values, references and timing already formed are
kept. L follows the tag's drift (section 4.8.5), so the detections of the
path that a search runs on stay within one lag of it. A detection two lags
from L is treated the same way only while the search holds a path of its
own, that is while the preamble sum A of its latest SFD test exceeds 8E, or
while the search waits for its first pass after a bin fix. The first
detection within two of L after a bin fix also sets L and the timing again
from its own block (section 4.8.5), which brings its path within the
fingers' reach. Any other detection is at another lag. It restarts the
search with the new lag, its own timing and references at 0, unless the
search is settled and the new peak is no more than 1.5 times the peak that
the search runs on, in which case it only restarts the time-out. A search
begun on noise or on a frame's tail therefore never keeps its lag against
the detections of a path that its fingers do not reach, unless it has
settled and that path's peak is at most 1.5 times the one it runs on. The search runs on the peak of the
detection that started it, or of the latest detection that only restarted
its time-out at a lag within one, or two as above. Peaks are compared
as magnitudes (section 4.3) of the upper 16 bits of the 24-bit peak values. A
blink over two paths of nearly equal strength therefore keeps the search on
the path that it settled on, even when the detected lag alternates between
the paths, while a path much stronger than the one settled on, as after a
first detection on a block that holds only a few preamble symbols, still
restarts it. The carrier measurement (section
4.8.3) takes the first 16 symbols of each search. Those of a search begun on
a frame's tail or in silence carry no preamble. Their products are small and
of random phase, so that the measurement is not coherent. Such a search can
settle on the sidelobes of the next blink's preamble, but takes no SFD from
them by the energy condition, and it runs on a small peak, so the blink's own
detection two or more lags away restarts it with a new measurement. The demodulator gives up and
returns to idle when no SFD is found within 64 symbols of the latest
detection, and counts this as an SFD time-out. It is busy, and takes no
detection, from the SFD until its record is committed or dropped.

At the SFD, the finger with the largest reference magnitude (the centre
finger on a tie) carries the data, with the references moved by the lag
movement after the last SFD symbol. ``data_start_count`` is the chip count of
the chip after the last SFD symbol at L, moved by that finger's k and by the
lag movement at that chip. The data reference is g = sum of s[j] z_k,j of that
finger over the eight SFD symbols. Each z_k,j is read at the finger that
held the same tap in symbol j, the finger k plus the moves since that symbol
(their sum limited to three either way after each move), and is 0 where
that lies beyond the three fingers. g is reduced to 4-bit signed I and Q by
the smallest arithmetic right shift, common to both parts, that brings both into
-8 to 7. The data symbols are taken at the moving lag, and the reference
follows their decisions (section 4.8.6). For each data symbol and each half h,
the demodulator sums the complex samples of the burst window and forms
y_h = Re(sum conj(g)), with g the 4-bit reference of that symbol. With a0 = abs(y0), a1 = abs(y1),
d = a1 - a0, s = a0 + a1 and the quantizer

  q(v) = 3 if 6v >= 5s, 2 if 2v >= s, 1 if 6v >= s, else 0,

the soft values are v0 = sign(d) q(abs(d)) for c0 and v1 = -sign(y_sel) q(a_sel)
for c1, where y_sel is the half with the larger magnitude (half 1 on a tie).
A positive soft value favours a 1. Both are 0 when s = 0.

The PHR's length is read from the hard decisions of c0 (1 where
abs(y1) > abs(y0)), since c0 of symbol m+1 is b_m. After SECDED correction
the demodulator knows the number of payload symbols. A frame whose PHR is
uncorrectable or whose length is below 12 bytes is dropped and counted.

4.5 Frame queue
---------------

The frame queue is a ring of 3,072 words in the banks: word w sits in bank
w mod 8, row 128 + w/8. A frame record holds four header words followed by
the soft values, 16 symbols in three words: symbol i of a group occupies bits
6i+2 to 6i (v0) and 6i+5 to 6i+3 (v1) of the group's 96 bits, and word j of
the group holds bits 32j+31 to 32j. The 21 PHR symbols come first, then the
payload symbols, and the last group is padded with zero.

=======  ======================================================================
Word     Content
=======  ======================================================================
H0       bits 6-0 length in bytes, bit 7 PHR corrected, bits 23-8 symbol count
H1       timestamp bits 31-0
H2       bits 14-0 timestamp bits 46-32, bits 31-16 first-path amplitude
H3       bits 15-0 peak amplitude, bits 31-16 noise level
=======  ======================================================================

A maximum-length blink takes 4 + 231 words, so the queue holds 13 of them.
The demodulator checks the free space at the SFD (for the header and the PHR
groups) and after the PHR (for the whole record), and drops the frame when it
does not fit. Records can fill all 3,072 words. It writes the header last and
then commits the record. The decoder releases a record's words when it has
read them.

4.6 Decoder
-----------

The decoder takes committed records in order. It reads the header and the
soft values, runs the Viterbi decoder over the PHR and then over the payload,
checks the PHR again with SECDED, and decodes each Reed-Solomon block,
correcting up to four symbol errors. The Viterbi decoder has four states,
takes one symbol per cycle and keeps its add-compare-select loop in one
cycle. Its branch metric for the expected pair (c0, c1) is
(c0 ? v0 : -v0) + (c1 ? v1 : -v1), and the survivor with the largest metric
wins. Both codes end in state 0. The decoder keeps every survivor decision
of a frame and traces the whole frame back from state 0, so its output is the
maximum-likelihood path at every length. A tie keeps the predecessor whose
oldest bit is 0. The four decision bits of each symbol are written back into
the record's own queue words (words 0 and 1 of each group), which the decoder
owns until it releases the record.

The record's size is taken from the H0 length alone, as
4 + 3 ceil((21 + N)/16) words. The report uses the demodulator's length, and
R0 bit 18 is set when the decoder's own PHR gives another one. When that PHR
is uncorrectable, bit 18 compares its uncorrected length bits. A block is
uncorrectable when the error locator's degree exceeds four, when the number of
roots found differs from the degree, or when a correction would fall on the
padding of a shortened block, either on a symbol position removed by
shortening, which the root search does not visit, or on one of the zero bits
that fill the last data symbol. An uncorrectable block keeps the Viterbi output.
The decoder checks for room in the ring right after reading H0, before it
writes any word, and releases the record's words when the report is
committed. A soft reset returns both frame queue pointers to word 0.

The report is written into the report ring, 512 words over the two report
memories (address bit 8 selects the memory). The ring holds up to 512
committed words, and ``RING_LEVEL`` can read 512. A report holds four header
words, then the payload bytes, byte 0 in bits 7 to 0 of the first payload
word.

=======  ==============================================================================================
Word     Content
=======  ==============================================================================================
R0       bits 6-0 length, bit 7 RS uncorrectable, bits 15-8 RS symbols corrected, bit 16 PHR corrected,
         bit 17 PHR uncorrectable (bits 16 and 17 from the decoder's own SECDED check, not from H0),
         bit 18 PHR differs from the demodulator's, bits 31-24 report words
R1       timestamp bits 31-0
R2       bits 14-0 timestamp bits 46-32, bits 31-16 first-path amplitude
R3       bits 15-0 peak amplitude, bits 31-16 noise level
=======  ==============================================================================================

The write pointer moves only when a report is complete, so a reader never
sees part of a report. Both ring pointers are reset by ``rst_n`` alone. When
the ring has no room for a report the decoder waits, the frame queue fills,
and the demodulator then drops new frames.

4.7 Host interface
------------------

The SPI slave, the register bridge and the register file are specified in
the interface document.

4.8 Carrier Search and Tag Clock
--------------------------------

A block is coherent only while the residual carrier turns by less than about
half a turn over its S symbols, so acquisition searches the offset in bins.
Once a blink is detected, the bin is fixed, a measurement on the first search
symbols corrects a detection in the wrong bin, and the tracking between blocks
removes the rest. The demodulator follows the residual phase symbol by symbol
and moves its lag with the tag's clock, and the timestamp is corrected for the
drift of the first path. The constants are listed in the following table.

==========================  ==========  ==============================================
Quantity                    Value       Origin
==========================  ==========  ==============================================
bin step                    751         2^24 / (508 S) at S = 44, 22.35 kHz
bins, most                  13          b = -6 to +6, centres to 134.1 kHz
search range                145.2 kHz   6.5 bins, 22 ppm
tracking alias              11.17 kHz   half a bin, no margin to the bin edge
measurement lag             4 symbols   alias 122.8 kHz, 5.5 bins
coarse measurement lag      2 symbols   alias 245.6 kHz, 11 bins
measurement dead band       187         a quarter bin, 5.6 kHz
measurement limit           4,881       6.5 bins from the host's value
one chip of drift           13 x 2^24   13 carrier cycles per chip, in CARRIER units
==========================  ==========  ==============================================

4.8.1 Bin search
~~~~~~~~~~~~~~~~

While the demodulator is idle, every block is accumulated at a bin b: the
rotator runs at F = ``CARRIER`` + 751 b for the whole block, and b changes on
the first chip of the next block. The bins are taken from zero outwards,
0, +1, -1, +2, -2, and so on, one block per bin, and the order repeats without
end over the ``BINS`` values, so that a blink meets the search at any bin. The
order starts again at bin 0 with the first block after ``rst_n``, a soft
reset or a change of ``CTRL.rx_en`` from 0 to 1. The rotator also serves the frame
being demodulated, so the search stays held from the SFD to the end of the
frame: blocks after the acquisition restart are at bin 0 and ``CARRIER`` is
not changed until the demodulator is idle again. A blink at the edge between two bins loses up to 3.9 dB in either of
them. With ``BINS`` at 1 every block is at bin 0, and the receiver behaves as
a single-bin receiver within plus or minus 11 kHz.

4.8.2 Bin fix
~~~~~~~~~~~~~

A detection that starts an SFD search from idle fixes the bin. With ``BINS``
above 1, ``CARRIER`` is set to the frequency F at which the detected block was
accumulated (``CARRIER`` + 751 b at that time, 24 bits, kept with each block
for the tracking) and the bin offset returns to 0 in the same cycle. The
detected block's own frequency is used because ``CARRIER`` can have returned
to the host's value since the block was accumulated. The block in progress
belongs to another bin and is abandoned, and a pass waiting for the
correlator is dropped. The lanes wait until the carrier measurement of
section 4.8.3 has been made and then start the next block at the first
position 0, in the abandoned block's accumulator (section 4.2). An SFD that
falls inside that block therefore finds the detected block intact for the
window pass. Blocks after the fix are at bin 0 until the
search resumes. Because the first pass after the fix ends about 100 symbols
later, the SFD time-out after a bin fix counts from that pass, and until it
the search does not time out. With ``BINS`` at 1 nothing changes at a
detection: the block in progress continues.

4.8.3 Carrier measurement
~~~~~~~~~~~~~~~~~~~~~~~~~

At high signal levels a block several bins away from the blink still passes
the detection threshold, and a blink at a bin edge is detected in either
neighbour, so the fixed bin can be off by more than the tracking's alias. A
tag at 20 ppm detected at the opposite end of the search lies up to
6 + 5.81 = 11.81 bins from the fixed bin. The demodulator therefore measures
the residual on the first 16 search symbols, which are preamble symbols when
the preamble is as long as section 7.2 requires:

  P_4 = sum over n = 4..15 and the three fingers of z_k,n conj(z_k,n-4),

  P_2 = sum over n = 2..15 and the three fingers of z_k,n conj(z_k,n-2),

  Q = sum over n = 4..15 and the three fingers of abs(z_k,n) abs(z_k,n-4),

with abs the magnitude rule of section 4.3. The lag is held during these
symbols (section 4.8.5), so that each product pairs the same taps. The
measurement is coherent when 4 abs(P_4) >= 3 Q, which holds for symbol
signal-to-noise ratios above about 5 dB. The phases phi_4 of P_4 and phi_2 of
P_2 are computed in turns, in [-1/2, 1/2), one after the other, by the
measurement's own CORDIC arctangent, which resolves 2^-24 turn in 22 steps.
P_2 only selects the turn of phi_4:

  k = floor(2 phi_2 - phi_4 + 1/2), which is -1, 0 or +1,

  step = round(2^24 (phi_4 + k) / (4 x 508)).

Because P_2 is needed only to within a quarter turn, k is right whenever
the measurement is coherent, and step has the precision of the 4-symbol lag.
The phase phi_2 itself repeats when the residual changes by half a turn a
symbol, so step is known only to a multiple of 2^25 / 2,032 = 16,513 units
(22 bins).
The multiple is taken from the limit below, whose span of 2 x 4,881 units
holds at most one of them. When F + step lies more than 4,881 units above
the value that the host last wrote, 16,513 is subtracted from step, and when
it lies more than 4,881 units below, 16,513 is added. A blink within the
limit is therefore measured from every bin of the search, the tag at
11.81 bins included, and a blink up to 11,631 units (53 ppm) from the host's
value is never taken for one within the limit.

``CARRIER`` is set to F + step, where F is the rotator frequency of the 16
symbols, when all of the following hold: the measurement is coherent,
abs(step) > 187, F did not change during the 16 symbols, and F + step lies
within 4,881 units (6.5 bins) of the value that the host last wrote.
Otherwise ``CARRIER`` is left alone. Smaller steps are left to the tracking,
whose estimate is more precise, so that a blink near a bin centre is handled
as by a single-bin receiver. The measurement is made once per search and is
dropped when the SFD is found within the 16 symbols.

A measurement that leaves ``CARRIER`` alone leaves the search at F. For a
blink within the tolerance of section 2.5 this F lies near the blink. A step
within the dead band is a quarter bin or less. An incoherent measurement
means a symbol signal-to-noise ratio below about 5 dB, at which only the
blink's own bin and its neighbours detect (section 4.8.4). A change of F
during the 16 symbols is a host write or a tracking update, and the search
goes on at that value. The limit rejects only a blink more than 6.5 bins
from the host's value, outside section 2.5, and the search at F can then
take a false SFD.

The words are listed in the following table.

================  =======  ================================================
Word              Bits     Range
================  =======  ================================================
z_k               14       127 x 40 = 5,080 in magnitude
products          28       two 14-bit factors
P_4 (I and Q)     34       36 products
P_2 (I and Q)     34       42 products
Q                 34       36 products
k                 2        -1 to +1
step              17       12,384 + 16,513 = 28,897 in magnitude
F + step          25       compared with the host's value, then 24 bits
================  =======  ================================================

4.8.4 Tracking
~~~~~~~~~~~~~~

The tracking of section 4.3 runs as before. Pairs of blocks at different bins
are skipped by its rule on changes of F, so it starts on the second and third
blocks after a bin fix. Its alias of 11.17 kHz equals half a bin, 375.5
units, so the bin spacing leaves no margin and a residual left at a bin edge
can alias to the other side. The bins are kept at 751 units all the same,
because a 13-bin search then covers 20 ppm with a 673-symbol preamble, and
the carrier measurement brings every coherent residual above its dead band
of 187 units to within the measurement's error, well inside the alias. The
carrier measurement thus removes such residuals above 5.6 kHz at symbol
signal-to-noise ratios above about 5 dB. Below that level only the blink's own bin and its
neighbours detect, and a residual near 11 kHz can still alias, which leaves
the rotator one bin off.

4.8.5 Lag movement
~~~~~~~~~~~~~~~~~~

The detected lag holds the paths at the centre of the detected block. From
there the tag's symbols move against the anchor's chips by F / (13 x 2^24)
chips per chip. The demodulator keeps a timing accumulator Theta in units of
2^-24 / 13 chip and a count m of chips moved. At the first searched symbol,
Theta = F_d (c_0 - c_d), where F_d is ``CARRIER`` after the bin fix limited
to -2^15 to 2^15 - 1, c_0 is the chip count of the first chip at the detected
lag after the detection, and c_d = c_first + 254 S is the chip count of the
detected block's centre. The difference c_0 - c_d is taken modulo 2^40 and
limited to 2^17 - 1. From
then on Theta grows by F for every chip, with F the rotator frequency of
that chip. Before each symbol, at the chip where the symbol would start at
the current lag, the demodulator sets m = floor((Theta + 13 x 2^23) /
(13 x 2^24)), the drift rounded to whole chips, and moves the symbol's first
chip and L by the change of m, earlier for a positive F. This applies to
every search symbol, the data start, and every PHR and payload symbol. The
block that fixes a bin may lie several bins from the blink, and its lag can
then be a chip off. Its frequency F_d can also lie 11.81 bins from the
blink's, and a move by m would then take L up to 1.4 chips the wrong way,
out of the fingers' reach, before the carrier measurement. After a bin fix
the search therefore starts at the detected lag itself, with Theta and m
formed as above, so that later moves count from that m. L then trails the
blink by its drift since the block's centre, at most 0.7 chip at 20 ppm.
The first detection near L from a block accumulated after
the fix therefore sets Theta, m and L again from its own block, keeping the
values and references. Later detections leave them, because a block's lag is
rounded at its centre and is no closer than the moved lag. In
hardware Theta is kept as Theta - 13 x 2^24 m in 29 bits, and a move
is made when it leaves [-13 x 2^23, 13 x 2^23). The start value is formed
as follows.

* The product F_d (c_0 - c_d) of the 16-bit and the 17-bit value is a 33-bit
  signed value P, at most 2^32 in magnitude.
* x = (P + 13 x 2^23) >> 24, with an arithmetic shift, is a 10-bit signed
  value.
* m = floor(x / 13), a division by the constant 13, lies in -20 to +20
  (6 bits). Because both divisions round towards minus infinity, this
  equals floor((P + 13 x 2^23) / (13 x 2^24)).
* The kept residual is P - 13 x 2^24 m, in 29 bits.

At 20 ppm a tag drifts 1.38 chips from the detected block's centre to the end
of a 12-byte blink and 2.74 chips over a 127-byte one, so the lag moves one
to three times in a blink. The three fingers of the SFD search keep the path
within reach while the rounding leaves it up to half a chip off. Their
references, and the taps from which g is formed, follow each move of the lag
(section 4.4), so that the finger chosen at the SFD is the one that holds the
path.

4.8.6 Data reference
~~~~~~~~~~~~~~~~~~~~

The data reference follows the decisions of the data symbols, so that a
residual carrier of up to a bin, and the change of tap as the lag moves, are
followed through a 127-byte payload. The demodulator keeps G, two 16-bit
signed parts, starting at the SFD reference g (4 bits) shifted left by 8. For
each symbol it uses g = G reduced to 4 bits by the rule of section 4.4, forms
y0, y1 and the soft values, and takes the half with the larger magnitude
(half 1 on a tie) and the sign s of its y (+1 for 0). With B the complex burst
sum of that half, it sets G = G + ((16 s B - G) >> k), with an arithmetic
shift, k = 2 in the PHR and k = 4 in the payload. G is halved (shifted right
by one) before the first payload symbol, where the burst halves.

4.8.7 Timestamp correction
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first path is measured on the window block, whose content lies at the
tag's timing of its centre, while the timestamp is taken at the first PHR
chip. The correction is the drift between the two, in 1/128 chip:

  K = (F x Delta x 315 + 2^28) >> 29,

where F is ``CARRIER`` at the SFD decision, limited to -2^15 to 2^15 - 1, and
Delta is ``data_start_count`` minus the chip count of the window block's
centre, modulo 2^40 and limited to 2^17 - 1. The SFD starts 8 x 508 chips
before ``data_start_count``. K is limited to -255 to 255.
315 / 2^29 stands for 128 / (13 x 2^24) within 0.03%. A window block that
ends inside the SFD holds SFD symbols of weight 0 and -1, which move its
centre of weight earlier. The centre is therefore c_first + T[i], where i is
the number of SFD symbols in the block, round((block end - SFD start) / 508)
limited to 0 to 8, and T is given in chips in the following table.

=====  ======  ======  ======  ======  ======  ======  ======  ======  ======
i      0       1       2       3       4       5       6       7       8
=====  ======  ======  ======  ======  ======  ======  ======  ======  ======
T[i]   11,176  10,922  10,934  10,680  10,135  10,185  9,932   9,679   9,073
=====  ======  ======  ======  ======  ======  ======  ======  ======  ======

The window block's centre lies at most 2S + 8 = 96 symbols before the first
PHR chip when the blocks run back to back. After a bin fix the last finished
block can be the detected one, up to about 134 symbols before it. At 20 ppm,
K is 125 at 96 symbols and 174 at 134 symbols, within the 9-bit range. The
multiplication is 16 by 17 bits, then by 315.

The correction removes the drift of the window block exactly, but the
first-path rule of section 4.3 does not follow a sub-chip move of the path
one for one. Over one chip of sub-chip delay its result varies by 94 units
about a line (a lone path gives 96 units early at an integer delay and 186 at
half a chip). Between two block alignments of the same blink, the window
block's sub-chip phase differs by up to 508 S f / 6,489.6 MHz, 0.45 chip at
20 ppm. Two alignments of one blink at 20 ppm therefore agree within

  T_align = 94 + 1 + 1 = 96 units (0.75 chip, 1.5 ns),

the bias range of the rule plus the rounding of K and of the fraction. Once
the tracking has brought the rotator within its alias of the blink, the
carrier error adds less than 0.2 unit. A rotator left a whole bin off, which
happens only when the measurement is incoherent (section 4.8.4), adds
128 x 751 x 96 x 508 / (13 x 2^24) = 21.5 units at 96 symbols. Near 0 Hz the
window block's sub-chip phase does not change with the alignment, and two
alignments agree within the 8 units of the case tolerance.

The bias of the timestamp against the true first-path arrival depends on the
offset for the same reason, and K does not correct it. At 0 Hz the rule's
result lies at the bias of the path's own sub-chip delay. At 20 ppm the
window block holds the path smeared over 508 S F / (13 x 2^24) = 0.45 chip,
at a sub-chip phase that moves with the alignment, so the result moves within
the rule's bias range. On a linear channel a blink at 20 ppm and the same
channel at 0 Hz therefore also agree within T_align, which is the accuracy
limit against offset. Near the steps of the 3-bit samples and where they
clip, the quantizer's gain depends on the carrier phase, which stays fixed
over a blink at 0 Hz. For a single path without noise, one bin and
``CARRIER`` preset, ``make align-levels`` gives the limits against the chip
amplitude at the quantizer. Two alignments at 20 ppm agree within T_align
from 1.0 LSB and within 120 units below. A blink at 20 ppm and at 0 Hz agree
within T_align at 0.6 LSB and from 2.2 to 4.0 LSB, and within 121 units (0.95 chip) at
every level from 0.6 LSB, the lowest received, to 4.8 LSB. Every blink is
received from 1.3 LSB. At a few delays and phases, almost all at 0 Hz, a
timestamp is also taken on a correlation echo of the quantized samples, 2.5
to 4.7 chips early, and noise of 0.05 LSB rms in each component removes the
echo. The drift correction itself leaves a small part, which is seen with a
first-path estimate that follows the sub-chip delay one for one (the
peak rule of the model's variants). The offset bias is not corrected in K,
because its size depends on the channel and not on F alone.

4.8.8 Events
~~~~~~~~~~~~

The following table gives what happens at each event that meets the search.

===============================  =====================================================================
Event                            Outcome
===============================  =====================================================================
detection from idle              The bin is fixed (section 4.8.2) and the SFD search starts. With
                                 ``BINS`` at 1 the block in progress continues.
detection in a neighbouring bin  A blink at a bin edge is detected in whichever neighbour comes first,
                                 and one several bins off is detected at high signal levels. The bin
                                 is fixed there, and the carrier measurement moves ``CARRIER`` to the
                                 blink when the residual exceeds 5.6 kHz. No second detection in
                                 another bin can follow, because the block in progress is abandoned.
tracking pair across a change    Skipped, whatever the change (bin, fix, measurement, host write,
                                 earlier update), from the pair's first chip to the end of its pass.
re-detection near the lag        Restarts the time-out (section 4.4). The first one after a bin fix
                                 also sets the lag and timing from its block (section 4.8.5), later
                                 ones leave them. The bin stays fixed.
re-detection at another lag      Restarts the search with the new lag, references at 0 and a new
                                 measurement, unless the search is settled and the new peak is at most
                                 1.5 times its own, which only restarts the time-out (section 4.4).
                                 The bin stays fixed.
detection while busy             Not passed and not counted, as in section 4.3.
SFD time-out                     The demodulator returns to idle and ``CARRIER`` returns to the value
                                 that the host last wrote (0 after ``rst_n``). With ``BINS`` above 1
                                 the block in progress is abandoned, and the next block starts at the
                                 next position 0 with bin +1, in the abandoned block's accumulator.
SFD and frame                    Acquisition stops at the SFD and restarts as in section 4.3, with
                                 blocks at bin 0. When the frame ends (the record committed or
                                 dropped), ``CARRIER`` returns to the host's value. With ``BINS``
                                 above 1 the block in progress is abandoned, and the next block starts
                                 at the next position 0 with bin +1.
soft reset in mid-search         The search, the pass and the block in progress are dropped,
                                 ``CARRIER`` returns to the host's value, and the first block after the
                                 reset, at the first position 0, is at bin 0. ``BINS`` is kept.
host write to ``CARRIER``        Takes effect at once and becomes the value that the search returns
                                 to. It is kept until a pair accumulated after it has been evaluated.
host write to ``BINS``           Takes effect with the next block. The 4-bit step count (0 to 12,
                                 wrapping to 0 after B - 1) is cleared at the write, so the next
                                 block is at bin 0.
===============================  =====================================================================

5 Memories
==========

The ten macros are listed in the following table.

=================  ===================================  ====================  ==========================================
Instance           Macro                                Size                  Contents
=================  ===================================  ====================  ==========================================
bank0 to bank7     RM_IHPSG13_2P_512x32_c2_bm_bist      685.49 x 219.77 um    accumulators, window, frame queue
report0, report1   RM_IHPSG13_1P_256x32_c2_bm_bist      416.64 x 118.78 um    report ring of 512 words
=================  ===================================  ====================  ==========================================

Each bank holds rows 0 to 63 of accumulator 0, rows 64 to 127 of
accumulator 1 and rows 128 to 511 of the frame queue. Position p of
accumulator a is stored in bank (p + [p >= 504]) mod 8, row 64 a + floor(p/8).
Without the correction for p >= 504, the five positions that straddle the
symbol wrap (for example 506, 507, 0, 1, 2) would meet in one bank, because
508 is not a multiple of 8. With it, any five cyclically consecutive
positions fall in five different banks. The SRAMs' ``A_DLY`` and ``B_DLY``
pins are tied high and their BIST inputs are tied inactive.

6 Bank Pool
===========

6.1 Latency
-----------

Every channel reaches every bank. A read has a fixed latency of seven cycles,
counting the cycle in which the request stands granted in the unit's port
request register as the first: the crossbar input register at the pool
centre, the bank request register beside the bank pins, the SRAM access, the
bank read register at the data pins, the crossbar return register at the
centre, and the port return register at the unit follow in the next six
cycles. The SRAM read takes 6.6 ns at the slow corner, so the bank read
register takes the data pins with no logic in between.

6.2 Arbitration
---------------

Each lane presents a read on SRAM port A and a write on SRAM port B of the
banks that its positions map to. The lanes are never refused, and no two
lanes meet in one bank in one cycle. The other channels (P5A, P5B, P6, P7,
P8) are served in that order of priority. Each takes port A of its bank if
port A is free, else port B if it is free, else it is refused. A refused
request stays in its port register, and the unit sees ``ready`` low in the
same cycle. ``ready`` is also low while no request is presented and during a
soft reset, and a soft reset drops every request in flight.

When two requests meet on one word in one cycle, on different SRAM ports,
the outcome is as follows: two reads return the same data; a read and a
write return the old data to the read and store the write. No unit writes a
word that another unit is reading in the same cycle in normal operation,
because the lanes, the correlator, the demodulator and the decoder each own
different rows at any time. Host accesses through ``MEM_DATA`` are meant for
a stopped receiver, and their order against other channels is free.

7 Sizing
========

7.1 Correlator lags and block length
------------------------------------

A pass over all 508 lags reads 127 words for each group of L lags of one
phase, 4 ceil(127/L) groups in all: 4,064 words at L = 16. With the reorder
window consuming one word per cycle, the pass takes about 4,064 cycles. The
block length S is set so that one block lasts the pass with 10% margin at one
word per cycle (101.6 cycles a symbol):

  S = ceil(11 x 4 ceil(127/L) x 127 / 1016),

which gives 44 at L = 16, 88 at L = 8 and 22 at L = 32.

7.2 Shortest preamble
---------------------

With one bin, the worst case is a blink that starts just after a block
begins, so that block holds too few preamble symbols, the next block is the
first full one, and its pass ends one pass after it. Detection therefore
comes at most 2S + 41 symbols into the preamble at L = 16, and the SFD search
then needs three preamble symbols before the SFD (section 4.4). The shortest
preamble received in every alignment is P_1 = 2S + 41 + 3 = 132 symbols at
L = 16. A 128-symbol preamble, the benches' length, is received in every
alignment but the worst four.

At the benches' signal level a block that holds only a few preamble symbols
is already detected, so the reference model receives shorter preambles.
``python3 model/spec_checks.py`` sends a 12-byte blink at 0 Hz over the
workload's two paths at noise 0.5 in 44 alignments, k = 0 to 43 symbols after
a block begins. Every length that it tries from 92 symbols up is received in
all 44 alignments at one word per core cycle, and every one from 85 symbols
up at the front end's rate. A 90-symbol and a 91-symbol preamble are each
lost in one alignment at one word per core cycle, and an 84-symbol one in
two at the front end's rate.

With B bins the search returns to the blink's bin every B blocks. P_B assumes
that the blink is detected in its own bin. In the worst case the blink starts just after the block of its bin begins, its bin
comes round B blocks later, and the pass of that block ends 41 symbols after
it. The carrier measurement then needs 16 preamble symbols before the SFD,
which include the three that the SFD search needs:

  P_B = (B + 1) S + 41 + 16 symbols, for B = 2 to 13.

The standard's 1,024-symbol preamble covers 13 bins. At the benches' noise
levels the blink is usually detected earlier, in a neighbouring bin.
``python3 model/spec_checks.py --bins 2 128-136 --bins 13 612-620`` also
writes ``BINS`` to 2 and to 13 and starts the blink k symbols after a block
at its bin begins. With 13 bins a 620-symbol preamble is received in all 44
alignments at one word per core cycle, and 612 to 619 symbols are each lost
in one to four of them. At the front end's rate every
length from 614 to 620 symbols is received in all 44 alignments, and 613
symbols are lost in one. With two bins every length tried from 134 symbols
up is received in all 44 alignments at one word per core cycle, and every
one from 129 symbols up at the front end's rate.

The shortest preambles P_B are given in the following table.

=====  =====  ====  ====  ====  ====  ====  ====  =====
Bins   1      2     3     5     7     9     11    13
=====  =====  ====  ====  ====  ====  ====  ====  =====
P_B    132    189   233   321   409   497   585   673
=====  =====  ====  ====  ====  ====  ====  ====  =====

7.3 Window pass and first path
------------------------------

After the SFD the lanes are stopped, so the window pass reads on both ports
of every bank: four passes of 127 words at one word per cycle take about
510 cycles, writing the window takes 64 cycles and the first-path search
about 80 more, so the whole takes under 700 cycles at any L from 8 to 32
(the window always has 16 lags a phase). The budget is 4,000 cycles, the PHR
and payload time of a 12-byte blink at one word per cycle:
(21 x 512 + 146 x 64) / 5 = 4,019 cycles. The next blink's acquisition
therefore finds both accumulators free even with sample words arriving on
every core cycle.

7.4 Throughput and latency
--------------------------

The core accepts one word per ``core_clk`` cycle, sustained. The decoder
takes one symbol per cycle, so a maximum-length frame is decoded in about
1,300 cycles plus its reads, and a report is queued well within the required
12,000 cycles of its last payload symbol.

7.5 Cell count and lag count
----------------------------

The first synthesis of the whole RTL at L = 16 (Yosys with the slow
Liberty, flat, default mapping) gave 49,171 cells with 10,625 flops. The
following table gives each unit synthesized alone with the same tool, so the
parts add up to slightly more than the whole.

==============  =======  =======  ==========  =======  =======
Unit            Cells    Flops    Plan cells  Freeze   Freeze
                                              cells    flops
==============  =======  =======  ==========  =======  =======
correlator      18,462   3,767    9,000       20,305   4,215
bank pool       10,046   2,190    6,500       9,951    2,206
demodulator     8,563    1,474    5,000       33,302   4,342
decoder         6,999    1,071    7,000       6,895    1,072
capture         3,464    599      2,500       5,738    806
lanes           2,774    1,524    2,000       3,360    1,658
host            1,069    308      1,500       1,095    324
bin search      n/a      n/a      n/a         110      23
==============  =======  =======  ==========  =======  =======

The last two columns are the second freeze (69bf26e), measured the same way
by ``make measure-unit-cells`` (79,279 cells and 14,399 flops for the whole
chip). The carrier search, the three fingers of the SFD search, the lag
movement and the timestamp correction took the demodulator to almost four
times its first size, and with the register stages that their timing
needed they added about 3,500 flops to the chip.

At L = 8 the correlator takes 14,006 cells, which brings the chip to about
44,700, still far above the estimate of 33,000. S would then be 88 and the
shortest preamble 2 x 88 + 81 + 1 = 258 symbols, so neither a 128-symbol
preamble nor two back-to-back blinks within a 50,000-cycle workload would be
received. L = 32 would add about 8,700 cells. L therefore stays at 16, and
the planned size was corrected to about 49,000 cells. With the carrier
revision the planned size is that of the second freeze, 96,272 cells by
sign-off's size count (buffers and ties aside, run place-7). The size limit
of 66,000 cells is a ceiling at twice the first estimate of 33,000, and the
size check allows 1.5 times it, 99,000 cells, so the second freeze lies
within 3% of that bound. The flow's own count after placement, with scan, buffers and
repair, is given in the run records.

8 Floorplan
===========

8.1 Die and core
----------------

The south pad row sets the die's length. Its 32 pads sit at a 100 um pitch
(80 um pad cells with 20 um I/O fillers), between two 180 um corner cells,
with the 70 um bond pads and a 70 um seal-ring offset outside them:

  die width = 2 (70 + 70) + 2 x 180 + 32 x 100 = 3,840 um.

The core starts 50 um inside the pad cells, so it is 3,099.84 um wide. Its
height is set for a starting utilization of 52%. Starting utilization is
measured at the floorplan, as the cell area of the mapped netlist with its
scan flops, after the flow removes the synthesis buffers, plus the macro
area, over the core area (``make measure-utilization`` on
``2_floorplan.odb``). The placed and routed figures are reported beside it,
because timing repair, hold buffers and the clock tree add to them. The figures of the table come from ``flow/floorplan.py`` on the
synthesized netlist of the second RTL freeze (run place-7 in ``runs/``).

=========================================  ==================
Quantity                                   Value
=========================================  ==================
standard-cell area from synthesis          1,432,441 um2
ABC buffers removed by the flow            768,959 um2
scan flop increase (14,399 flops)          209,004 um2
macros (8 banks, 2 report memories)        1,304,178 um2
placed area                                2,945,624 um2
core height (484 rows of 3.78 um)          1,829.52 um
die height                                 2,570 um
=========================================  ==================

The die is 3,840 by 2,570 um (9.87 mm2), 1.5:1 rather than the planned 2:1,
because the logic came out at about three times the estimate of 33,000 cells
(section 7.5). This outline is fixed with the RTL at the second freeze.

8.2 Bands
---------

The core is arranged in five horizontal bands, listed from south to north in
the following table.

============  ==========  ===========================================================
Band          Height      Contents
============  ==========  ===========================================================
south logic   302.40 um   capture behind the sample pads, SFD search and demodulation
south banks   223.02 um   bank0 to bank3, mirrored (MX), pins facing north
centre        703.08 um   crossbar, lanes and correlator
north banks   223.02 um   bank4 to bank7, unmirrored, pins facing south
north logic   378.00 um   decoder, report0 and report1 (pins south), host interface
============  ==========  ===========================================================

The four banks of a row stand at x = 428.64, 1,184.16, 1,969.92 and
2,725.44 um, with channels of 70, 100 and 70 um between them. The middle
channel carries the sample stream from capture to the lanes, and the outer
ones carry the demodulator, decoder and host buses. Each macro has a halo of
7.56 um on its pin edge and 10 um on the others, and hard placement
blockages 20 um deep close the channel mouths. Metal1 to Metal4 are blocked
over the SRAMs.

8.3 Pads
--------

The pad ring is listed in ``flow/pad.tcl`` in placement order. The south row
holds ``smp_data[0]`` to ``smp_data[14]``, ``smp_clk``, ``smp_sync`` and
``smp_data[15]`` to ``smp_data[29]``, west to east. The north edge holds the
seven host pads at its centre with six VDD, six VSS, two IOVDD and two IOVSS
pads around them. The west and east edges hold the test pads and three VDD,
three VSS, two IOVDD and two IOVSS pads each. The bond and pad table for
hand-off is written by ``scripts/measure/pad_table.py``.

The package is an 88-lead QFN with 22 leads a side. Lead 1 is the north end
of the west side, and the leads are counted counter-clockwise. The pads are
bonded in ring order, counter-clockwise from the north end of the west edge,
and seven leads are not connected, as the following table gives. The south
row's 32 pads take the whole south side and five leads at the south end of
each of the west and east sides. ``doc/qfn_leads.csv`` lists the lead of
each pad.

=============================  ===========  ==============
Pads, in ring order            Leads        Not connected
=============================  ===========  ==============
west edge, north to south      2 to 14      1
south edge, west to east       18 to 49     15 to 17
east edge, south to north      53 to 65     50 to 52
north edge, east to west       66 to 88
=============================  ===========  ==============

9 Clock and Power Structure
===========================

The ``core_clk`` tree starts at the north pad and serves the bank rows, the
SRAM clock pins and the logic bands. Its skew over every sink, SRAM pins
included, must stay within 0.6 ns, measured by
``scripts/measure/clock_skew.tcl``. The ``smp_clk`` tree stays short behind
the south pads, because the 1.0 ns hold budget of the sample bus allows no
deep tree. The clock gates (``sg13g2_slgcp_1`` behind ``clock_gate``) stop the
correlator's lag sums, the demodulator and the decoder when they are idle.

The ``core_clk`` tree is built by ``flow/clock_tree.tcl`` as a structure, so
that every sink, flop or SRAM clock pin, lies ten cells from the pad. The
stages are given in the following table, from the pad to the sinks.

==============  =========================================================
Stage           Cells and placement
==============  =========================================================
trunk           one ``sg13g2_buf_16`` where the pad's wire enters the core,
                driving one at the core centre
distribution    three column buffers, each driving one tap on each tap
                row (one per 250 um of each logic band, six rows at the
                second freeze), and a second or third tap beside a tap
                that already drives eight loads
gate stage      each ``sg13g2_slgcp_1`` beside its tap driving one
                ``sg13g2_buf_16``, and each tap's ungated sinks behind an
                ``sg13g2_buf_1`` and a ``sg13g2_buf_16``, so that gated
                and ungated branches have the same depth; a gate whose
                registers lie in the regions of several taps has a copy
                at each of them
region stage    one ``sg13g2_buf_16`` at the centre of every region of a
                tap row that holds the branch's sinks
local trees     three levels of ``sg13g2_buf_16`` over clusters of at most
                eight sinks
==============  =========================================================

The clock nets that drive buffers route on Metal4 and Metal5, and the
distribution and branch nets get double width and spacing. The stock tree
builder builds only the trees behind the two clock multiplexers. The kit's
only clock gate has drive 1, so each gate drives a single strong buffer
(review R17). The first tree of the stock builder, with delay cells ahead of
the early gates, reached 3.3 to 4.6 ns of insertion delay at the slow corner
and 1.036 ns of skew on extracted wires (runs/signoff-3). The built tree
reads 1.70 to 1.97 ns and 0.270 ns at the slow corner and 0.71 to 0.83 ns
and 0.125 ns at the fast corner on global-route parasitics (runs/tree-1).
On the second freeze the demodulator's gate holds 4,119 registers in 21
regions, and a single gate stage for them put its registers 3 ns late.
With a gate copy at each tap, the arrivals at the slow corner spread over
0.394 ns on the placement estimate (runs/tree-2). Routed and extracted, the final
layout's tree has a mean insertion delay of 2.431 ns at the slow corner and
1.071 ns at the fast corner, and its sinks spread over 0.371 and 0.164 ns
(runs/release-1). With the gate copies of section 9.1 (release 1.1) the
figures are 2.457 and 1.086 ns, and 0.404 and 0.168 ns, SRAM clock pins
included, and the worst clock slew rose from 45 to 127 ps against 150 ps
(runs/release-2).

9.1 Clock gating by enable
--------------------------

Registers that load under an enable are clocked through an
``sg13g2_slgcp_1`` driven by that enable, so that their enable logic is
removed and their clock pins stop while they hold. Synthesis
(``flow/synth_gating.tcl``) makes the gates for the registers listed in
``flow/gating/enables.txt``. Each gate is copied after placement, one copy for
every cluster of at most four of its flops, in place of the leaf buffer that
would have clocked them. The RTL is unchanged, so every gated register loads
on exactly the cycles on which it loaded before. Registers clocked by
``smp_clk`` or ``spi_sclk`` stay ungated.

The list is generated by ``make gating-analysis`` (``scripts/gating``). The
analysis synthesizes the flow's checkpoint to the word level (``synth
-flatten -run :fine``) and names every register and its enable, and it keeps
only the flops that the rest of the flow's synthesis keeps. It then runs the
testbench's workload run (``+test=workload``) on that netlist and counts,
for every pair of clock net and enable, the clock edges on which the enable
is asserted. The run passes the testbench with the same figures as on the
RTL. An enable is gated when all of the following hold.

- Its registers are clocked from ``core_clk`` alone.
- It loads on fewer than half of its registers' clock edges on the workload.
- Its predicted net saving is at least the power of its copies clocked on
  every cycle (2.50 uW a copy).

The registers and the selection are summarized in the following table.

=====================================  ===============================
Quantity                               Value
=====================================  ===============================
Register bits at the word level        14,600 in 1,380 registers
Bits under an enable                   6,100 in 572 registers
Enabled flops after synthesis          5,985
Enables at the word level              295
Gated enables                          181
Gates made by synthesis                199
Gated flops                            4,066
Gate copies                            1,097
=====================================  ===============================

Synthesis finds 199 distinct enable nets for the 181 enables of the word
level, because later optimization splits some of them. The copy count is
derived from the word-level enables and is therefore a lower bound.

The saving is predicted from the typical Liberty at 1.2 V and 115 MHz, with a
clock slew of 0.10 ns. A flop (``sg13g2_sdfrbpq_1``) spends 21.12 fJ of
clock-pin internal energy and 6.84 fJ on its leaf net (2.94 fF of pin and
1.81 fF of wire) on every clock edge, and 20.98 fJ as its share of a
``sg13g2_buf_16`` leaf buffer that drives eight pins. A copy spends
21.72 fJ on every edge of its input clock and 14.57 fJ on every edge that it
passes into its 19 fF net. For an enable of n flops whose clock pulses on a
fraction a of the ``core_clk`` cycles and which loads on a fraction d, with
k = ceil(n/4) copies, the net saving is

   P = f (n ((a - d) 27.96 fJ + a 20.98 fJ) - k (a 21.72 fJ + d 14.57 fJ))

The predicted saving on the workload is given by unit in the following
table.

=========================  =============  ===========  =======  ===========
Unit                       Enabled flops  Gated flops  Enables  Saving (mW)
=========================  =============  ===========  =======  ===========
``u_core.u_corr``          1,465          1,361        72       6.66
``u_core.u_demod``         2,649          2,311        77       6.09
``u_core.u_host``          262            174          16       0.86
``u_core.u_lanes``         142            141          7        0.69
``u_core.u_dec``           889            59           4        0.29
``u_core.u_capture``       570            12           1        0.06
``u_core.u_bin_search``    8              8            4        0.03
Total                      5,985          4,066        181      14.68
=========================  =============  ===========  =======  ===========

The predicted net saving is 14.68 mW, 10.4% of release 1.0's 141.37 mW,
which meets the 7 mW (5%) that the gating must predict before it enters the
layout. Without any credit for the replaced leaf buffers the prediction is
7.47 mW. Gating every enabled flop would save 16.31 mW. The decoder gains
little, because its unit gate already stops its clock on all but 1.7% of the
cycles, and most capture registers load on about 78% of the cycles. The
selection depends little on the limits: a duty limit of 0.25 or 0.75 gives
14.57 or 14.94 mW, and no margin or twice the margin gives 14.76 or
14.54 mW. Synthesis with the list has 16,963 fewer cells and 125,289 um2 less
area than without it, the gates included.

The figures are estimates from typical tables and a fixed wire share, and
the layout's power on the workload replaces them. On the final layout of
release 1.1 (runs/release-2) sign-off read 124.43 mW on the workload at the
typical corner, 16.94 mW (12.0%) below release 1.0's 141.37 mW, against the
predicted 14.68 mW; the clock network (gates and tree buffers) drew 36.43 mW
against 40.76 mW. The tree made 1,365 copies against the lower bound of
1,097, and synthesis with the list had 16,963 fewer cells, as predicted. The analysis does not time
the gated enables. Their setup at the slow corner and hold at the fast
corner are read at placement and after the tree by ``make
measure-enable-slack``, and an enable that loses its slack is taken off the
list rather than given an exception.

In the tree, each copy hangs on a local tree in place of a leaf buffer, at
the centre of its registers, so that gated and ungated registers lie the
same number of stages from the pad. Its registers are clustered on a group
cost of 50 um rather than the leaf's 150 um, and a cluster wider than 80 um
is cut again, because a copy has drive 1. Wider clusters put up to 16
register pins over 0.15 ns of clock slew at the typical corner on the
placement's wires, and with both rules the worst pin read 0.122 ns on the
first gated placement, with 1,351 copies (runs/backend-6). A copy shares
its original's enable and test enable. After the tree, scan_en's
buffering is built again as a tree by location, at most 8 loads a buffer
(``flow/scan_enable_tree.tcl``), because the repairs had strung 65 buffers
along its route to the copies (runs/backend-7), and the repair after the
tree buffers the enables. A register behind a copy gets no further clock buffer,
because that would put a stage behind the gate. On the routed wires of
runs/backend-6 the copies' registers read up to 0.144 ns of clock slew at
the typical corner and 0.235 ns at the slow corner. The ECO therefore gives
a copy whose registers exceed 0.22 ns at the slow corner (about 0.135 ns
typical) a second copy of the same gate for the farther half of them,
unless the copy's own clock net already has the fanout limit's 8 loads.

9.2 Power grid
--------------

The core supply enters through 12 VDD and 12 VSS pads into a core ring of
10 um TopMetal1 and TopMetal2 lines. The VDD and VSS lines lie 4 um apart on
TopMetal1, and 5 um apart on TopMetal2, whose recommended rule TM2.bR asks
5 um beside a line wider than 5 um over a run of more than 50 um. Straps of
4 um at a 75.6 um pitch run on both
top metals, Metal1 follows the cell rows, and Metal5 straps of 3 um at a
36 um pitch cross each SRAM's Metal4 supply pins. Signals route on Metal2 to
Metal5.

On the workload at the typical corner the final layout of release 1.0 drew
141.37 mW, and its static IR drop on VDD was 0.76% against 3%, with the worst
grid segment at 0.535 of its current limit (runs/release-1). Release 1.1
draws 124.43 mW, and its IR drop on VDD is 0.69% (8.269 mV), with the worst
grid segment at 0.410 of its current limit (runs/release-2).

10 Test
=======

Every flop is a scan flop. The four chains are stitched by placement after
global placement, start at ``smp_data[0]`` to ``smp_data[3]`` and end at
``scan_out[0]`` to ``scan_out[3]``, where an AND gate with ``scan_en`` holds
the outputs low in function. The falling-edge MISO flop heads chain 2. It
captures the scan input half a cycle after the rising edge, so chain 2
shifts one cycle fewer than it has flops. No chain ends on a synchronizer's
first stage. ``scripts/scan_flush`` traces the chains in the placed or
routed netlist and flushes a pattern through all four in simulation.

In ``shift`` mode ``core_clk`` reaches the capture registers through the
whole tree from the north pad, about 3 ns after the sample pads deliver their
data, so a capture cycle would miss hold on the sample inputs. ``test_mode``
therefore routes the 31 sample inputs (``smp_data`` and ``smp_sync``) through
six ``sg13g2_dlygate4sd3_1`` cells each in ``sample_delay``. The chain adds
about 1.7 ns at the fast corner, and the functional path passes only the
multiplexer. The tester drives ``rst_n`` like its other inputs in ``shift``
mode, with the same 10 ns input budget. Its release is timed by recovery,
and its removal is not timed, because the tester holds it high through shift
and capture.
