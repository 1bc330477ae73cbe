..
   ============================================================================
   r33_power_breakdown.rst : where release 1.1's workload power goes
   ============================================================================

=================================================
r33: Power Breakdown of Release 1.1
=================================================

Release 1.1 draws 42.94 mW on the workload (r19, and again in the release
run r31). Release 1.3 must draw at most 38.6 mW with the same function,
outline and pins. Run r33 breaks the 42.94 mW down before any change, from
the sign-off's power figures and ``power/instances.tsv`` of release 1.1's
sign-off in run r31 (commit bd20b47), with ``flow/power_breakdown.py`` at
commit c0f9a45. The analysis is the sign-off's: functional mode, typical
corner, the final netlist's activity over the steady part of the workload
run (105,960 ns, 12,451 ``clk_dsp`` cycles).


1. By kind and by unit
======================

::

    Power by kind
      kind                               mW   share
      clock                           5.784   13.5%
      sequential                     11.170   26.0%
      combinational                   6.695   15.6%
      macro                          19.294   44.9%
      total                          42.943
      leakage, included               0.009

The instance paths give the units below. Synthesis flattens the logic, so
only registers, SRAM wrappers and the layout's own cells keep a path; the
rest of the logic forms one row.

::

      unit                           cells       mW   share
      (clock tree)                     909    5.691   13.3%
      u_fft_engine                     678    4.411   10.3%
      (synthesized logic, flat)      30987    4.291   10.0%
      u_bank_b1                        159    3.274    7.6%
      u_bank_b0                        159    3.267    7.6%
      u_bank_a1                        159    3.183    7.4%
      u_bank_a0                        159    3.182    7.4%
      u_acc_cross                      208    2.624    6.1%
      u_acc_auto                       208    2.621    6.1%
      u_spectrum_accumulator           446    2.337    5.4%
      (repair buffers)                3114    2.000    4.7%
      u_window_unit                    219    1.136    2.6%
      u_sample_input                  1778    0.949    2.2%
      u_overlap                        259    0.827    1.9%
      u_dsp_crossing                   154    0.777    1.8%
      u_separation_unit                150    0.686    1.6%
      u_host_interface                 242    0.416    1.0%
      (hold buffers)                  1006    0.337    0.8%
      u_window                          64    0.318    0.7%
      u_host_memory_port                47    0.240    0.6%
      u_sequencer                       36    0.178    0.4%
      u_overlap_buffer                  21    0.100    0.2%
      (port buffers)                   165    0.083    0.2%

Only the phase pipelines (``u_sample_input``, 34 gates) and the host
interface run behind clock gates. An ungated register that never changes
costs 5.1 uW (``u_dsp_crossing``), a gated one about 0.5 uW. The clock tree
holds 692 leaf buffers (542 of them sg13g2_buf_4, 2.55 mW) and 172 buf_8
and buf_16 above them (2.27 mW).


2. SRAMs against their access floor
===================================

The floor of each SRAM is the Liberty's energy of a read and of a write at
its clock pin times the accesses of one segment, over the 3,113-cycle period.

::

      instance      reads writes  read pJ write pJ  floor mW  measured  ratio
      u_overlap       512    256    36.01    42.32     1.105     0.827   0.75
      u_window        512      0    19.57    23.47     0.378     0.318   0.84
      u_bank_a0      1152   1152    37.82    48.44     3.751     3.182   0.85
      u_bank_a1      1152   1152    37.82    48.44     3.751     3.183   0.85
      u_bank_b0      1152   1152    37.82    48.44     3.751     3.267   0.87
      u_bank_b1      1152   1152    37.82    48.44     3.751     3.273   0.87
      u_acc_auto      512    512    68.90    80.02     2.878     2.621   0.91
      u_acc_cross     512    512    68.90    80.02     2.878     2.624   0.91

The chip-enable duty of each macro in the activity matches its accesses
(banks 0.717 to 0.738 against 0.740, accumulators 0.329 against 0.329), so
no SRAM is enabled without a needed access. Every measured figure lies
under its floor. The window of the workload run holds three loads in four
segment periods, which lowers the overlap buffer and the window table. The
analysis also takes the enable pins' static probabilities as independent,
while the read enable is the complement of the write enable: a bank's clock pin
is estimated at 24.9 pJ a cycle where its accesses cost 31.9 pJ. With the read
enable driven only in read cycles, the same arithmetic gives about 6 mW
less over the eight macros for the same accesses. Release 1.3 keeps the SRAM
pins as they are (specification, section 14.1).


3. Result
=========

All recoverable power is outside the macros: registers clocked while their
unit is idle (1,730 registers in seven units), a clock tree of 5.4 sinks a
leaf against a fanout limit of 8, and repair buffers and sizes. The
measures and their estimates are in the specification, section 14.3.


4. Not checked
==============

The flat logic (4.29 mW) is not attributed to units. The access counts of
the floor come from the schedule, not from a count in simulation.
