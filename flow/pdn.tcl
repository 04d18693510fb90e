# Willet-CDE power grid

source flow/settings.tcl
read_views
read_db $out/floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and the M8 and M9 mesh
# Each layer from M5 up crosses the one below, so every via joins two straps. The cut
# pitches keep the V6, V7 and V8 arrays at the rule deck's spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $m9_pitch -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Delay-tap table grid
# The table draws 3.2 mA in 68 um2, so it gets its own dense M5, M6 and M7 straps, and the
# mesh offsets put an M8 and an M9 pair of each net over it.
define_pdn_grid -name dtap -voltage_domains CORE -macro -instances u_dtap_table.u_macro \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid dtap -layer M5 -width 0.12 -spacing 0.072 -pitch $dtap_m5_pitch -offset 0.5
add_pdn_stripe -grid dtap -layer M6 -width 0.288 -spacing 0.096 -pitch $dtap_strap_pitch -offset 0.5
add_pdn_stripe -grid dtap -layer M7 -width 0.544 -spacing 0.096 -pitch $dtap_strap_pitch -offset 0.5
add_pdn_connect -grid dtap -layers {M4 M5}
add_pdn_connect -grid dtap -layers {M5 M6}
add_pdn_connect -grid dtap -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid dtap -layers {M7 M8} -cut_pitch 0.078

# Bank and score table grids
# The macros' supply pins are M4 bars across their whole width, reached by M5 straps
# under the core grid's M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_128x64} \
  -orient {R0 MX MY R180} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_m5_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Fail on any supply that the grid leaves unconnected
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/pdn_$net.rpt
}

save_stage pdn
