# Placement

source $::env(FLOW_SCRIPTS)/setup.tcl
read_db $build/floorplan/msf_top.odb
source $::env(FLOW_SCRIPTS)/timing.tcl
source $::env(FLOW_RULES)
set block [ord::get_db_block]

# First global placement
global_placement -timing_driven -density 0.65

# Stitch the scan chains by location
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# Second global placement with the chains
global_placement -incremental -timing_driven -density 0.65

# Buffer the ports
# Every port gets its own buffer, so no port pin meets logic, such as the reset gates on the handshakes.
buffer_ports -inputs -outputs

# Keep the ports' own nets
# Timing repair can otherwise move a load onto a port's net ahead of its buffer, as it did with the
# APB slave's PREADY gate on presetn. Clock ports are left to the tree.
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set_dont_touch [get_nets [get_full_name $port]]
}

# Repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup on the placed wires
# The tree is not built yet, so this works on ideal clocks and leaves hold to the tree stage.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
improve_placement
check_placement -verbose

# Report
estimate_parasitics -placement
set stage place
source $::env(FLOW_SCRIPTS)/report.tcl

write_db $build/place/msf_top.odb
write_def $build/place/msf_top.def
write_verilog $build/place/msf_top.v
