# Manufacturability rules report

source $::env(FLOW_SCRIPTS)/setup.tcl
read_db $::env(RULES_DB)
source $::env(FLOW_RULES)

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(RULES_REPORT) w]
proc say {text} {
  upvar report report
  puts $text
  puts $report $text
}

# Padding
# Neighbours in a row must leave the padding that either cell asks for. Fillers, which are placed
# into the free sites after routing and carry only the rails, are not neighbours.
set padded {}
foreach name $rules_padded_masters {
  dict set padded $name 1
}
set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
set rows {}
set padded_cells 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} continue
  set is_padded [dict exists $padded [$master getName]]
  incr padded_cells $is_padded
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $is_padded [$inst getName]]
}
set padding_checked 0
set padding_violations 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set i 1} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells [expr {$i - 1}]] left_x0 left_x1 left_padded left_name
    lassign [lindex $cells $i] right_x0 right_x1 right_padded right_name
    if {!$left_padded && !$right_padded} continue
    incr padding_checked
    set need [expr {($left_padded || $right_padded) * $rules_padding_sites * $site_width}]
    if {$right_x0 - $left_x1 < $need} {
      incr padding_violations
      if {$padding_violations <= 10} {
        say "padding: $left_name and $right_name are [expr {($right_x0 - $left_x1) / double($site_width)}] sites apart"
      }
    }
  }
}
say "padding: $padded_cells placed cells of [llength $rules_padded_masters] padded masters"
say "rule padding: $padding_violations violations in $padding_checked padded neighbour pairs"

# Reserved tracks
# A shape on M6 or M7 that overlaps the band of a reserved track breaks the rule, whatever its net.
proc reserved_hits {low high first step half} {
  set index [expr {int(ceil(double($low - $half - $first) / $step))}]
  set center [expr {$first + $index * $step}]
  return [expr {$center - $half < $high}]
}
set bands {}
foreach entry $rules_reserved_tracks {
  lassign $entry layer_name direction first pitch width
  dict set bands $layer_name [list $direction [expr {round($first * $dbu)}] \
    [expr {round($pitch * $rules_reserved_every * $dbu)}] [expr {round($width * $dbu / 2)}]]
}
proc check_box {layer_name x0 y0 x1 y1} {
  upvar bands bands
  if {![dict exists $bands $layer_name]} { return 0 }
  lassign [dict get $bands $layer_name] direction first step half
  if {$direction eq "horizontal"} {
    return [reserved_hits $y0 $y1 $first $step $half]
  }
  return [reserved_hits $x0 $x1 $first $step $half]
}
# Walk the metal of a routed wire, via enclosures included
proc wire_boxes {wire} {
  set boxes {}
  set walker [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {![$shape isVia]} {
      lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    lassign [$shape getViaXY] x y
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] 1]
    }
  }
  return $boxes
}
set track_signal 0
set track_supply 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set shapes [$sbox getViaBoxes]
      } else {
        set shapes [list $sbox]
      }
      foreach shape $shapes {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL"} continue
        if {[check_box [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          if {$supply} { incr track_supply } else { incr track_signal }
          if {$track_supply + $track_signal <= 10} {
            say "reserved_tracks: [$net getName] on [$layer getName] at [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {expr {$value / double($dbu)}}]"
          }
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach box [wire_boxes $wire] {
    lassign $box layer_name x0 y0 x1 y1
    if {[check_box $layer_name $x0 $y0 $x1 $y1]} {
      incr track_signal
      if {$track_supply + $track_signal <= 10} {
        say "reserved_tracks: [$net getName] on $layer_name at [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($dbu)}}]"
      }
    }
  }
}
say "rule reserved_tracks: [expr {$track_signal + $track_supply}] violations ($track_signal signal, $track_supply supply shapes) on [dict keys $bands]"

# Clock trunk
# Each clock's trunk is found by walking its tree from the port. Wire on another layer than the trunk
# layers counts, apart from short pieces that go into pins.
source $::env(FLOW_SCRIPTS)/clock_trunk.tcl
set access_length [expr {round(0.5 * $dbu)}]
set trunk_nets 0
set trunk_routed 0
set trunk_gates 0
set trunk_violations 0
foreach port {clk pclk} {
  lassign [clock_trunk_nets $block $port] nets gates
  set routed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    foreach box [wire_boxes $wire] {
      lassign $box layer_name x0 y0 x1 y1 via
      if {$via || $layer_name in $rules_trunk_layers} continue
      if {max($x1 - $x0, $y1 - $y0) > $access_length} {
        incr trunk_violations
        if {$trunk_violations <= 10} {
          say "clock_trunk: [$net getName] has [expr {max($x1 - $x0, $y1 - $y0) / double($dbu)}] um on $layer_name"
        }
      }
    }
  }
  say "clock_trunk: $port judged on $routed routed nets of [llength $nets], through $gates coarse clock gates"
  incr trunk_nets [llength $nets]
  incr trunk_routed $routed
  incr trunk_gates $gates
}

# Fail when no coarse gate is found, since the walk would then stop at the root
if {$trunk_gates == 0} {
  incr trunk_violations
  say "clock_trunk: no coarse clock gate found below any clock port"
}
if {$trunk_routed == 0} {
  say "rule clock_trunk: not judged, none of the $trunk_nets trunk nets is routed yet"
} else {
  say "rule clock_trunk: $trunk_violations violations on $trunk_routed routed trunk nets of $trunk_nets"
}
close $report

if {$padding_violations || $track_signal || $track_supply || $trunk_violations} {
  puts "rules: FAIL"
  exit 1
}
puts "rules: pass"
