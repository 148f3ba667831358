# ECO round on the routed design

source $::env(FLOW_SCRIPTS)/setup.tcl
read_db $build/route/msf_top.odb
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/timing.tcl
source $::env(FLOW_RULES)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
file mkdir $build/eco

# Time the routed wires
# The platform's extraction rules give slack near the sign-off's. Both corners read the same
# extraction, so the fast corner's wires are a little pessimistic for hold.
proc time_routed_wires {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
time_routed_wires $build/eco/routed.spef
set_case_analysis 0 [get_ports scan_en]
puts "eco: routed func setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
unset_case_analysis [get_ports scan_en]
puts "eco: routed with scan_en free, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# Note each cell as routed
# A cell that the edit adds, resizes or moves has its nets routed again.
array set routed_cell {}
foreach inst [$block getInsts] {
  set routed_cell([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Take out the fill and lock the placed cells
# Only cells that the edit adds or resizes may move in legalization.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Keep the clock trunk on its layers
# The router may also rip up trunk nets near the wires that it redoes.
source $::env(FLOW_SCRIPTS)/clock_trunk.tcl
hold_clock_trunk $block eco

# Apply the edit
global_route -start_incremental
source $::env(ECO_SCRIPT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Reroute the nets of changed cells
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[info exists routed_cell($name)] && $routed_cell($name) eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
source $::env(FLOW_SCRIPTS)/fill.tcl
check_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/eco/drc.rpt \
  -droute_end_iter 64

# Save before the extraction, which drops the router's patches
write_db $build/eco/msf_top.odb
write_def $build/eco/msf_top.def
write_verilog $build/eco/msf_top.v

# Report with the new wires
time_routed_wires $build/eco/eco.spef
set stage eco
source $::env(FLOW_SCRIPTS)/report.tcl
