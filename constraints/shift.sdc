# Hackberry-MSF scan shift mode

# Units are ps and fF, as in the ASAP7 libraries.

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Test controls
# Shift with every clock gate open through its test enable and the reset synchronizers bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Ports on the APB clock, with the last scan chain
set apb_in [get_ports {psel penable pwrite paddr* pwdata* presetn scan_in[15]}]
set apb_out [get_ports {prdata* pready pslverr scan_out[15]}]
set_input_delay {*}$apb_outside -max 4500 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 4500 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# Ports on the core clock, with chains 0 to 14
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_in [get_ports [concat {s*_axis_tdata* s*_axis_tkeep* s*_axis_tlast s*_axis_tuser* s*_axis_tvalid m*_axis_tready rst_n} $core_scan_in]]
set core_out [get_ports [concat {s*_axis_tready m*_axis_tdata* m*_axis_tkeep* m*_axis_tlast m*_axis_tuser* m*_axis_tvalid} $core_scan_out]]
set_input_delay {*}$core_outside -max 4500 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max 4500 $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# Crossings between clk and pclk
# The clocks stay asynchronous in shift. No chain crosses a domain, so the only crossings are the
# functional synchronizers and held data, bounded to one core cycle as in the functional mode.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# APB reset into the core
# The open-packet record, a core register, also clears on presetn. In shift its functional input is
# deselected by scan_en, so the path takes the shift period from the port, as every port does, and not
# the one core cycle of the crossings above.
set_max_delay 10000 -from [get_ports presetn] -to [get_clocks clk]

# Core reset into PREADY
# rst_n, a port on clk here, and the core's reset synchronizer and busy flag on clk also gate PREADY on
# pclk. These paths take the shift period less both port budgets, and not the one core cycle of the
# crossings above.
set_max_delay 10000 -from [get_ports rst_n] -to [get_ports pready]
set_max_delay 10000 -from [get_clocks clk] -to [get_ports pready]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
