# Abstract of a routed level

read_db $::env(HANDOFF_DB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
puts "handoff: abstract of [[ord::get_db_block] getName] with [llength [[ord::get_db_block] getBTerms]] ports"
