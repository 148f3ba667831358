# Scan stitching by location

# Trace a clock pin back to its clock port
# The walk passes buffers, inverters and clock gates, which is all that lies on a clock path here.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Find the flops and ports that feed a data pin
# The walk crosses buffers and inverters freely and one other gate, which covers the reset gating or
# hold multiplexer in front of a first stage without reaching the reset tree behind every register.
proc data_sources {iterm} {
  set found {}
  set queue [list [list [$iterm getNet] 1]]
  set visited {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net gates
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend found [list flop [$inst getName]]
      continue
    }
    set free [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
    if {!$free && $gates == 0} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend queue [list [$input getNet] [expr {$free ? $gates : $gates - 1}]]
      }
    }
  }
  return $found
}

# Sort the scan flops by clock domain
set flops {}
set domain_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni {clk pclk}} {
    error "scan: [$inst getName] is clocked from '$port', neither clk nor pclk"
  }
  dict set domain_of [$inst getName] $port
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $x $y $inst]
}

# Mark the first stages of synchronizers
# A flop fed from another domain or from a reset port must not end a chain.
set first_stages {}
foreach {port members} $flops {
  foreach member $members {
    set inst [lindex $member 2]
    foreach source [data_sources [$inst findITerm D]] {
      lassign $source kind name
      if {($kind eq "flop" && [dict get $domain_of $name] ne $port) || ($kind eq "port" && $name in {rst_n presetn})} {
        dict set first_stages [$inst getName] 1
        break
      }
    }
  }
}
puts "scan: [dict size $first_stages] synchronizer first stages found"

# Order one chain
# The chain runs down the west half of its strip and back up the east half, so both of its ends
# lie at the north edge beside the scan pins.
proc order_chain {members} {
  set members [lsort -integer -index 0 $members]
  set half [expr {[llength $members] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 1 [lrange $members $half end]]
  return [lmap member [concat $down $up] {lindex $member 2}]
}

# Cut the core-clock flops into strips, west to east
set chains {}
set core_flops [lsort -integer -index 0 [dict get $flops clk]]
set core_chains 15
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [list $chain clk [order_chain [lrange $core_flops $first $last]]]
}
lappend chains [list 15 pclk [order_chain [dict get $flops pclk]]]

# Keep synchronizer first stages off the chain ends
proc move_off_end {order first_stages} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stages [[lindex $order $index] getName]]} break
  }
  if {$index < 0} {
    error "scan: a chain holds only synchronizer first stages"
  }
  if {$index == $last} { return $order }
  set chosen [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $chosen]]
}

# Connect each chain from scan_in to scan_out
# SDFH has only QN, so every stage inverts the shifted data.
set scan_out_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
set listing [open $::env(FLOW_BUILD)/place/scan_chains.txt w]
foreach entry $chains {
  lassign $entry chain domain order
  set order [move_off_end $order $first_stages]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # Drive the first flop from its scan input
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $net
    }
  }

  # Move the scan output from its tie cell to the last flop
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    if {[llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }

  # Gate the scan output with scan_en
  # A chain may end on a flop without a reset, so in functional mode the port is held low rather than
  # showing a flop that stays unknown after reset.
  set last [lindex $order end]
  set gate [odb::dbInst_create $block $scan_out_master "scan_out_gate_$chain"]
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm VDD] connect [$block findNet VDD]
  [$gate findITerm VSS] connect [$block findNet VSS]
  set net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $net
  $scan_out connect $net

  puts $listing "chain $chain $domain [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
  foreach inst $order {
    puts $listing "  [$inst getName]"
  }
  puts "scan: chain $chain on $domain, [llength $order] flops"
}
close $listing
