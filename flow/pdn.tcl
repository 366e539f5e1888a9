set checkpoint $env(RESULTS_DIR)/2_floorplan.odb
source flow/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, then a mesh up to M9. M8 and M9 carry power alone, and their straps are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [set strap_[string tolower $layer]] width pitch
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset [expr {$pitch / 4}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own via arrays between M6 and M7, and between M8 and M9, break the cut spacing of the kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# MACRO GRID
# The macros bring their supplies out as M4 bars across their width: M5 straps pick them up.
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
# Each macro draws about 9 mA, which the core grid's M7 straps, one of each net across a macro, would carry
# alone, so M7 is denser over the macros too. M6 is left as it is, because it is the only horizontal layer
# that signals have over a macro.
foreach layer {M5 M7} {
  lassign [set strap_macro_[string tolower $layer]] width pitch
  add_pdn_stripe -grid macros -layer $layer -width $width -pitch $pitch -offset [expr {$pitch / 4}]
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

# CHECKS
# An open supply, a floating strap or a macro whose pins miss the grid stops the stage.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $results/3_pdn.odb
