# Routing

source $::env(FLOW_SCRIPTS)/setup.tcl
read_db $build/cts/msf_top.odb
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/timing.tcl
source $::env(FLOW_RULES)
source $::env(FLOW_SCRIPTS)/clock_trunk.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Keep the clock trunk on its layers
hold_clock_trunk $block route

# Leave the reserved tracks to the blockages
# The global router counts the blockages on the reserved tracks as lost capacity, a quarter of M6 and
# M7. A layer adjustment on top of that would take the same tracks a second time.

# Route
global_route -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Save the globally routed design and its report
# Ideas are judged here, so detailed routing starts only from a database with no overflow.
file mkdir $build/route
set stage groute
source $::env(FLOW_SCRIPTS)/report.tcl
write_db $build/route/msf_top.groute.odb

source $::env(FLOW_SCRIPTS)/fill.tcl
check_placement

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $build/route/drc.rpt -droute_end_iter 64
check_placement

# Report
set stage route
estimate_parasitics -global_routing
source $::env(FLOW_SCRIPTS)/report.tcl

write_db $build/route/msf_top.odb
write_def $build/route/msf_top.def
write_verilog $build/route/msf_top.v
