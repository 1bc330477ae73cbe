..
   ============================================================================
   r01_first_synthesis.rst : first synthesis and the CORDIC iteration count
   ============================================================================

===========================================
r01 and r03: First Synthesis and Iterations
===========================================

The whole design was synthesized at 8.51 ns from its first run (commit
636e3a1, slow corner, clock gates inferred next to the instantiated ones,
registers kept as written). The specification allows 12 to 16 CORDIC
iterations and asks for the value that comes nearest the estimate of 32,000
cells once the first count is known.

The counts below are logic cells, buffers and ties aside, from the synthesis
summary of each run.

==========  ==========  ===========  ===========  =============  ===========
Run         Iterations  Logic cells  Flip-flops   Clock gates    Area (um2)
==========  ==========  ===========  ===========  =============  ===========
r01         14          26,867       3,607        47             442,871
r03         16          27,208       3,695        51             450,365
==========  ==========  ===========  ===========  =============  ===========

Two more iterations cost about 340 cells, so even 16 stays below the estimate,
and 16 was chosen (commit de61968). Neither cells nor functions were added to
approach the estimate.

The worst paths by the synthesis layout estimate at r03 are the butterfly
product stages and the window multiply, with about 0.19 ns left at a 10%
derate::

    slack     delay  start -> end
    0.188     7.460  u_fft_engine.difference_imag_q[20] -> u_fft_engine.partial_imag_low_q[31]
    0.194     7.444  u_window_unit.window_entry[9]      -> u_window_unit.product_1_q[27]
    1.885     3.127  iq_valid                           -> u_overlap_buffer.write_count_q[9]

Not checked in these runs: hold, the fast corner and the shift mode. The
netlist was proved equal to the RTL by the equivalence check of the flow.
