# Clock trunk nets

# Coarse clock gates are the one cell (u_icg) of the RTL's clock gate wrapper. The fine gates that
# synthesis infers below them carry other names.
proc coarse_clock_gate {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] && [string match *.u_icg [$inst getName]]}]
}

proc clock_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master]}]
}

proc driven_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# The trunk of a clock holds every tree net on the way from its port to a coarse clock gate, each gate's
# output, and the nets driven by the buffers on that output. A clock without coarse gates has the root
# net, where its tree first branches, in their place, so its trunk ends one buffer level below the root.
# The proc returns the trunk's nets and the number of coarse gates found.
proc clock_trunk_nets {block port} {
  set root [[$block findBTerm $port] getNet]

  # Walk the tree through buffers and inverters, noting each net's parent
  set parent [dict create $root NULL]
  set gates {}
  set queue [list $root]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[coarse_clock_gate $inst]} {
        lappend gates [list $inst $net]
        continue
      }
      if {![clock_repeater $inst]} continue
      foreach output [driven_nets $inst] {
        if {[dict exists $parent $output]} continue
        dict set parent $output $net
        lappend queue $output
      }
    }
  }

  # Find the nets that the trunk ends on
  set trunk {}
  set ends {}
  foreach entry $gates {
    lassign $entry gate input
    for {set net $input} {$net ne "NULL"} {set net [dict get $parent $net]} {
      dict set trunk $net 1
    }
    lappend ends {*}[driven_nets $gate]
  }
  if {[llength $gates] == 0} {
    set net $root
    while {1} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] != 1 || ![clock_repeater [lindex $loads 0]]} break
      dict set trunk $net 1
      set net [lindex [driven_nets [lindex $loads 0]] 0]
    }
    lappend ends $net
  }

  # Add the ends and the first buffer level below them
  foreach net $ends {
    dict set trunk $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || ![clock_repeater [$iterm getInst]]} continue
      foreach output [driven_nets [$iterm getInst]] {
        dict set trunk $output 1
      }
    }
  }
  return [list [dict keys $trunk] [llength $gates]]
}

# Hold the trunks of both clocks to the trunk layers
# The hook, where the router has one, holds just the trunk nets, and reads them from the global trunk.
# Without it every clock net is held there, which keeps the rule at the cost of routing resource.
proc hold_clock_trunk {block stage} {
  set ::trunk {}
  foreach port {clk pclk} {
    lassign [clock_trunk_nets $block $port] nets gates
    puts "$stage: $port trunk of [llength $nets] nets through $gates coarse clock gates for [join $::rules_trunk_layers -]"
    lappend ::trunk {*}$nets
  }
  if {[info exists ::env(FLOW_ROUTE_HOOK)] && [file exists $::env(FLOW_ROUTE_HOOK)]} {
    uplevel #0 [list source $::env(FLOW_ROUTE_HOOK)]
  } else {
    set_routing_layers -signal M2-M7 -clock [join $::rules_trunk_layers -]
  }
}
