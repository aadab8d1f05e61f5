===========================================
function-1: testbench, coverage and mutants
===========================================

The run was ``signoff run signoff/lanyard_rx.toml --only
lock,design,bench,coverage,mutants`` on commit 8c69981. All ten bench runs
passed in 48 s, and coverage reached its bars. The mutant check failed.

::

  PASS  bench        15 of 15 items passed, 48 s
  PASS  coverage     3 of 3 items passed, 52 s
  FAIL  mutants      1 of 2 items passed, 622 s
          fail all: 60 % (at least 85), 18 of 30 caught (2 others proved equivalent)
  figures: bench_sample_words_per_cycle=1 bench_report_latency_cycles=430 bench_blinks_lost=0

Twelve mutants of the "all" draw survived, among them a Reed-Solomon window
bit, the frame queue's base pointer at its wrap, one data bit of the bank
pool's channel path, one entry of the rotator's sine table, the chip-select
block in shift mode and one bit of the SECDED one-hot test. Three of the 20
control mutants survived, which meets that bar. Each survivor points at
behaviour the bench does not yet reach, so the bench is being extended with
directed stimulus for each of them. The design is not changed for them.

Before this run, a first mutant attempt had failed with no mutant on: the
RTL as Yosys reads it gave wrong Reed-Solomon results in the workload. The
cause was the Verilog that Yosys writes for a write to a dynamic part-select
(``group[6 * index +: 6] <= ...`` in the demodulator's writer and four such
writes in the decoder), which Verilator simulates differently from the
source. Those writes were rewritten as decoded loops over constant slices,
after which all ten runs passed on both readings of the RTL.
