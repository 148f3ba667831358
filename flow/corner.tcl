# Routed design at one corner

set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

# Read technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}

# Read one corner only
# With both corners loaded, a fast timing model takes the slow clock-to-output delays and hides hold
# misses at the chip level, so each corner is timed in a session of its own.
if {$corner eq "fast"} {
  set libs $::env(FLOW_FAST_LIBS)
} else {
  set libs $::env(FLOW_LIBS)
}
foreach lib $libs {
  read_liberty $lib
}
read_db $build/eco/msf_top.odb

# Read the model's constraints and the routed wires
# The model's SDC has no driving cells, because the chip's own drivers stand in front of these pins.
set ::clock_tree_built 1
read_sdc $corner_sdc
set_propagated_clock [all_clocks]
read_spef $build/eco/eco.spef
