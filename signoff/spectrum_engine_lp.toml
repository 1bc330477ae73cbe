# ============================================================================
# spectrum_engine_lp.toml : sign-off of the low-power level of release 1.3
# ============================================================================

include = ["signoff/spectrum_engine_lp.limits.toml", "signoff/spectrum_engine.power.toml"]
design  = "lp/design.json"
patience = 3

# ----------------------------------------------------------------------------
# Build products
# ----------------------------------------------------------------------------
# The layout folder is the level's own; a trial layout of the flow's settings
# may be measured from a folder of its own with -D layout=FOLDER
[vars]
layout = "build/lp/pnr"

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
# Every macro runs on a model of the project's own, which serves the
# functional and BIST ports as the kit's model does and takes a fault where
# the memory test bench asks for one; with no fault plusarg it is
# fault-free. The overlap buffer's model also checks the order of reads and
# writes of one address that no timer checks.
[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/overlap_sram_bist_model.sv", "tb/memory_fault/memory_fault_port.sv",
         "tb/memory_fault/memory_fault_array.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_512x16_c2_bm_bist"
model = ["tb/memory_fault/RM_IHPSG13_1P_512x16_c2_bm_bist.sv", "tb/memory_fault/memory_fault_1p.sv",
         "tb/memory_fault/memory_fault_port.sv", "tb/memory_fault/memory_fault_array.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/memory_fault/RM_IHPSG13_1P_256x48_c2_bm_bist.sv", "tb/memory_fault/memory_fault_1p.sv",
         "tb/memory_fault/memory_fault_port.sv", "tb/memory_fault/memory_fault_array.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/memory_fault/RM_IHPSG13_1P_512x64_c2_bm_bist.sv", "tb/memory_fault/memory_fault_1p.sv",
         "tb/memory_fault/memory_fault_port.sv", "tb/memory_fault/memory_fault_array.sv"]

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
# each test. Two runs give every memory a fault, so that each collar, both
# ports of the overlap buffer among them, and the controller's first
# failures report: the second good run with the overlap buffer failing on
# both ports, the first fabric reset run with it failing on port B alone.
# These two leave out the run after the test, which their twins keep.
# +bist_rules has the models check the datasheet's BIST rules, except in
# the runs with a clk_dsp reset in the test, which breaks the rule on the
# BIST enable by design.
[[extra_bench]]
top      = "memory_test_tb"
files    = ["tb/memory_test_tb.sv"]
plusargs = ["+test=good +seed=1 +bist_rules",
            """+test=good +seed=2 +bist_rules \
             +fault_u_overlap=stuck,address=437,bit=29,value=1 \
             +fault_u_window=bit_coupling,address=363,bit=5,other_bit=13,direction=1,value=1 \
             +fault_u_bank_a0=bit_coupling,address=182,bit=45,other_bit=43,direction=1,value=1 \
             +fault_u_bank_a1=stuck,address=219,bit=39,value=0 \
             +fault_u_bank_b0=word_coupling,address=77,other=205,bit=46,direction=1,value=0 \
             +fault_u_bank_b1=stuck,address=174,bit=47,value=1 \
             +fault_u_acc_auto=transition,address=347,bit=59,value=1 \
             +fault_u_acc_cross=bit_coupling,address=490,bit=29,other_bit=61,direction=1,value=1""",
            "+test=requests +seed=3 +bist_rules",
            "+test=during_run +seed=4 +bist_rules",
            "+test=same_cycle +seed=5 +bist_rules",
            "+test=window_load +seed=6 +bist_rules",
            "+test=dsp_reset +seed=7",
            "+test=dsp_reset +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
            """+test=fabric_reset +seed=9 +bist_rules \
             +fault_u_overlap=bit_coupling,port=b,address=309,bit=11,other_bit=27,direction=1,value=1 \
             +fault_u_window=stuck,address=470,bit=11,value=1 \
             +fault_u_bank_a0=stuck,address=117,bit=31,value=1 \
             +fault_u_bank_a1=bit_coupling,address=150,bit=7,other_bit=23,direction=1,value=1 \
             +fault_u_bank_b0=transition,address=235,bit=43,value=0 \
             +fault_u_bank_b1=bit_coupling,address=90,bit=20,other_bit=29,direction=1,value=0 \
             +fault_u_acc_auto=stuck,address=398,bit=62,value=0 \
             +fault_u_acc_cross=word_coupling,address=221,other=349,bit=47,direction=0,value=1""",
            "+test=fabric_reset +seed=10 +bist_rules +verilator+rand+reset+2 +verilator+seed+10",
            "+test=both_resets +seed=11",
            "+test=both_resets +seed=12 +verilator+rand+reset+2 +verilator+seed+12"]

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The kit's extra rules are left out, as in a release run of a block of over
# 10,000 cells
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Drop-in with release 1.1
# ----------------------------------------------------------------------------
# The level is a new layout of the release 1.1 RTL with clock gates. The
# chip takes it in release 1.1's floorplan, so the outline, the ports and
# every pin shape stay those of the release 1.1 layout.
[frozen]
start  = "build/eco/pnr/final.def"
keep   = ["ports", "pins", "outline"]
reason = "the low-power level drops into the chip's floorplan in place of the release 1.1 layout"
