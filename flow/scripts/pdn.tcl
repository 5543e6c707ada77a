read_db $::env(STAGE_DIR)/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# A horizontal M8 strap covers rails of both nets, so the rails cannot reach
# M9 straight up. A thin M5 strap under each M9 strap collects the rails and
# meets M8 of its own net instead.
set strap_pitch 8.0
set strap_width 2.0
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing [expr {$strap_pitch / 2 - 0.12}] \
  -pitch $strap_pitch -offset [expr {1.0 + $strap_width / 2 - 0.06}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# cut pitches keep V6 and V8 arrays apart as the DRC deck asks
# The M6 and M7 pads of an M5 to M8 stack take the height of the via array,
# and M6 allows at most 640 nm across its direction, so the arrays keep four
# rows of cuts (396 nm pads) where the 2 um straps would give 1.99 um.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grid
# The macros have their supply rails on M4. M5 straps cross them and rise
# to the M8 straps of the core grid.
define_pdn_grid -name macros -macro \
  -cells {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x32} \
  -voltage_domains CORE -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_DIR)/2_pdn.odb
