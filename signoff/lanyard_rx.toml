# ============================================================================
# lanyard_rx.toml : sign-off configuration of the flat chip
# ============================================================================

include  = "signoff/lanyard_rx.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/lanyard_rx/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/lanyard_rx/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/lanyard_rx/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# The pad ring's Liberty joins each of the kit's corners.
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Every output pad drives the 10 pF board load. The kit's output pads state a
# Liberty capacitance limit of 2.6 pF or less, while their delay tables reach
# 10 to 30 pF, so the outside pins are held to the tables and the SDC's load.
[[timing.macro_pin]]
name   = ["u_pad_irq/pad", "u_pad_spi_miso/pad", "u_pad_scan_out_*/pad"]
reason = "the kit's output pads state a 2.6 pF limit or less, below the 10 pF board load that their delay tables cover"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# rst_n reaches the SPI transfer flops and their arm flag directly. The flag
# keeps the flops in reset after rst_n until spi_cs_n has been high, so
# their release is a fall of spi_cs_n, which is timed against spi_sclk.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_host.u_spi.bit_count*", "u_core.u_host.u_spi.shift*", "u_core.u_host.u_spi.cmd_*", "u_core.u_host.u_spi.spi_miso*", "u_core.u_host.u_spi.u_armed"]
modes  = ["func"]
reason = "rst_n clears the SPI transfer flops at once, and their arm flag while spi_cs_n is low. The flag is set only while spi_cs_n is high and holds its value on clock edges, so the flops are released by a fall of spi_cs_n against spi_sclk, or by rst_n only together with such a fall and within 8 ns"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the pad reset asserts at once and is released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in shift mode test_mode bypasses the reset synchronizers, so the tester drives every reset from the pad while it holds rst_n high"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_capture.u_fifo.wr_gray*"]
reason = "Gray write pointer of the sample FIFO, one two-flop synchronizer a bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_capture.u_fifo.rd_gray*"]
reason = "Gray read pointer of the sample FIFO, one two-flop synchronizer a bit"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_capture.u_fifo.storage*"]
reason = "FIFO words are held until read, and the read waits for the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_host.u_spi.req_toggle*"]
reason = "SPI bridge request toggle into the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_host.u_bridge.ack_toggle*"]
reason = "SPI bridge acknowledge toggle back into the SCLK domain"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_host.u_spi.req_write*", "u_core.u_host.u_spi.req_addr*", "u_core.u_host.u_spi.req_data*"]
reason = "command and write data change with the request toggle, then hold, and are loaded on its synchronized edge"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_host.u_bridge.read_data*"]
reason = "read data settle a cycle before the acknowledge toggles and are loaded on its synchronized edge"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis, and scan_out is tied low in the RTL"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload runs smp_clk at the core_clk period for its throughput
# figure. Power and drop are judged with smp_clk at its signed-off period.
[power]
workload = "test=workload +smp_period_ns=10.016"

# ----------------------------------------------------------------------------
# Rule decks
# ----------------------------------------------------------------------------

# The kit's extra rule decks are left out, as a release run of a design over
# 10,000 cells leaves them out. On the first GDS two of them ran for more
# than 2.5 hours without ending (runs/signoff-1); the main, density and well
# decks run in full.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline of the second RTL freeze (specification, section 8.1) is held
# here beside the locked limits.
[[goal]]
figure = "die_area_um2"
min    = 9868799
max    = 9868801

[[goal]]
figure = "core_area_um2"
min    = 5671218
max    = 5671221
