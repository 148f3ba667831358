# Hand-off views

set corner $::env(VIEW_CORNER)
set views $::env(FLOW_BUILD)/views
file mkdir $views
set corner_sdc $views/msf_top_model.sdc
source $::env(FLOW_SCRIPTS)/corner.tcl

# Put the project's header in place of the writer's
# Leading comment lines are replaced, so that a rebuilt view compares equal to the committed one.
proc set_header {path line} {
  set file [open $path r]
  set lines [split [read $file] "\n"]
  close $file
  while {[regexp {^\s*(#|/\*)} [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set file [open $path w]
  puts -nonewline $file [join [linsert $lines 0 $line] "\n"]
  close $file
}

# Write the timing model
write_timing_model -library_name msf_top_$corner -cell_name msf_top $views/msf_top_$corner.lib
set_header $views/msf_top_$corner.lib "/* $::env(VIEW_HEADER) */"
puts "views: $views/msf_top_$corner.lib"

# Write the abstract and the netlist once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/msf_top.lef
  write_verilog $views/msf_top.v

  # Open the reserved tracks in the abstract
  # The abstract closes every layer that the block uses. On M6 and M7 the obstruction is cut into strips
  # that end one pitch less half a wire from each reserved track, where the block's own wires on the
  # neighbouring tracks end, so the chip's router sees each reserved track free at normal spacing.
  source $::env(FLOW_RULES)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set strips {}
  foreach entry $rules_reserved_tracks {
    lassign $entry layer direction first pitch width
    set step [expr {round($pitch * $rules_reserved_every * $dbu)}]
    set keep [expr {round($pitch * $dbu) - round($width * $dbu / 2)}]
    if {$direction eq "horizontal"} {
      set low [$die yMin]
      set high [$die yMax]
    } else {
      set low [$die xMin]
      set high [$die xMax]
    }
    set rects {}
    set open 0
    set start $low
    for {set center [expr {$low + round($first * $dbu)}]} {$center < $high} {incr center $step} {
      incr open
      if {$center - $keep > $start} {
        lappend rects [list $start [expr {$center - $keep}]]
      }
      set start [expr {$center + $keep}]
    }
    if {$start < $high} {
      lappend rects [list $start $high]
    }
    set lines [list "    LAYER $layer ;"]
    foreach rect $rects {
      lassign $rect from to
      if {$direction eq "horizontal"} {
        set box [list [$die xMin] $from [$die xMax] $to]
      } else {
        set box [list $from [$die yMin] $to [$die yMax]]
      }
      lappend lines "     RECT [join [lmap value $box {format %.3f [expr {double($value) / $dbu}]}] { }] ;"
    }
    dict set strips $layer $lines
    puts "views: $layer obstruction in [llength $rects] strips, $open reserved tracks open"
  }

  # Replace the M6 and M7 obstructions
  set file [open $views/msf_top.lef r]
  set lines [split [read $file] "\n"]
  close $file
  set edited {}
  set in_obstruction 0
  set skipping 0
  set replaced {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set skipping 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set skipping [dict exists $strips $layer]
      if {$skipping} {
        lappend edited {*}[dict get $strips $layer]
        lappend replaced $layer
        continue
      }
    }
    if {!$skipping} {
      lappend edited $line
    }
  }
  if {[lsort $replaced] ne [lsort [dict keys $strips]]} {
    error "views: the abstract has obstructions on [lsort $replaced], not on every reserved layer"
  }
  set file [open $views/msf_top.lef w]
  puts -nonewline $file [join $edited "\n"]
  close $file
  set_header $views/msf_top.lef "# $::env(VIEW_HEADER)"
  puts "views: $views/msf_top.lef, $views/msf_top.v"
}
