# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, sparse straps on M5 to M7 that carry the
# rails' current up by stacked vias, and the mesh on M8 and M9, which also
# holds the block pins. Pitches are sized for 3% drop per rail.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.2 -pitch 21.6 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.2 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the cut spacing rules above M6, so the cut
# pitch is given for M6 to M7 and for M8 to M9.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid: M5 straps across each macro's M4 supply pins, joined to the
# core grid's M6 straps above. It reaches 1 um past the macro, inside the
# 2 um keep-out, because a wider grid stops the core's M5 straps short of
# the first rail beside the macro, and that rail loses its vias up.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram_256x128} \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
