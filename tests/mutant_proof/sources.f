rx_pkg.sv
clock_gate.sv
secded_check.sv
demod_arctan.sv
demod_reduce.sv
demod_measure.sv
demod_timing.sv
demod_search.sv
demod_burst.sv
demod_writer.sv
demod_unit.sv
