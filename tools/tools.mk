# ============================================================================
# tools.mk : tool command lines for the Makefile
# ============================================================================
# The Makefile names none of the tools. It runs the variables below, and each
# stage stamp holds TOOL_VERSIONS, so a new tool version redoes the stage.

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
SYNTH_EXE ?= gatesyn
PNR_EXE   ?= laypnr
SIM_EXE   ?= poppy
EQUIV_EXE ?= eqcheck

TOOL_VERSIONS := $(foreach tool,$(SYNTH_EXE) $(PNR_EXE) $(SIM_EXE) $(EQUIV_EXE),$(shell $(tool) --version 2>/dev/null | head -n 1))

# Place and route: a Tcl script in the OpenROAD command set
PNR = $(PNR_EXE) -exit -no_init


# ----------------------------------------------------------------------------
# Libraries, slow corner, and LEF views
# ----------------------------------------------------------------------------
# Synthesis, the equivalence job and the scan check read the files that the
# layout and the sign-off timing read: the cells' Liberty, technology LEF and
# cell LEF of the flow platform (cell revision 0.1.3; the kit's own copy is
# 0.1.4), and the kit's SRAM views. The sign-off's copies of the platform's
# 256x48 and 512x64 views, whose read-data capacitance limit it restores to
# 0.064 pF, equal the kit's byte for byte.
PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow
KIT_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_REF := $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_CORNER  := slow_1p08V_125C
MACROS       := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist \
                RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
SLOW_LIBS    := $(PLATFORM_REF)/lib/sg13g2_stdcell_$(SLOW_CORNER).lib \
                $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_$(SLOW_CORNER).lib)
KIT_LEFS     := $(PLATFORM_REF)/lef/sg13g2_tech.lef $(PLATFORM_REF)/lef/sg13g2_stdcell.lef \
                $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call SYNTH_RUN,OUT,SDC,RTL FILES): netlist, hints and reports in OUT. The
# script reads the Liberty files (cells first) and LEF views (technology
# first) that the two variables list.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = env SYNTH_LIBERTY='$(SLOW_LIBS)' SYNTH_LEFS='$(KIT_LEFS)' \
                $(SYNTH_EXE) $(SYNTH_SCRIPT) $(1) $(2) $(THREADS) $(3)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The reference is the RTL in word-level cells without the scan outputs. The
# checker refuses inputs in its working folder and paths through links, so it
# runs in the real folder with its inputs in in/.
EQUIV_TOP       := spectrum_engine
EQUIV_DROPPED   := scan_out
EQUIV_BUDGET_S  ?= 3600
EQUIV_TEMPLATE  := tools/equiv/job.yaml
EQUIV_LIBERTY    = $(subst ' ','$(comma) ',$(foreach lib,$(SLOW_LIBS),'$(lib)'))
comma           := ,

# $(call EQUIV_REFERENCE,OUT,RTL FILES)
EQUIV_REFERENCE = $(SYNTH_EXE) ref --top $(EQUIV_TOP) $(addprefix --lib ,$(SLOW_LIBS)) \
                  $(addprefix --remove-port ,$(EQUIV_DROPPED)) --findings $(1).findings -o $(1) $(2)

# $(call EQUIV_RUN,FOLDER,NETLIST,HINTS): only exit status 0 is a pass
define EQUIV_RUN
rm -rf $(1)/in/net.v $(1)/in/hints $(1)/report.json $(1)/eqcheck.log
python3 tools/equiv/drop_output.py $(2) $(1)/in/net.v --top $(EQUIV_TOP) $(addprefix --port ,$(EQUIV_DROPPED))
cp -r $(3) $(1)/in/hints
sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
    $(EQUIV_TEMPLATE) > $(1)/job.yaml
status=0; cd "$$(readlink -f $(1))" && timeout $$(( $(EQUIV_BUDGET_S) + 300 )) \
    $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || status=$$?; tail -n 3 run.log; \
    if [ $$status -ne 0 ]; then echo "equivalence check failed with exit status $$status (see $(1)/run.log)" >&2; exit 1; fi
endef
