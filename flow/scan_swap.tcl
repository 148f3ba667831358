# Scan flop swap

# Replace each flop by its scan twin
# ASAP7's SDFH has the same D, CLK and QN pins as DFFHQN, plus SE and SI. The masters differ in pins,
# so each flop is rebuilt under its own name with its nets, SE goes to scan_en and SI waits for stitching.
set scan_en_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> size vt]} continue
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# Open the clock gates in shift
# A gate whose test enable is tied low would stop its registers during shift, so it takes scan_en too.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net ne "NULL" && [$net getName] eq [$scan_en_net getName]} continue
  if {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      error "scan: clock gate [$inst getName] has a test enable driven by logic"
    }
    $test_enable disconnect
  }
  $test_enable connect $scan_en_net
  incr opened
}
puts "scan: $opened clock gates given scan_en as test enable"

# Remove tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
  }
}
