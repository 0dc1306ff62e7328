# Release 1.1 top DEF

# Write the top's DEF from the release's final database by the steps of the
# frozen flow's final report, which drops the routing obstructions first.
read_db $::env(ECO_TOP_DATABASE)
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(ECO_TOP_DEF)
puts "eco-top: wrote $::env(ECO_TOP_DEF) from $::env(ECO_TOP_DATABASE)"
