# Port timing of the routed block

set corner $::env(CHECK_CORNER)
set output $::env(CHECK_OUTPUT)
set corner_sdc $::env(CHECK_SDC)
source $::env(FLOW_SCRIPTS)/corner.tcl

# Port groups of each interface
# Each entry holds the interface, its clock, its inputs and its outputs.
set interfaces {
  ingress clk {s*_axis_tdata* s*_axis_tkeep* s*_axis_tlast s*_axis_tuser* s*_axis_tvalid} {s*_axis_tready}
  egress clk {m*_axis_tready} {m*_axis_tdata* m*_axis_tkeep* m*_axis_tlast m*_axis_tuser* m*_axis_tvalid}
  apb pclk {psel penable pwrite paddr* pwdata*} {prdata* pready pslverr}
}

# Time every port from the clock edge at its pin
# A zero delay against the clock with no reference pin puts the port's event at the edge on the clock
# port, which is where the model's arcs start.
foreach {interface clock inputs outputs} $interfaces {
  set_input_delay 0 -clock $clock [get_ports $inputs]
  set_output_delay 0 -clock $clock [get_ports $outputs]
}

proc in_ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

proc worst_path {args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    error "block: no path for $args"
  }
  return $worst
}

# Find the input setup and hold
# The least slack gives the largest requirement at the pin, counted as the model counts it: data
# arrival less the capture clock's latency, plus the register's own setup or hold, without the
# uncertainty. The model's checks carry the block's derates, so these are timed with them.
set rows {}
foreach {interface clock inputs outputs} $interfaces {
  set path_end [worst_path -from [get_ports $inputs] -path_delay max]
  set latency [expr {[$path_end target_clk_arrival] - [$path_end target_clk_time]}]
  set setup [expr {[$path_end data_arrival_time] - $latency + [$path_end margin]}]
  lappend rows [list $interface setup [get_full_name [$path_end startpoint]] [in_ps $setup]]

  set path_end [worst_path -from [get_ports $inputs] -path_delay min]
  set latency [expr {[$path_end target_clk_arrival] - [$path_end target_clk_time]}]
  set hold [expr {$latency + [$path_end margin] - [$path_end data_arrival_time]}]
  lappend rows [list $interface hold [get_full_name [$path_end startpoint]] [in_ps $hold]]
}

# Note the mean clock arrival, which the port budgets count from
foreach clock {clk pclk} {
  puts "block: $corner $clock mean arrival [format %.2f [mean_clock_arrival $clock]] ps"
}

# Take the derates off for the delays
# The model's clock-to-output and clock tree arcs are plain delays, which the top derates as it does
# its own cells.
unset_timing_derate

# Find the clock-to-output delays
foreach {interface clock inputs outputs} $interfaces {
  set path_end [worst_path -from [get_clocks $clock] -to [get_ports $outputs] -path_delay max]
  lappend rows [list $interface output_max [get_full_name [$path_end endpoint]] [in_ps [$path_end data_arrival_time]]]

  set path_end [worst_path -from [get_clocks $clock] -to [get_ports $outputs] -path_delay min]
  lappend rows [list $interface output_min [get_full_name [$path_end endpoint]] [in_ps [$path_end data_arrival_time]]]
}

# Read the clock latency
foreach clock {clk pclk} {
  with_output_to_variable text [list report_clock_latency -clock $clock -digits 2]
  if {![regexp {rise -> rise\s.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency} $text -> early late]} {
    error "block: cannot read the latency of $clock"
  }
  lappend rows [list $clock latency_min $clock $early]
  lappend rows [list $clock latency_max $clock $late]
}

# Write the figures
set file [open $output w]
foreach row $rows {
  puts $file [join $row " "]
  puts "block: $corner [join $row { }]"
}
close $file
puts "block: wrote $output"
