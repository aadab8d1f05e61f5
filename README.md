# Lanyard-RX

Lanyard-RX is the blink receiver of a UWB location anchor. It takes the RF
front end's sample bus at 99.84 MHz, acquires each tag blink on its preamble,
timestamps the first path to 1/128 chip, demodulates and decodes the payload
(Viterbi and Reed-Solomon), and queues reports that a host reads over SPI. It
is built flat in IHP SG13G2 at 115 MHz: about 71,000 placed cells, eight
two-port 512x32 banks, two 256x32 report memories and an 81-pad ring in an
88-lead QFN, on a die of 3,840 by 2,253 um.

![Placed chip](runs/placed.png)

**Status: not signed off.** The RTL passes its testbench, coverage and
mutants, and the chip is placed on its floorplan with setup met at the slow
corner. The clock tree, hold repair, routing, the GDS and a full sign-off run
are open. The table gives every target with
its latest figure and the run that made it (records in `runs/`).

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Sample words per core cycle, sustained | 1.0 | 1.0000 | function-3 (e120cfd), test=workload |
| Report latency after the last payload symbol | 12,000 cycles | 2,547 cycles | function-3 (e120cfd), test=long_short |
| Blinks lost in the workload | 0 | 0 | function-3 (e120cfd), test=workload |
| Bank read latency, every port to every bank | 7 cycles | 7 cycles | function-3 (e120cfd), every run |
| Coverage, lines and branches | 90%, 90% | 98.7%, 96.8% | function-3 (e120cfd) |
| Mutants caught, all and control | 85%, 70% | 90% (27 of 30), 90% (18 of 20) | function-3 (e120cfd) |
| Setup WNS at the slow corner after placement | -0.43 ns (5% of the period) | +0.19 ns, TNS 0 | place-4 (e120cfd) |
| Starting utilization | 52% | 53.8% | place-4 (e120cfd) |
| Setup at slow, hold at slow and fast, extracted | 0 ns | not run | |
| CORE skew, SRAM pins included | 0.6 ns | not run on a committed database | |
| Static IR drop per rail | 3% | not run | |
| Grid current within the LEF's DC limits | 1.0 of the limit | not run | |
| DRC, LVS, antennas with seal ring and fill | clean | not run | |

The locked limits set the planned size at 66,000 cells, twice the
requirements' estimate of 33,000. The design needs about 49,000 cells at its
first synthesis, so it passes the size bar only through the locked figure,
which `signoff/pending` lists. The die is 2,253 um tall rather than about
1,960 um for the same reason.

## Using it

The project needs these tools on the machine: the `signoff` command, which is
the project's sign-off, OpenROAD-flow-scripts with the IHP SG13G2 platform,
Yosys with `read_slang`, Verilator 5, Icarus Verilog, and Python 3 with numpy
and pytest. `.ci/run` installs the Python packages and runs `make ci`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks, model tests, flow through global placement, early sign-off, floorplan and scan targets |
| `make cases` | regenerates the test cases from the reference model |
| `make place` | synthesis, floorplan, pad ring, power grid, scan and global placement |
| `make own-checks` | four-state reset check, scan flush and measurements, each with its bad-input case |
| `make signoff` | the full sign-off run |

`build/` holds every result and is never committed.

## Documents

- `doc/specification.rst`: the specification, with its floorplan and clocking.
- `doc/interface.rst`: pins, SPI protocol and registers.
- `doc/design_review.rst`: review findings and what covers them.
- `doc/verification.rst`: the reference model, the cases and the testbench.
- `runs/`: the run table and a record of each run that decided something.
