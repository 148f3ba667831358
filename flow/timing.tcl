# Timing setup

# Read the constraints and wire values
# Port budgets follow the clock tree once it is built, so a stage behind the tree sets clock_tree_built first.
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# Give the power layers a resistance
# The platform gives M8 and M9 none, which stops the grid analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Free scan_en for the layout steps
# The functional constraints hold it at 0. Freed, the shift paths between chained flops get hold repair
# and scan_en gets a buffer tree, while sign-off still times each mode with its own case analysis.
unset_case_analysis [get_ports scan_en]

# Routing layers
# Signals and clocks stay on M2 to M7. M8 and M9 carry only power.
set_routing_layers -signal M2-M7 -clock M2-M7
