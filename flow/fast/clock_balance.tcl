# ============================================================================
# clock_balance.tcl : register arrivals back within the skew budget
# ============================================================================
# Sourced by the clock stage after the tree edge repair and before the
# planned skew moves, which call the pass again where they widen the spread.

source [file join [file dirname [file normalize [info script]]] balance.tcl]

flow_balance_start balance_
flow_balance_pass "after the edge repair"
