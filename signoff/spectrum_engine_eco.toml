# ============================================================================
# spectrum_engine_eco.toml : sign-off of the release 1.1 ECO
# ============================================================================

include = ["signoff/spectrum_engine.limits.toml", "signoff/spectrum_engine.power.toml"]
design  = "eco/design.json"
patience = 3

# ----------------------------------------------------------------------------
# Build products
# ----------------------------------------------------------------------------
[files]
synth = "build/eco/synth/spectrum_engine.v"
def   = "build/eco/pnr/final.def"
gds   = "build/eco/pnr/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Scan capture, the protocol of the specification's test section: one pulse of
# one clock after each load, with the shift mode's port budgets and margins
[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# The overlap buffer's macro runs on a model of the project's own, which
# checks the order of reads and writes of one address that no timer checks
[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/overlap_sram_model.sv"]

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
# Activity from the workload run between the second and the last segment
# completion, where the engine runs at its steady rate
[power]
from_ns = "steady_from_ns"
to_ns   = "steady_to_ns"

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
from   = ["u_host_interface.start_segments_q", "u_host_interface.memory_write_q",
          "u_host_interface.memory_write_data_q", "u_host_interface.memory_address_q"]
reason = "segment count, address, write data and write flag are held while their request is high and are taken only after its synchronizer"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The kit's extra rules are left out, as in a release run of a block of over
# 10,000 cells
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# The release layout's placement and clock tree stay. The cells that the
# patch left without loads are swept (the cells removed in eco.summary.rpt,
# written by the ECO's finish stage), and the clock tree gains the two new
# registers as sinks on existing leaf nets.
[frozen]
start  = "build/pnr/final.def"
keep   = ["ports", "pins", "outline", "placement", "clock_tree"]
except = [
          "_29778_", "_30007_", "_30015_", "_30023_", "_30029_", "_30030_", "rebuffer3316", "u_host_interface.run_open_q$_DFFE_PP0P_",
          "u_host_interface.run_started_q$_DFFE_PP0P_"]
reason = """the release 1.1 change rewrites the next state of done_q, irq_q and segments_done_q, whose old \
gates without loads are swept, and adds the registers run_open_q and run_started_q, which join the \
clk_fabric tree as sinks of existing leaf nets; no other cell moves or goes"""

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------
# Bounds set from what the patch needs before the sign-off run (run record
# r18): 2 new registers and 13 gates for the new next-state logic and the
# busy synchronizer's inverted storage, with room for the buffers that repair
# may add on the rewired nets; at most the old gates of the rewritten cones
# removed; no start cell moved; the nets whose pins change and those that
# the router touches beside them
[[goal]]
figure = "cells_added"
max = 25

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "cells_resized"
max = 5

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 80
