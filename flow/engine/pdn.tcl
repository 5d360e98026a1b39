# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 straps in the channels and strips, as in the walker
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch [setting STRAP_PITCH 5.4] -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch [setting STRAP_PITCH 5.4] -offset 0.513

# M7 over walkers and channels alike; M8 and M9 carry power only and take the bumps
add_pdn_stripe -grid top -layer M7 -width [setting M7_STRAP_WIDTH 0.544] -pitch [setting M7_STRAP_PITCH 10.8] -offset 2.7
add_pdn_stripe -grid top -layer M8 -width [setting TOP_STRAP_WIDTH 1.6] -pitch [setting TOP_STRAP_PITCH 8.0] -offset 2.0
add_pdn_stripe -grid top -layer M9 -width [setting TOP_STRAP_WIDTH 1.6] -pitch [setting TOP_STRAP_PITCH 8.0] -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# the default via arrays above M6 break the cut spacing of V6, V7 and V8, so the cuts are pitched by hand
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# walker supply pins are their M6 straps, joined from the M7 straps above
define_pdn_grid -name walkers -voltage_domains CORE -macro -cells [list [setting WALKER_MASTER]] \
    -halo [setting MACRO_HALO 2.0] -grid_over_boundary
add_pdn_connect -grid walkers -layers {M6 M7} -cut_pitch 0.078

pdngen
