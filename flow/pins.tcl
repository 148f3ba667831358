# Pin placement

# Order the stream ports
# Each port keeps its pins together, port 0 first, so port 0 is northmost on its edge.
set stream_fields {tdata tkeep tlast tuser tvalid tready}
proc stream_pins {block prefix fields} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp "^${prefix}(\\d+)_axis_(\\w+?)(?:\\\[(\\d+)\\\])?\$" $name -> port field bit]} continue
    if {$bit eq ""} { set bit 0 }
    lappend found [list $port [lsearch $fields $field] $bit $name]
  }
  set found [lsort -integer -index 2 $found]
  set found [lsort -integer -index 1 $found]
  set found [lsort -integer -index 0 $found]
  return [lmap item $found {lindex $item 3}]
}
set west_pins [stream_pins $block s $stream_fields]
set east_pins [stream_pins $block m $stream_fields]

# Order the north pins
# Scan pins flank the control group. Chain 15 is the APB chain and sits beside the APB pins.
proc bus_pins {block name} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${name}(?:\\\[(\\d+)\\\])?\$" [$bterm getName] -> bit]} {
      lappend found [list [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
    }
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}
set north_pins {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend north_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
foreach name {rst_n clk scan_en test_mode presetn pclk psel penable pwrite paddr pwdata prdata pready pslverr} {
  lappend north_pins {*}[bus_pins $block $name]
}
lappend north_pins "scan_in\[15\]" "scan_out\[15\]"
for {set chain 8} {$chain < 15} {incr chain} {
  lappend north_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# Check that every port has a place
set placed [concat $west_pins $east_pins $north_pins]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "pins: port [$bterm getName] has no edge"
  }
}

# Spread each edge's pins evenly over the core span
# Positions snap to the pin layer's tracks, so neighbouring pins never share one.
proc place_edge {block pins edge layer pitch offset} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set length 0.2
  set count [llength $pins]
  if {$edge eq "north"} {
    set low [expr {[$core xMin] / double($dbu) + 2.0}]
    set high [expr {[$core xMax] / double($dbu) - 2.0}]
  } else {
    set low [expr {[$core yMin] / double($dbu) + 2.0}]
    set high [expr {[$core yMax] / double($dbu) - 2.0}]
  }
  set step [expr {($high - $low) / ($count - 1)}]
  if {$step < 2 * $pitch} {
    error "pins: $count pins do not fit the $edge edge"
  }
  set index 0
  foreach pin $pins {
    # Walk north to south on the side edges, west to east on the north edge
    if {$edge eq "north"} {
      set along [expr {$low + $index * $step}]
    } else {
      set along [expr {$high - $index * $step}]
    }
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      west {
        place_pin -pin_name $pin -layer $layer -pin_size [list $length 0.024] \
          -location [list [expr {[$die xMin] / double($dbu) + $length / 2}] $along]
      }
      east {
        place_pin -pin_name $pin -layer $layer -pin_size [list $length 0.024] \
          -location [list [expr {[$die xMax] / double($dbu) - $length / 2}] $along]
      }
      north {
        place_pin -pin_name $pin -layer $layer -pin_size [list 0.024 $length] \
          -location [list $along [expr {[$die yMax] / double($dbu) - $length / 2}]]
      }
    }
    incr index
  }
  puts "pins: $count on the $edge edge, [format %.3f $step] um apart"
}
place_edge $block $west_pins west M4 0.048 0.012
place_edge $block $east_pins east M4 0.048 0.012
place_edge $block $north_pins north M5 0.048 0.012
