# ECO round on the routed design

source $::env(FLOW_SCRIPTS)/setup.tcl
read_db $build/route/msf_top.odb
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/timing.tcl
source $::env(FLOW_RULES)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
file mkdir $build/eco

# Lock the placed cells
# Only cells that the edit adds or resizes may move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Apply the edit
# The edit script changes cells and nets and lists the nets it touched in eco_nets.
set eco_nets {}
global_route -start_incremental
source $::env(ECO_SCRIPT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Reroute the touched nets
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/eco/drc.rpt
puts "eco: [llength $eco_nets] nets rerouted"

# Report
set stage eco
estimate_parasitics -global_routing
source $::env(FLOW_SCRIPTS)/report.tcl

write_db $build/eco/msf_top.odb
write_def $build/eco/msf_top.def
write_verilog $build/eco/msf_top.v
