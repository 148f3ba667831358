# Stage report

# Time the functional mode alone
# The layout steps leave scan_en free, so the report holds it at 0 again as the functional mode does.
set_case_analysis 0 [get_ports scan_en]
file mkdir $build/$stage
set report_file $build/$stage/timing.rpt

# Count cells by kind
set cells 0
set flops 0
set slvt 0
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE CORE_SPACER}} continue
  incr cells
  if {[string match SDFH* $name] || [string match DFF* $name]} { incr flops }
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  if {[string match BUF* $name]} { incr buffers }
}

set summary [open $report_file w]
puts $summary "stage $stage"
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary "buffers $buffers"
puts $summary [format "slvt_share_pct %.2f" [expr {100.0 * $slvt / max($cells, 1)}]]
puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
close $summary

# Append the tool reports
report_design_area >> $report_file
report_checks -path_delay max -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 3 -format end >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

# Report the coarse clock gates' enables
# Their gates sit near the clock root, so each enable has less of the period than an ordinary register.
set coarse_enables {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *.u_icg [$inst getName]]} {
    lappend coarse_enables [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/ENA"]]
  }
}
set enables [open $report_file a]
puts $enables "coarse_gate_enables [llength $coarse_enables]"
close $enables
if {[llength $coarse_enables] > 0} {
  report_checks -path_delay max -to $coarse_enables -group_path_count 20 -format end >> $report_file
}

set handle [open $report_file]
puts [join [lrange [split [read $handle] \n] 0 8] \n]
close $handle

# Free scan_en again for the steps that follow
unset_case_analysis [get_ports scan_en]
