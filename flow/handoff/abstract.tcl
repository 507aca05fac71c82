# ============================================================================
# abstract.tcl -- LEF abstract of the routed strip
# ============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

read_db $::env(HANDOFF_ODB)

# Every occupied layer is obstructed over the whole outline, which also
# covers the PLL keep-out on M1 to M7.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)/sdd_strip.raw.lef
