source [file join [file dirname [info script]] handoff_layout.tcl]

# every layer in use is blocked whole, so the top routes over the block on
# TopMetal2 alone
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
