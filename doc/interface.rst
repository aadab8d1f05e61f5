================================
Lanyard-RX: Ports and Registers
================================

1 Pins
======

Lanyard-RX has 45 signal pads, 24 core supply pads and 12 I/O supply pads.
The signal pins are listed in the following table. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``, and every output
drives 10 pF.

=============  =====  ======  ======  ======================================================
Pin            Dir    Width   Edge    Function
=============  =====  ======  ======  ======================================================
smp_data       in     30      south   sample word; bits 3-0 are scan_in[3:0] in shift mode
smp_clk        in     1       south   forwarded sample clock, 99.84 MHz
smp_sync       in     1       south   zeroes the chip count at this word
rst_n          in     1       north   chip reset, low active, asynchronous
core_clk       in     1       north   core clock, 115 MHz
irq            out    1       north   report waiting, high active level
spi_cs_n       in     1       north   SPI chip select, low active
spi_sclk       in     1       north   SPI clock, 25 MHz at most, mode 0
spi_mosi       in     1       north   SPI data in
spi_miso       out    1       north   SPI data out
test_mode      in     1       west    selects the shift mode clocking and resets
scan_en        in     1       west    scan shift enable
scan_out       out    4       w, e    scan chain outputs, low while scan_en is low
=============  =====  ======  ======  ======================================================

The port timing budgets are given in the following table.

====================  ==========  ==================================================
Ports                 Mode        Budget
====================  ==========  ==================================================
smp_data, smp_sync    func        input delay 1.0 ns minimum, 5.0 ns maximum, to smp_clk
spi_mosi, spi_cs_n    func        input delay 8.0 ns to the rising spi_sclk edge
spi_miso              func        output delay 8.0 ns to the rising spi_sclk edge
irq                   func        12 ns clock-to-out from core_clk
every timed port      shift       0 ns minimum, 10 ns maximum, to core_clk
====================  ==========  ==================================================

2 SPI Protocol
==============

The SPI slave works in mode 0: SCLK idles low, MOSI is sampled on the rising
edge and MISO changes on the falling edge. Every transfer starts with the
fall of ``spi_cs_n`` and carries one register access. Bits are sent MSB
first.

==========  =================  =================================================
Transfer    MOSI               MISO
==========  =================  =================================================
Write       command, 32 data   low
Read        command, 8 dummy   low for 16 bits, then 32 data bits
==========  =================  =================================================

``spi_cs_n`` stays high for at least 40 ns between transfers. The command
byte holds the direction in bit 7 (1 for a read) and the register
address in bits 6 to 0. A write takes effect after the 40th rising edge,
even if ``spi_cs_n`` rises right after it. A read makes its register access
after the 8th rising edge, and the data leave on MISO from the falling edge
after the 16th rising edge. SCLK edges after the last data bit are ignored,
and MISO stays low outside the data bits.

The eight dummy cycles cover the bridge's round trip. The request toggle
crosses into ``core_clk`` through two flops (up to three cycles), the slowest
register access (``MEM_DATA``, a bank read through P8) takes up to ten cycles,
and the acknowledge toggle crosses back through two SCLK flops. At 115 MHz
and 25 MHz that is about 113 ns plus two SCLK cycles, so the data are in the
read register by the 13th rising edge, three edges before they are needed.
Eight cycles keep the transfer in whole bytes.

3 Registers
===========

The register file holds 32-bit registers. Reserved bits read as 0 and
ignore writes. The registers are listed in the following table.

=======  ============  ======  ===========  ====================================================
Addr     Name          Access  Reset        Content
=======  ============  ======  ===========  ====================================================
0x00     ID            RO      0x4C525801   chip identifier
0x01     CTRL          RW      0x00000000   bit 0 capture_en, bit 1 rx_en, bit 2 soft_reset,
                                            bit 3 irq_en
0x02     STATUS        RO      0x00000000   bit 0 refused (clears on read), bit 1 soft reset
                                            active, bit 2 demodulator busy, bit 3 report ready
0x03     DET_THRESH    RW      0x00000018   bits 7-0 detection ratio in quarters
0x04     FP_THRESH     RW      0x00000008   bits 4-0 first-path ratio in 1/32 of the peak
0x05     CARRIER       RW      0x00000000   bits 23-0 rotator frequency word, signed
0x06     WORD_COUNT    RO      0x00000000   valid sample words since reset, wraps
0x07     RING_LEVEL    RO      0x00000000   bits 9-0 committed words in the report ring
0x08     REPORT_DATA   RO      0x00000000   next word of the report ring (read pops)
0x09     BLINKS        RO      0x00000000   bits 15-0 reports written, bits 31-16 frames dropped
0x0A     EVENTS        RO      0x00000000   bits 15-0 detections, bits 31-16 SFD time-outs
0x0B     BINS          RW      0x00000001   bits 3-0 carrier search bins
0x10     MEM_ADDR      RW      0x00000000   bits 2-0 bank, bits 11-3 row
0x11     MEM_DATA      RW      n/a          bank word at MEM_ADDR; MEM_ADDR increments
=======  ============  ======  ===========  ====================================================

A read of an unlisted address returns 0, and a write to it does nothing.

``CTRL.soft_reset`` reads as 0. Writing it as 1 starts a soft reset of four
``core_clk`` cycles. ``CTRL.rx_en`` enables acquisition. Clearing it stops
acquisition at once and drops a block and a pass in progress. A search or
frame already running completes and is reported, except that a search still
waiting after a bin fix for its first pass (specification, section 4.8.2)
does not time out while ``rx_en`` is clear. ``CTRL.irq_en``
lets ``irq`` follow ``STATUS.report_ready``, which is set while the ring holds
at least one complete report.

``CARRIER`` is the rotator's frequency word in units of 2^-24 turn per chip
(29.75 Hz). It is also changed by the receiver: a bin fix sets it to the
frequency of the detected block, and the carrier measurement and the
tracking set it during a blink (specification, section 4.8). The receiver keeps the value that the
host last wrote and returns ``CARRIER`` to it when the search resumes after
an SFD time-out, at the end of a frame and at a soft reset. A host
write and a receiver update in the same cycle leave the host's value, and a
read returns the current value.

``BINS`` sets the number of frequency bins that acquisition searches, taken
in the order 0, +1, -1, +2, -2, ... at 751 units (22.35 kHz) apart, one block
per bin. The value 1, after reset, searches bin 0 alone and covers plus or
minus 11 kHz. The value 13 covers plus or minus 145 kHz, the 20 ppm tolerance
with margin, and needs a preamble of 673 symbols. A value B from 2 to 12
searches the bins from -floor((B - 1)/2) to floor(B/2), each 22.35 kHz wide,
and needs (B + 1) x 44 + 57 symbols. A write of 0 acts as 1, and 14 and 15
act as 13. A read returns the value
written. A new value takes effect with the next block, and a write clears the
4-bit step count, so that the order starts again at bin 0.

``REPORT_DATA`` returns the word at the ring's read pointer and advances the
pointer. When the ring is empty it returns 0, leaves the pointer alone and
sets ``STATUS.refused``. The host reads ``RING_LEVEL``, then reads the first
word of a report, whose bits 31 to 24 give the report's length in words, and
then the rest of the report. The decoder writes only words past the write
pointer and the host reads only words before it, so the two never meet on a
word. When both want the same report memory in one cycle, the host's read
goes first and the decoder's write waits a cycle.

``MEM_DATA`` reads or writes the bank word at ``MEM_ADDR`` through P8, which
has the lowest priority. It is meant for memory test and diagnostics while
``CTRL.rx_en`` is clear and the decoder is idle. During a soft reset the
access is refused: ``STATUS.refused`` is set, nothing changes and a read
returns 0.

A host write to a register and a hardware update of the same register in one
cycle leave the host's value, except for the counters, which only hardware
changes.

4 Interrupt
===========

``irq`` is a level. It is high while ``CTRL.irq_en`` is set and the report
ring holds a complete report, and it falls when the host has read the last
committed word.
