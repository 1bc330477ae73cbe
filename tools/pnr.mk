# ============================================================================
# pnr.mk : place-and-route command line of the layout stages
# ============================================================================
# PNR (tools.mk) runs a Tcl script in the OpenROAD command set and exits.
# Layout stages pin their thread count, and tool-specific steps come from the
# hooks folder, which the flow's scripts source by name where present.

PNR_THREADS ?= 8
PNR_HOOKS   := tools/hooks

# $(call PNR_STAGE,SCRIPT,LOG)
PNR_STAGE = $(PNR) -no_splash -threads $(PNR_THREADS) $(1) > $(2) 2>&1
