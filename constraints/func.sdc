# Hackberry-MSF functional mode

# Units are ps and fF, as in the ASAP7 libraries.

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Test controls
# Hold scan shift and the reset bypass off, so that only functional paths are timed in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {m*_axis_tdata* m*_axis_tkeep* m*_axis_tlast m*_axis_tuser* m*_axis_tvalid}]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Ingress, from the classifier
set ingress_in [get_ports {s*_axis_tdata* s*_axis_tkeep* s*_axis_tlast s*_axis_tuser* s*_axis_tvalid}]
set_input_delay {*}$core_outside -max 400 $ingress_in
set_input_delay {*}$core_outside -min 0 $ingress_in
set_output_delay {*}$core_outside -max 400 [get_ports s*_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s*_axis_tready]

# Egress, to the traffic manager
set egress_out [get_ports {m*_axis_tdata* m*_axis_tkeep* m*_axis_tlast m*_axis_tuser* m*_axis_tvalid}]
set_output_delay {*}$core_outside -max 500 $egress_out
set_output_delay {*}$core_outside -min 0 $egress_out
set_input_delay {*}$core_outside -max 500 [get_ports m*_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m*_axis_tready]

# APB slave
set apb_in [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_out [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_outside -max 4500 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 4500 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# Resets
# Both resets are asynchronous at the port and are synchronized inside, once for the core, once beside
# each stream port and once for the APB slave, so their hold is not timed. Each pin also closes its
# ports' handshakes at once, through gates to TREADY, TVALID and PREADY. The logic behind those ports
# sees the reset two edges after the pin falls, so the gates must act within two cycles of the pin's own
# clock, and the bound covers those outputs' budgets too.
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 20000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Core reset into PREADY
# rst_n closes PREADY at once, and then the core's reset synchronizer and the registers' busy flag keep
# it closed until the slave's own copy of the flag has arrived, because the reset may already have
# undone the access. A write whose completing pclk edge comes before the pin's gate has acted is lost,
# so each of these paths gets 500 ps inside the block beyond the 4.5 ns output budget, which is also
# what the shift mode leaves the port-to-port path.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports pready]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_ports pready]

# Scan ports
# Chain 15 shifts on pclk and the others on clk. Scan data moves only while scan_en is high, which the
# shift mode times with its own budget, so the functional mode gives these ports a delay and cuts the
# setup of the inputs. Their hold keeps the zero budget that the shift mode gives them, so the layout
# steps repair the first flop of each chain. Each scan output is held low by scan_en here, so it has
# no path to cut.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside 0 [get_ports $core_scan_out]
set_input_delay {*}$apb_outside 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside 0 [get_ports {scan_out[15]}]
set_false_path -setup -from [get_ports scan_in*]

# Crossings between clk and pclk
# The clocks are asynchronous. Every crossing enters a two-stage synchronizer or is data held stable
# under the synchronized request and acknowledge, so hold is not timed and the setup bound is one core
# cycle, well inside the two-stage settling time.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
