# ============================================================================
# spectrum_engine_compact.toml : sign-off of the compact derivative
# ============================================================================

include = ["signoff/spectrum_engine_compact.limits.toml", "signoff/spectrum_engine_compact.power.toml"]
design  = "compact/design.json"
patience = 3

# ----------------------------------------------------------------------------
# Build products
# ----------------------------------------------------------------------------
# The layout folder is the level's own; a trial layout of the flow's settings
# may be measured from a folder of its own with -D layout=FOLDER. The
# synthesized netlist is the low-power level's, of the same RTL.
[vars]
layout = "build/compact/pnr"

[files]
synth = "build/lp/synth/spectrum_engine.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The constraints of release 1.1 with the memory test's compare exception
[[mode]]
name = "func"
sdc  = ["constraints/memory_test/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/memory_test/shift.sdc"]

# Scan capture, the protocol of the specification's test section: one pulse of
# one clock after each load, with the shift mode's port budgets and margins
[[mode]]
name = "capture"
sdc  = ["constraints/memory_test/capture.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# The overlap buffer's macro runs on a model of the project's own, which
# checks the order of reads and writes of one address that no timer checks.
# This level's model also serves the BIST ports, which the memory test uses.
[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/overlap_sram_bist_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by location after the first global placement"

# ----------------------------------------------------------------------------
# Capture mode clocks
# ----------------------------------------------------------------------------
# The specification's limits set no period or uncertainty for the capture
# mode. Its clocks take the shift mode's 40 ns and uncertainties, which the
# test protocol applies in every capture.
[[timing.clock]]
name           = "clk_dsp"
modes          = ["capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk_fabric"
modes          = ["capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.6]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
# Drive and load of every port, and the budget of the scan and test ports,
# which the specification leaves to the block
[[timing.port]]
name      = "*"
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The level's locked limits set the workload power's mode, corner and
# window (functional mode, typical corner, the steady stream between the
# second and the last segment completion), so this file sets none of them

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so only ahb_htrans[1] marks an active transfer"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_dsp_n"]
to     = ["u_reset_dsp.first_q"]
modes  = ["func"]
reason = "asynchronous reset port, asserted and released through its two-flop synchronizer"

# In capture mode test_mode bypasses the synchronizer, so the port drives its
# domain's reset pins directly
[[crossing]]
scheme = "other"
from   = ["rst_dsp_n"]
modes  = ["capture"]
reason = "test mode reset bypass: the test protocol moves the port only in a reset pattern, with both clocks stopped, and releases it 50 ns before the next clk_dsp edge"

[[crossing]]
scheme = "reset"
from   = ["rst_fabric_n"]
to     = ["u_reset_fabric.first_q"]
modes  = ["func"]
reason = "asynchronous reset port, asserted and released through its two-flop synchronizer"

# In capture mode test_mode bypasses the synchronizer, so the port drives its
# domain's reset pins directly
[[crossing]]
scheme = "other"
from   = ["rst_fabric_n"]
modes  = ["capture"]
reason = "test mode reset bypass: the test protocol moves the port only in a reset pattern, with both clocks stopped, and releases it 50 ns before the next clk_fabric edge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_dsp_crossing.alive_q", "u_dsp_crossing.done_request_q", "u_dsp_crossing.memory_acknowledge_q",
          "u_dsp_crossing.running_q", "u_dsp_crossing.segment_gray_q", "u_dsp_crossing.start_acknowledge_q",
          "u_host_interface.done_acknowledge_q", "u_host_interface.hold_q", "u_host_interface.memory_request_q",
          "u_host_interface.start_request_q"]
reason = "levels and four-phase handshakes, each into its own synchronizer; the segment count is Gray-coded"

[[crossing]]
scheme = "qualified"
from   = ["u_dsp_crossing.read_data_q", "u_dsp_crossing.error_q"]
reason = "read data and error flag are held while the memory acknowledge is high and are taken only after its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_host_interface.start_segments_q", "u_host_interface.start_test_q", "u_host_interface.memory_write_q",
          "u_host_interface.memory_write_data_q", "u_host_interface.memory_address_q"]
reason = "segment count, memory test bit, address, write data and write flag are held while their request is high and are taken only after its synchronizer"

# ----------------------------------------------------------------------------
# Memory test bench
# ----------------------------------------------------------------------------
# The memory test through the host port: a good test with its run time, the
# requests that meet a running test, each reset alone and both together in
# mid-test with an access as each ends, and a run on a reloaded window after
# each test
[[extra_bench]]
top      = "memory_test_tb"
files    = ["tb/memory_test_tb.sv"]
plusargs = ["+test=good +seed=1",
            "+test=good +seed=2",
            "+test=requests +seed=3",
            "+test=during_run +seed=4",
            "+test=same_cycle +seed=5",
            "+test=window_load +seed=6",
            "+test=dsp_reset +seed=7",
            "+test=dsp_reset +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
            "+test=fabric_reset +seed=9",
            "+test=fabric_reset +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
            "+test=both_resets +seed=11",
            "+test=both_resets +seed=12 +verilator+rand+reset+2 +verilator+seed+12"]

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The kit's extra rules are left out, as in a release run of a block of over
# 10,000 cells
[decks]
extra_rules = false
