==================================================
signoff-trial: sign-off checks on the trial layout
==================================================

The sign-off command ran on the routed and filled trial layout of
``runs/backend-trial.rst`` (RTL of commit a5ce3f8, netlist, database and GDS
of that trial) with the constraints of commit 5c99958, four cores and the
checks of the structure, crossings, layout, decks and timing groups. It is no
sign-off of this commit, since the layout predates its RTL. It was run to
find what the first full pass must fix before its own sign-off run.

The following table gives the result of each check.

===========  ======  ==============================================================
Check        Result  Items that failed
===========  ======  ==============================================================
structure    pass
crossings    fail    the MISO flop is named ``spi_miso`` in the netlist, which the
                     SPI crossing entry did not match, so the reset entry took it
antenna      pass
placement    pass
grid         pass
parasitics   pass
corners      pass
electrical   fail    136 slew and 33 capacitance misses in ``func`` at the slow
                     corner, worst 4.83 ns behind the ``test_mode`` pad net, and
                     fanout up to 17 on placement buffers
slack        fail    see below
lvs          fail    one VDD to VSS short reported at the inverter ``_111893_``
macros       pass
power        fail    the workload ran ``smp_clk`` at 8.70 ns against its 10.016 ns
ir           error   no power figure, for the same reason
exceptions   fail    four delay limits read as having no reason, two shift-mode
                     reset exceptions matched no path
constrained  fail    ``rst_n`` timed for setup with its hold cut
clocks       fail    clock-pin slew 317 ps at the typical corner on six demodulator
                     flops (limit 150 ps)
sdc          pass
drc          see     the density deck reported GatPoly at 13.1% (15% minimum),
             below   Metal2 at 30.1% (35% minimum) and 800 um windows under 25% on
                     Metal2 to Metal5 (16, 5, 4 and 9 windows)
===========  ======  ==============================================================

The slack misses were these (sign-off extraction, maximum RC at the slow
corner):

::

  setup/func/slow     -1.124 ns  u_demod.u_burst.y1[0] to larger[12], 76 endpoints
  hold/func/fast      -0.053 ns  u_capture.chip_count[2] to u_search.s1_count[2], 20 endpoints
  recovery/shift/slow -1.444 ns  rst_n to u_first_path.found, 2,493 endpoints
  output_setup/shift  -1.308 ns  u_spi.spi_miso to spi_miso
  hold/shift/slow     -2.201 ns  smp_data[9] to u_capture.input_word[9], 54 endpoints
  hold/shift/fast     -1.061 ns  smp_data[9] to u_capture.input_word[9], 94 endpoints

Each finding was taken into the first full pass as follows. The sample
inputs pass a delay chain in ``shift`` mode (``rtl/sample_delay.sv``), which
covers their capture hold. The shift-mode reset takes a 30 ns limit derived
from the tester's 10 ns budget, in place of 10 ns. ``repair_design`` runs with
the case on ``test_mode`` released, after the tree and in the routed-database
ECO, because both modes hold it and the repair skips such nets. The shift
constraints get a setup pass for MISO after the tree and in the ECO. The SPI
crossing entry names the netlist's flop, the power workload runs ``smp_clk``
at 10.016 ns, and every delay limit carries a ``-comment``. The setup margin
of the flow's repair was raised to 0.30 ns, since sign-off read 0.5 ns worse
than the flow's own timing on this layout.

The LVS short, the GatPoly and Metal2 densities, the 800 um windows and the
clock-pin slew were not fixed before the first full pass, and its record
says how they came out there.
