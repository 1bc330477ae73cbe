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

# The collar loads the expected word's background and inversion, and the
# flag of a read in flight, at the read's access, and they hold until the
# compare at the second edge after it: the port is never read in two
# consecutive cycles, and the collar's assertion compare_held checks in
# every bench run that none of them changes in the cycle before a compare.
# Their paths to the fail and bit registers get the same two cycles. The
# register that marks the compare cycle (due_q) stays a one-cycle path.
set collar_compare_registers [get_cells {*u_collar*window_q* *u_collar*compare_invert_q* *u_collar*compare_background_q*}]
set_multicycle_path 2 -setup -from $collar_compare_registers -to $collar_capture_registers
set_multicycle_path 1 -hold  -from $collar_compare_registers -to $collar_capture_registers
