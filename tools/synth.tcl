# Synthesis of msf_top

set out $::env(SYNTH_OUT)
set rtl_files [split [string trim $::env(SYNTH_RTL)]]
set threads $::env(SYNTH_THREADS)

# Read cells and macros
# The first library sets the units, so the cells come before the macros, whose views are in ns.
foreach file [split [string trim $::env(SYNTH_LIBS)]] {
  read_liberty $file
}
read_lef -tech $::env(TECH_LEF)
foreach file [split [string trim $::env(SYNTH_LEFS)]] {
  read_lef $file
}

# Bar cells the flow cannot use
# DFFHQx4 has no scan twin, the scan flops go in after the floorplan, and the fractional sizes crowd pins.
set_dont_use {*DFFHQx4* *DFFLQ* *SDF* *x1p*_ASAP7* *xp*_ASAP7* *DHL* *DLL*}

# Keep every register of the source
# Sign-off pairs registers by name with the RTL, and the scan chains must reach every one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate register enables
# A gated row needs no hold multiplexer, which halves the cells of the tables and counters.
set_clock_gating -cells ICGx1_ASAP7_75t_L

set_thread_count $threads
flow_source $::env(PLATFORM_DIR)/setRC.tcl

read_rtl -top msf_top {*}$rtl_files
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort medium -stages $out/stages

# Reports
report_results
report_estimate -path_count 2
report_cell_usage -flat
write_netlist $out/msf_top.v
