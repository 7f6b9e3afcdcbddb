# Abstract of the routed top

read_db $::env(HANDOFF_DB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
puts "handoff: abstract of [llength [[ord::get_db_block] getBTerms]] ports"
