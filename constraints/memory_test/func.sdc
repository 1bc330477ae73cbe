# ============================================================================
# func.sdc : memory test levels, functional-mode constraints
# ============================================================================

source [file join [file dirname [info script]] .. func.sdc]

# ----------------------------------------------------------------------------
# Memory test compare
# ----------------------------------------------------------------------------
# The collars take a macro's read data at the second clk_dsp edge after the
# read's access, so the path from the macro's clock through its data outputs
# to their fail and bit registers gets two cycles for setup. The memory test
# controller never reads a port in two consecutive cycles and never writes it
# with read enable, so the data outputs hold from the access until after that
# edge. The collar's assertions check this in every bench run. Hold stays at
# the access edge. With test_mode 1 these registers take the bypass, which
# does not pass through the macro.
set collar_capture_registers [get_cells {*u_collar*fail_q* *u_collar*bit_q*}]
set macro_data_outputs       [get_pins {*u_macro/A_DOUT[*] *u_macro/B_DOUT[*]}]
set_multicycle_path 2 -setup -through $macro_data_outputs -to $collar_capture_registers
set_multicycle_path 1 -hold  -through $macro_data_outputs -to $collar_capture_registers
