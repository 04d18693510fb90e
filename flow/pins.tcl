# Willet-CDE pin placement

source flow/settings.tcl
read_views
read_db $out/tapcell.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Find the gaps that the macros leave on the west and north edges
proc macro_box {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
  }
  error "no macro in $wrapper"
}
set strip_bottom [lindex [macro_box u_bank_b0] 3]
set strip_top [lindex [macro_box u_bank_a0] 1]
set north_west [lindex [macro_box u_bank_a1] 2]
set north_east [lindex [macro_box u_score_table] 0]
set middle_x [expr {$die_width / 2}]
set middle_y [expr {$die_height / 2}]

# Snapshot port on the west edge, between the banks
set_io_pin_constraint -pin_names {snap_i[*] snap_q[*] snap_valid snap_start} \
  -region [format "left:%.3f-%.3f" [expr {$strip_bottom + 1}] [expr {$strip_top - 1}]]

# Result port in the middle of the east edge
set_io_pin_constraint -pin_names {res_data[*] res_valid res_ready} \
  -region [format "right:%.3f-%.3f" [expr {$middle_y - 8}] [expr {$middle_y + 8}]]

# APB port, APB clock and interrupt on the north edge, between bank A and the score table
set_io_pin_constraint -pin_names {pclk presetn apb_* irq} \
  -region [format "top:%.3f-%.3f" [expr {$north_west + 4}] [expr {$north_east - 4}]]

# Core clock and reset in the middle of the south edge, test pins to their east
set_io_pin_constraint -pin_names {clk rst_n} \
  -region [format "bottom:%.3f-%.3f" [expr {$middle_x - 3}] [expr {$middle_x + 3}]]
set_io_pin_constraint -pin_names {test_mode scan_en scan_in[*] scan_out[*]} \
  -region [format "bottom:%.3f-%.3f" [expr {$middle_x + 6}] [expr {$die_width - 20}]]

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2 -min_distance_in_tracks

save_stage pins
