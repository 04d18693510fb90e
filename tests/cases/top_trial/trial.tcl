# Willet-CDE top-level trial

set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform/lef
set views $::env(TRIAL_VIEWS)
set out $::env(TRIAL_OUT)
set netlist $::env(TRIAL_NETLIST)
set_thread_count $::env(THREADS)

# Die and block origin
# The origin is a multiple of 8.64 um, which every layer's track pitch, the site width and
# the row height divide, so the block's pins and straps fall on the top's own tracks.
set die {0 0 250.0 196.0}
set core {1.08 1.08 248.92 194.92}
set block_origin {43.2 43.2}
set grid_unit 8.64
set halo 5.4
set driver_gap 8.0
set signal_bottom M2
set signal_top M7

# Copy the kit's technology with V9 cuts at the deck's 40 nm and 20 nm of M9 and Pad
# The kit's Pad_M9 rule draws 32 nm cuts with 11 nm of Pad, which the deck flags
# (V9.W.1, V9.PAD.EN.2).
set file [open $lef_dir/asap7_tech_1x_201209.lef]
set text [read $file]
close $file
set old "VIARULE Pad_M9 GENERATE DEFAULT\n  LAYER M9 ;\n ENCLOSURE 0.0 0.0 ;\n  LAYER Pad ;\n ENCLOSURE 0.011 0.0 ;\n  LAYER V9 ;\n RECT -0.016 -0.016 0.016 0.016 ;"
set new "VIARULE Pad_M9 GENERATE DEFAULT\n  LAYER M9 ;\n ENCLOSURE 0.02 0.02 ;\n  LAYER Pad ;\n ENCLOSURE 0.02 0.02 ;\n  LAYER V9 ;\n RECT -0.02 -0.02 0.02 0.02 ;"
if {[string first $old $text] < 0} {
  puts "FAIL trial_tech no Pad_M9 rule as expected in the kit's technology LEF"
  exit 1
}
set tech_lef $out/asap7_tech_trial.lef
set file [open $tech_lef w]
puts -nonewline $file [string map [list $old $new] $text]
close $file

# Read the kit and the block's abstract
read_lef $tech_lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/cde.lef
read_verilog $netlist
link_design cde_top
set block [ord::get_db_block]
set tech_db [ord::get_db_tech]
set dbu [$tech_db getDbUnitsPerMicron]

suppress_message PPL 70
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the block fixed at its origin
set cde [$block findInst u_cde]
set bx [expr {round([lindex $block_origin 0] * $dbu)}]
set by [expr {round([lindex $block_origin 1] * $dbu)}]
$cde setOrient R0
$cde setLocation $bx $by
$cde setPlacementStatus FIRM
set unit [expr {round($grid_unit * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]
set core_x [expr {round([lindex $core 0] * $dbu)}]
set core_y [expr {round([lindex $core 1] * $dbu)}]
if {$bx % $unit || $by % $unit || ($bx - $core_x) % $site_width || ($by - $core_y) % $row_height} {
  puts "FAIL trial_place block origin ([expr {$bx / double($dbu)}], [expr {$by / double($dbu)}]) is off the track or placement grid"
  exit 1
}
set block_box [$cde getBBox]
set block_x0 [$block_box xMin]
set block_y0 [$block_box yMin]
set block_x1 [$block_box xMax]
set block_y1 [$block_box yMax]
puts "trial: block cde at ([expr {$block_x0 / double($dbu)}], [expr {$block_y0 / double($dbu)}]), [expr {($block_x1 - $block_x0) / double($dbu)}] x [expr {($block_y1 - $block_y0) / double($dbu)}] um, FIXED, R0"

# Cut the rows around the block and place taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Find the side of each block pin from its shape
proc pin_shape {iterm} {
  set mterm [$iterm getMTerm]
  set box [$iterm getBBox]
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      return [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  error "pin [$mterm getName] has no shape"
}

proc pin_side {shape} {
  global block_x0 block_y0 block_x1 block_y1
  lassign $shape layer x0 y0 x1 y1
  if {$x0 == $block_x0} { return west }
  if {$x1 == $block_x1} { return east }
  if {$y1 == $block_y1} { return north }
  if {$y0 == $block_y0} { return south }
  error "pin shape $shape is not on the block's edge"
}

# Place each buffer outside its block pin, then legalize
set gap [expr {round(($halo + $driver_gap) * $dbu)}]
set side_count [dict create west 0 east 0 north 0 south 0]
set block_pins 0
foreach iterm [$cde getITerms] {
  set net [$iterm getNet]
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {$net eq "NULL"} {
    puts "FAIL trial_netlist block pin [$mterm getName] is not connected"
    exit 1
  }
  incr block_pins
  set shape [pin_shape $iterm]
  set side [pin_side $shape]
  dict incr side_count $side
  lassign $shape layer x0 y0 x1 y1
  set cx [expr {($x0 + $x1) / 2}]
  set cy [expr {($y0 + $y1) / 2}]
  switch $side {
    west { set location [list [expr {$block_x0 - $gap}] $cy] }
    east { set location [list [expr {$block_x1 + $gap}] $cy] }
    north { set location [list $cx [expr {$block_y1 + $gap}]] }
    south { set location [list $cx [expr {$block_y0 - $gap}]] }
  }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {$inst ne $cde} {
      $inst setLocation [lindex $location 0] [lindex $location 1]
      $inst setPlacementStatus PLACED
      dict set buffer_side [$inst getName] $side
      dict set pin_location [$inst getName] [list $side $layer $cx $cy]
    }
  }
}
puts "trial: $block_pins block signal pins, west [dict get $side_count west], east [dict get $side_count east], north [dict get $side_count north], south [dict get $side_count south]"
if {$block_pins != 204} {
  puts "FAIL trial_netlist $block_pins block signal pins connected, 204 expected"
  exit 1
}
# Put each top pin on the die edge opposite its block pin
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set buffer_name [expr {[$bterm getIoType] eq "INPUT" ? "u_drive_" : "u_load_"}][string map {[ _ ] ""} $name]
  if {![dict exists $pin_location $buffer_name]} {
    puts "FAIL trial_pins top pin $name has no buffer $buffer_name"
    exit 1
  }
  lassign [dict get $pin_location $buffer_name] side layer cx cy
  set x [expr {$cx / double($dbu)}]
  set y [expr {$cy / double($dbu)}]
  switch $side {
    west { place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.2 0.024} -force_to_die_boundary }
    east { place_pin -pin_name $name -layer M4 -location [list [lindex $die 2] $y] -pin_size {0.2 0.024} -force_to_die_boundary }
    north { place_pin -pin_name $name -layer M5 -location [list $x [lindex $die 3]] -pin_size {0.024 0.2} -force_to_die_boundary }
    south { place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.2} -force_to_die_boundary }
  }
}

# Legalize the buffers
detailed_placement
check_placement -verbose

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the top's grid
# Pad stripes cross the block at the integration guide's heights, so they are offset from
# the block origin, and the top's own M9 straps keep the block's 21.6 um phase.
set pad_pitch 10.8
set pad_width 2.0
set vss_pad_offset [expr {[lindex $block_origin 1] + 2.7 - [lindex $core 1]}]
while {$vss_pad_offset > $pad_pitch} {
  set vss_pad_offset [expr {$vss_pad_offset - $pad_pitch}]
}
set m9_pitch 21.6
set m9_offset [expr {[lindex $block_origin 0] + 2.68 + 0.8 - [lindex $core 0]}]
while {$m9_offset > $m9_pitch} {
  set m9_offset [expr {$m9_offset - $m9_pitch}]
}
define_pdn_grid -name top -voltage_domains CORE -pins Pad
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch $m9_pitch -offset $m9_offset -starts_with GROUND
add_pdn_stripe -grid top -layer Pad -width $pad_width -spacing [expr {$pad_pitch / 2 - $pad_width}] \
  -pitch $pad_pitch -offset $vss_pad_offset -starts_with GROUND
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M9} -cut_pitch 0.114
add_pdn_connect -grid top -layers {M9 Pad} -cut_pitch 0.114

# Join the block's straps to the Pad stripes
define_pdn_grid -name block -voltage_domains CORE -macro -instances u_cde
add_pdn_connect -grid block -layers {M9 Pad} -cut_pitch 0.114
pdngen
set grid_failures 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out/trial_grid_$net.rpt} message]} {
    puts "FAIL trial_grid $net: $message"
    incr grid_failures
  }
}
if {$grid_failures == 0} {
  puts "PASS trial_grid VDD and VSS reach every instance's supply pins"
}

# Route the signals
# A router that stops still leaves its database for the checks that follow.
set_routing_layers -signal $signal_bottom-$signal_top
if {[catch {global_route -guide_file $out/trial.guide -verbose} message]} {
  puts "FAIL trial_route global route stopped: $message"
} elseif {[catch {detailed_route -output_drc $out/trial_drc.rpt -verbose 1} message]} {
  puts "FAIL trial_route detailed route stopped: $message"
}
write_db $out/trial.odb
write_def $out/trial.def
puts "trial: wrote $out/trial.odb and $out/trial.def"
