# Floorplan

source $::env(FLOW_SCRIPTS)/setup.tcl
read_verilog $::env(FLOW_NETLIST)
link_design msf_top
source $::env(FLOW_RULES)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the cells as they will be after scan insertion
# The flops become scan flops after the floorplan, so the utilization is set for the larger masters.
set area_now 0.0
set area_scan 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set area_now [expr {$area_now + $area}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [$master getName] -> size vt]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set area_scan [expr {$area_scan + $area}]
}
puts "floorplan: cells and macros [format %.0f $area_now] um2 now, [format %.0f $area_scan] um2 with scan"

# Size the core at the freeze's outline
# The outline was set once from the frozen netlist, 46% full at an aspect of 1.6, and no longer
# follows the netlist. The core is 7,297 sites by 912 rows, 4.05 um in from the die's lower left.
initialize_floorplan -site asap7sc7p5t \
  -die_area {0 0 402.09 254.31} \
  -core_area {4.05 4.05 398.088 250.29}
source $platform/openRoad/make_tracks.tcl
source $::env(FLOW_SCRIPTS)/timing.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um"

# Find the macros by master
set banks {}
set flow_tables {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend banks [$inst getName] }
    fakeram7_128x64 { lappend flow_tables [$inst getName] }
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8 || [llength $flow_tables] != 1} {
  error "floorplan: expected 8 banks and 1 flow table, found [llength $banks] and [llength $flow_tables]"
}

# Bank row dimensions
# Pairs face their pin edges across a channel that holds the write multiplexers and the first read
# multiplexer level. The backs of neighbouring pairs sit one halo apart on each side.
set bank_master [$db findMaster fakeram_256x128]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set halo 2.0
set channel 13.824
set back_gap 4.32
set row_width [expr {8 * $bank_width + 4 * $channel + 3 * $back_gap}]

# Snap macro corners to the placement and M4 track grids
# x steps of 0.432 um keep the macros on the site and M5 grids, y steps of 2.16 um on the rows and M4 tracks.
set snap_x 0.432
set snap_y 2.16
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Place the bank row across the middle of the core
# The west bank of each pair is mirrored about the y axis, so its left-edge pins face east.
set row_x0 [snap [expr {$core_x0 + ($core_width - $row_width) / 2}] $snap_x]
set row_y0 [snap [expr {$core_y0 + ($core_height - $bank_height) / 2}] $snap_y]
set x $row_x0
for {set pair 0} {$pair < 4} {incr pair} {
  set west [lindex $banks [expr {2 * $pair}]]
  set east [lindex $banks [expr {2 * $pair + 1}]]
  place_macro -macro_name $west -location [list [snap $x $snap_x] $row_y0] -orientation MY -exact
  set x [expr {$x + $bank_width + $channel}]
  place_macro -macro_name $east -location [list [snap $x $snap_x] $row_y0] -orientation R0 -exact
  set x [expr {$x + $bank_width + $back_gap}]
}

# Place the flow table west of the row, beside the merge pipeline
# Its pins face west, towards the ingress ports whose flow IDs address it.
set table_master [$db findMaster fakeram7_128x64]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]
set table_x [snap [expr {$row_x0 - 12.0 - $table_width}] $snap_x]
set table_y [snap [expr {$core_y0 + ($core_height - $table_height) / 2}] $snap_y]
place_macro -macro_name [lindex $flow_tables 0] -location [list $table_x $table_y] -orientation R0 -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %-40s %-4s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}

# Cut rows around the macros and add taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# Place the pins
source $::env(FLOW_SCRIPTS)/pins.tcl

# Swap in the scan flops
source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# Build the power grid
source $::env(FLOW_SCRIPTS)/power_grid.tcl

# Reserve chip-routing tracks on M6 and M7
# A minimum-width routing blockage on each reserved track keeps signal and clock wires off it, and
# leaves the neighbouring tracks usable. The grid goes in first, because its via stacks would stop at
# the blockages. It keeps its own M6 and M7 pieces off these tracks.
set die [$block getDieArea]
set reserved_count 0
foreach entry $rules_reserved_tracks {
  lassign $entry layer_name direction first pitch width
  set layer [[$db getTech] findLayer $layer_name]
  set step [expr {round($pitch * $rules_reserved_every * $dbu)}]
  set half [expr {round($width * $dbu / 2)}]
  if {$direction eq "horizontal"} {
    set low [$die yMin]
    set high [$die yMax]
  } else {
    set low [$die xMin]
    set high [$die xMax]
  }
  for {set center [expr {$low + round($first * $dbu)}]} {$center < $high} {incr center $step} {
    if {$direction eq "horizontal"} {
      odb::dbObstruction_create $block $layer [$die xMin] [expr {$center - $half}] [$die xMax] [expr {$center + $half}]
    } else {
      odb::dbObstruction_create $block $layer [expr {$center - $half}] [$die yMin] [expr {$center + $half}] [$die yMax]
    }
    incr reserved_count
  }
}
puts "floorplan: $reserved_count reserved tracks blocked on [lmap entry $rules_reserved_tracks {lindex $entry 0}]"

# Report the utilization with scan
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE CORE_SPACER}} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "floorplan: utilization %.2f%% (cells and macros %.0f um2, core %.0f um2), aspect %.3f" \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}] $cell_area [expr {$core_width * $core_height}] \
  [expr {$core_width / $core_height}]]

write_db $build/floorplan/msf_top.odb
write_def $build/floorplan/msf_top.def
