# Timing repair on routed wires

# Repair setup, then hold
# The margins cover the difference between this extraction and the sign-off's.
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
