# Clock trunk nets

# The trunk runs from each clock port through the root buffer or the coarse clock gates on its net to
# the first buffer level below them, so it holds the nets up to two cells from the port.
proc clock_trunk_nets {block ports} {
  set trunk {}
  foreach port $ports {
    set level [list [[$block findBTerm $port] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
      set next {}
      foreach net $level {
        dict set trunk [$net getName] $net
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] ne "INPUT"} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {![string match ICG* $master] && ![string match BUF* $master] && ![string match INV* $master]} continue
          foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set level $next
    }
  }
  return [dict values $trunk]
}
