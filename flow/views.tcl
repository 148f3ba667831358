# Hand-off views

set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set views $build/views
set corner $::env(VIEW_CORNER)
set_thread_count $::env(FLOW_THREADS)
file mkdir $views

# Read technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}

# Read one corner only
# With both corners loaded, a fast timing model takes the slow clock-to-output delays and hides hold
# misses at the chip level, so each corner's model is written in a session of its own.
if {$corner eq "fast"} {
  set libs $::env(FLOW_FAST_LIBS)
} else {
  set libs $::env(FLOW_LIBS)
}
foreach lib $libs {
  read_liberty $lib
}
read_db $build/eco/msf_top.odb

# Read the model's constraints and the routed wires
# The model's SDC has no driving cells, because the chip's own drivers stand in front of these pins
# and a driving cell here would be counted into every arc.
set ::clock_tree_built 1
read_sdc $views/msf_top_model.sdc
set_propagated_clock [all_clocks]
read_spef $build/eco/eco.spef

# Write the timing model
write_timing_model -library_name msf_top_$corner -cell_name msf_top $views/msf_top_$corner.lib
puts "views: $views/msf_top_$corner.lib"

# Write the abstract, the netlist and the pin order once
if {$corner eq "slow"} {
  write_abstract_lef $views/msf_top.lef
  write_verilog $views/msf_top.v
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x <= [$die xMin] + $dbu} {
          set edge west
          set along [expr {[$die yMax] - $y}]
        } elseif {$x >= [$die xMax] - $dbu} {
          set edge east
          set along [expr {[$die yMax] - $y}]
        } elseif {$y >= [$die yMax] - $dbu} {
          set edge north
          set along [expr {$x - [$die xMin]}]
        } else {
          set edge south
          set along [expr {$x - [$die xMin]}]
        }
        lappend rows [list $edge $along [format "%s %s %s %.3f %.3f %s" [$bterm getName] \
          [string tolower [$bterm getIoType]] $edge [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
          [[$box getTechLayer] getName]]]
      }
    }
  }

  # List the pins edge by edge, north to south and west to east
  set pins [open $views/msf_top_pins.txt w]
  puts $pins "# pin direction edge x_um y_um layer"
  foreach row [lsort -index 0 [lsort -index 1 -integer $rows]] {
    puts $pins [lindex $row 2]
  }
  close $pins
  puts "views: $views/msf_top.lef, $views/msf_top.v, $views/msf_top_pins.txt"
}
