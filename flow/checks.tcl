# Placed design checks

source $::env(FLOW_SCRIPTS)/setup.tcl
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Constraints
# Every endpoint is timed and every input has a delay, except where only the asynchronous resets or
# the cut scan inputs reach. Those carry a bound or a cut of their own in each mode's constraints.
set loose_ports {rst_n presetn scan_in*}
proc loose_port {name} {
  upvar loose_ports loose_ports
  foreach pattern $loose_ports {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
set setup_file $build/place/check_setup_[file rootname [file tail $::env(CHECK_SDC)]].txt
check_setup -verbose > $setup_file
set handle [open $setup_file]
set section ""
foreach line [split [read $handle] \n] {
  if {[regexp {^Warning: (.*)$} $line -> section]} continue
  set item [string trim $line]
  if {$item eq "" || $section eq ""} continue
  if {[string match "*missing set_input_delay*" $section] && [loose_port $item]} continue
  if {[string match "*unconstrained endpoints*" $section]} {
    set starts [get_fanin -to [get_pins $item] -startpoints_only -flat]
    set others [lmap start $starts {expr {[loose_port [get_full_name $start]] ? [continue] : [get_full_name $start]}}]
    if {[llength $starts] && ![llength $others]} continue
  }
  lappend failures "$section: $item"
}
close $handle

# Macros
# Each macro is fixed, inside the core, on the manufacturing grid, upright and clear of the others.
set grid [expr {round([[$db getTech] getManufacturingGrid])}]
if {$grid < 1} { set grid 1 }
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is turned by 90 degrees ([$inst getOrient])"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name lies off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name reaches outside the core"
  }
  foreach other $macros {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend failures "macro $name overlaps $other_name"
    }
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "checks: [llength $macros] macros judged"

# Supplies
# Every supply pin sits on its net, and each net's grid holds together.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr loose
      if {$loose <= 10} { puts "checks: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" }
    }
  }
}
if {$loose} {
  lappend failures "$loose supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "the $net grid is broken: $message"
  }
}

# Threshold mix
# SLVT cells may make up at most 28% of the standard cells.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE CORE_SPACER}} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
puts [format "checks: SLVT share %.2f%% of %d cells" $share $cells]
if {$share > 28.0} {
  lappend failures [format "SLVT share %.2f%% is over 28%%" $share]
}

# Placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement is not legal: $message"
}

foreach failure $failures {
  puts "checks: FAIL, $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "checks: pass with [file tail $::env(CHECK_SDC)]"
