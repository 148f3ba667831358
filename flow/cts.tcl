# Clock tree

source $::env(FLOW_SCRIPTS)/setup.tcl
read_db $build/place/msf_top.odb
source $::env(FLOW_SCRIPTS)/timing.tcl
source $::env(FLOW_RULES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the coarse clock gates towards the clock root
# A coarse gate is an instance of the RTL's clock gate wrapper straight on the clk port net. The gates
# that synthesis infers for register enables stay with their registers. A coarse gate goes below the clk
# pin with the flop that drives its enable, so the gate's clock arrives ahead of most of the insertion
# delay.
proc enable_flop {gate} {
  set net [[$gate findITerm ENA] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "NULL" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { return $inst }
    if {![string match BUF* $master] && ![string match INV* $master]} { return "NULL" }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}
set root_pin [$block findBTerm clk]
set root_box [[lindex [$root_pin getBPins] 0] getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set root_y [$root_box yMin]
set gates {}
foreach iterm [[$root_pin getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *.u_icg [$inst getName]]} {
    lappend gates $inst
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
foreach gate $gates {
  set x [expr {$root_x + (($index % 8) - 4) * round(3.0 * $dbu)}]
  set y [expr {$root_y - round(12.0 * $dbu) - ($index / 8) * 2 * $row_height}]
  $gate setLocation $x $y
  set flop [enable_flop $gate]
  if {$flop ne "NULL"} {
    $flop setLocation $x [expr {$y - $row_height}]
  }
  incr index
}
puts "cts: $index coarse clock gates moved beside the clock root"
detailed_placement

# Build the tree
# Clock wire is estimated on M5, which is nearer the tree's real layers than the platform's average.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# Read the constraints again behind the tree
# Port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Repair setup and hold
estimate_parasitics -placement
repair_clock_nets
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
set stage cts
source $::env(FLOW_SCRIPTS)/report.tcl
report_clock_skew >> $build/cts/timing.rpt

write_db $build/cts/msf_top.odb
write_def $build/cts/msf_top.def
