# ============================================================================
# flow.mk : layout stages of spectrum_engine
# ============================================================================
# Included by the Makefile, which gives TOP, BUILD, content_stamp and FORCE.
# Each stage reads the database of the one before and writes its own .odb and
# .def; a stage is redone only when the content of its inputs changes.

include tools/pnr.mk

FLOW_BLOCK      := flow/$(TOP)
FLOW_CONFIG     := $(FLOW_BLOCK)/config.tcl
FLOW_LIBRARY    := $(sort $(wildcard flow/lib/*.tcl) $(wildcard $(PNR_HOOKS)/*.tcl))
FLOW_BUILD      ?= $(BUILD)/pnr
FLOW_TIMEOUT    ?= 7200
FLOW_VIEWER     ?= openroad

# Inputs: the synthesized netlist and the functional constraints. Until a
# netlist exists, OUTLINE_ESTIMATE=1 sizes the outline from the estimate.
PNR_NETLIST      ?= $(BUILD)/synth/$(TOP).v
PNR_SDC          ?= constraints/func.sdc
PNR_SDC_FILES    ?= $(sort $(wildcard $(dir $(PNR_SDC))*.sdc))
OUTLINE_ESTIMATE ?= 0

# The last netlist of the flow, for the equivalence check
FLOW_NETLIST    := $(FLOW_BUILD)/3_place.v
EARLY_DEF       := $(FLOW_BUILD)/3_place.def

FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_SYNTH_NETLIST=$(PNR_NETLIST) FLOW_SDC=$(PNR_SDC) \
           FLOW_HOOKS=$(PNR_HOOKS)

# $(call flow_stage,SCRIPT,STAGE): runs flow/TOP/SCRIPT.tcl with a time limit,
# which writes STAGE.odb and STAGE.def
define flow_stage
rm -f $(FLOW_BUILD)/$(2).odb $(FLOW_BUILD)/$(2).def
status=0; $(FLOW_ENV) timeout $(FLOW_TIMEOUT) $(call PNR_STAGE,$(FLOW_BLOCK)/$(1).tcl,$(FLOW_BUILD)/$(2).log) \
    || status=$$?; \
    if [ $$status -ne 0 ] || [ ! -s $(FLOW_BUILD)/$(2).odb ]; then \
        tail -n 30 $(FLOW_BUILD)/$(2).log >&2; echo "$(2): failed with exit status $$status" >&2; exit 1; fi
endef

.PHONY: floorplan place clock early-def early check-floorplan placed-image

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
OUTLINE_NETLIST = $(if $(filter 1,$(OUTLINE_ESTIMATE)),,$(PNR_NETLIST))

$(FLOW_BUILD)/outline.sha256: $(OUTLINE_NETLIST) FORCE | $(FLOW_BUILD)/
	@$(call content_stamp,$(FLOW_CONFIG) flow/outline.py flow/settings.py $(OUTLINE_NETLIST),estimate=$(OUTLINE_ESTIMATE))

$(FLOW_BUILD)/outline.tcl: $(FLOW_BUILD)/outline.sha256
	python3 flow/outline.py --config $(FLOW_CONFIG) $(addprefix --netlist ,$(OUTLINE_NETLIST)) \
	    --tcl $@ --json $(FLOW_BUILD)/outline.json

# ----------------------------------------------------------------------------
# Floorplan and power grid
# ----------------------------------------------------------------------------
floorplan: $(FLOW_BUILD)/2_pdn.odb

$(FLOW_BUILD)/1_floorplan.sha256: $(PNR_NETLIST) $(FLOW_BUILD)/outline.tcl FORCE | $(FLOW_BUILD)/
	@$(call content_stamp,$(PNR_NETLIST) $(PNR_SDC_FILES) $(FLOW_CONFIG) $(FLOW_LIBRARY) $(FLOW_BLOCK)/floorplan.tcl \
	    $(FLOW_BUILD)/outline.tcl,$(TOOL_VERSIONS) $(PNR_SDC))

$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/1_floorplan.sha256
	$(call flow_stage,floorplan,1_floorplan)

$(FLOW_BUILD)/2_pdn.sha256: $(FLOW_BUILD)/1_floorplan.odb FORCE
	@$(call content_stamp,$(FLOW_BUILD)/1_floorplan.odb $(FLOW_CONFIG) $(FLOW_LIBRARY) $(FLOW_BLOCK)/pdn.tcl,$(TOOL_VERSIONS))

$(FLOW_BUILD)/2_pdn.odb: $(FLOW_BUILD)/2_pdn.sha256
	$(call flow_stage,pdn,2_pdn)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
place: $(FLOW_BUILD)/3_place.odb

$(FLOW_BUILD)/3_place.sha256: $(FLOW_BUILD)/2_pdn.odb FORCE
	@$(call content_stamp,$(FLOW_BUILD)/2_pdn.odb $(PNR_SDC_FILES) $(FLOW_CONFIG) $(FLOW_LIBRARY) \
	    $(FLOW_BLOCK)/place.tcl,$(TOOL_VERSIONS))

$(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/3_place.def $(FLOW_BUILD)/3_place.v &: $(FLOW_BUILD)/3_place.sha256
	$(call flow_stage,place,3_place)

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
clock: $(FLOW_BUILD)/4_cts.odb

$(FLOW_BUILD)/4_cts.sha256: $(FLOW_BUILD)/3_place.odb FORCE
	@$(call content_stamp,$(FLOW_BUILD)/3_place.odb $(PNR_SDC_FILES) $(FLOW_CONFIG) $(FLOW_LIBRARY) \
	    $(FLOW_BLOCK)/clock.tcl,$(TOOL_VERSIONS))

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_cts.sha256
	$(call flow_stage,clock,4_cts)

# ----------------------------------------------------------------------------
# Checks of the placed design
# ----------------------------------------------------------------------------
early-def: $(EARLY_DEF)

early: $(EARLY_DEF)
	signoff run signoff/$(TOP).toml --early $(EARLY_DEF) --out $(FLOW_BUILD)/early

check-floorplan: $(EARLY_DEF)
	python3 flow/check_floorplan.py --config $(FLOW_CONFIG) --outline $(FLOW_BUILD)/outline.json \
	    --def $(EARLY_DEF)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
placed-image: $(FLOW_BUILD)/placed.png
	cp $< runs/images/placed.png

$(FLOW_BUILD)/placed.png: $(EARLY_DEF) flow/image.tcl
	FLOW_DEF=$(EARLY_DEF) FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    timeout 600 $(FLOW_VIEWER) -exit -no_splash flow/image.tcl > $(FLOW_BUILD)/image.log 2>&1 \
	    || { tail -n 20 $(FLOW_BUILD)/image.log >&2; exit 1; }
