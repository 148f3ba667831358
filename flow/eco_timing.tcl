# Timing repair on routed wires

# Repair slew and capacitance
# Placement repaired them on estimated wires only. The margins cover the sign-off's own extraction,
# which put a reset synchronizer's test term 3% over its capacitance limit.
repair_design -slew_margin 10 -cap_margin 10

# Repair setup, then hold
# The margins cover the difference between this extraction and the sign-off's.
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5

# Repair hold from the reset pins as the shift mode times it
# The functional constraints leave the reset pins' hold untimed, but the shift mode gives them a zero
# budget against the mean clock arrival, and a reset synchronizer's first stage can sit close to the
# pin's buffer. Those paths get the same budget here, the ports' outputs aside, for one more hold repair.
unset_path_exceptions -hold -from [get_ports {rst_n presetn}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n presetn}] -to [all_outputs]
puts "eco: hold from the reset pins, as in shift, [format %.1f [worst_slack -min]] ps before repair"
repair_timing -hold -hold_margin 5
