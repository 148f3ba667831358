# Power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place straps between the reserved tracks
# A via stack from M5 to M8 leaves a minimum-width piece on M6 and M7. Strap centres sit on the
# middle track of each gap between reserved M6 and M7 tracks, and the stack is held on that track.
set gap_pitch 0.256
set gap_middle 0.144
proc strap_offset {origin width} {
  upvar gap_pitch gap_pitch gap_middle gap_middle
  set first [expr {$gap_middle + ceil(($origin + $width / 2 + 1.0 - $gap_middle) / $gap_pitch) * $gap_pitch}]
  return [format %.3f [expr {$first - $width / 2 - $origin}]]
}

# Core grid
# M1 and M2 rails, M5 straps that also cross the banks' M4 supply pins, and an M8 and M9 mesh.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.392 -pitch 5.12 \
  -offset [strap_offset $core_x0 0.12]
# The M8 and M9 straps stand 10.24 um apart, because at 20.48 um the static drop from the chip's
# bumps reached 5 to 7%.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.472 -pitch 10.24 \
  -offset [strap_offset $core_y0 1.6]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.472 -pitch 10.24 \
  -offset [strap_offset $core_x0 1.6]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -ongrid {M6 M7} -min_width_layers {M6 M7}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# The banks and the flow table join the core's M5 straps through their M4 pins.
define_pdn_grid -name macros -macro -cells {fakeram.*} -halo [list $halo $halo] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Extend the M7 pieces of the via stacks
# The kit's via rule from M7 to M8 gives M7 no enclosure, while its rule deck wants 11 nm of M7 on two
# opposite sides of every V7 cut. Each stack's M7 piece is one cut wide, so it is lengthened by 11 nm
# at both ends along M7.
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set m7_extension [expr {round(0.011 * [$tech getDbUnitsPerMicron])}]
set extended 0
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    set pieces {}
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M7"} {
        continue
      }
      lassign [$sbox getViaXY] via_x via_y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $m7} {
          lappend pieces [list [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin] - $m7_extension}] \
            [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax] + $m7_extension}]]
        }
      }
    }
    foreach piece $pieces {
      odb::dbSBox_create $swire $m7 {*}$piece STRIPE
      incr extended
    }
  }
}
puts "power_grid: $extended M7 via pieces lengthened by 11 nm at each end"
