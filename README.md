# Lanyard-RX

Lanyard-RX is the blink receiver of a UWB location anchor. It takes the RF
front end's sample bus at 99.84 MHz, acquires each tag blink on its preamble,
timestamps the first path to 1/128 chip, demodulates and decodes the payload
(Viterbi and Reed-Solomon), and queues reports that a host reads over SPI. It
is built flat in IHP SG13G2 at 115 MHz: about 70,000 placed cells, eight
two-port 512x32 banks, two 256x32 report memories and an 81-pad ring in an
88-lead QFN.

![Placed chip](runs/placed.png)

**Status: not signed off.** The RTL passes its testbench and coverage, and
the chip is placed on its floorplan within 5% of the period. The mutant bar,
the clock tree, routing, the GDS and a full sign-off run are open. The table
gives every target with its latest figure and the run that made it (records
in `runs/`).

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Sample words per core cycle, sustained | 1.0 | 1.0000 | function-1 (8c69981), test=workload |
| Report latency after the last payload symbol | 12,000 cycles | 2,547 cycles | function-1 (8c69981), test=long_short |
| Blinks lost in the workload | 0 | 0 | function-1 (8c69981), test=workload |
| Bank read latency, every port to every bank | 7 cycles | 7 cycles | function-1 (8c69981), every run |
| Coverage, lines and branches | 90% | passed | function-1 (8c69981) |
| Mutants caught, all and control | 85%, 70% | 60% (missed), 85% | function-1 (8c69981) |
| Setup WNS at the slow corner after placement | -0.43 ns (5% of the period) | -0.215 ns | place-1 (a5ce3f8) |
| Starting utilization | 52% | 53.7% | place-1 (a5ce3f8) |
| Setup at slow, hold at slow and fast, extracted | 0 ns | not run | |
| CORE skew, SRAM pins included | 0.6 ns | not run (no clock tree) | |
| Static IR drop per rail | 3% | not run | |
| Grid current within the LEF's DC limits | 1.0 of the limit | not run | |
| DRC, LVS, antennas with seal ring and fill | clean | not run | |

## Using it

The project needs these tools on the machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys
with `read_slang`, Verilator 5, Icarus Verilog and Python 3 with numpy and
pytest.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks, model tests, flow through global placement, early sign-off, floorplan and scan targets |
| `make cases` | regenerates the test cases from the reference model |
| `make place` | synthesis, floorplan, pad ring, power grid, scan and global placement |
| `make own-checks` | four-state reset check, scan flush, measurements, each with its bad-input case |
| `make signoff` | the full sign-off run |

`build/` holds every result and is never committed.

## Documents

- `doc/specification.rst`: the specification, floorplan and clocking.
- `doc/interface.rst`: pins, SPI protocol and registers.
- `doc/design_review.rst`: review findings and what covers them.
- `doc/verification.rst`: the reference model, the cases and the testbench.
- `runs/`: the run table and a record of each run that decided something.
