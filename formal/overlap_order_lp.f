+define+LOW_POWER
+define+MEMORY_TEST
sg13g2_slgcp_1.sv
sync_cell.sv
cordic_vector.sv
phase_difference.sv
clock_gate.sv
sample_input.sv
overlap_buffer.sv
window_unit.sv
twiddle_table.sv
fft_engine.sv
sequencer.sv
dsp_crossing.sv
overlap_order.sv
