# ==============================================================================
# release_abstract.tcl
# Abstract of a released placed database
# ==============================================================================

read_db $::env(RELEASE_DB)
write_abstract_lef -bloat_occupied_layers $::env(RELEASE_LEF)
puts "release: abstract of $::env(RELEASE_DB) written to $::env(RELEASE_LEF)"
