# Layout setup

set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

# Read technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}

# Read both corners
# Setup is repaired at SS and hold at FF, as sign-off times them. The SRAMs have one typical view,
# which stands in at both.
define_corners slow fast
foreach lib $::env(FLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}

# Bar cells from repair
# The fractional sizes crowd pins, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4* *DFFLQ*}
