# Willet-CDE Vt-swap ECO on the rerouted database

source flow/settings.tcl
load_stage eco {slow fast} propagated
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# Time the rerouted design on its own extraction
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco.spef
}
puts [format "Rerouted setup %.1f ps, hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

# Note every cell's master
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Swap Vt on the last setup misses
# A swap to another Vt keeps the cell's footprint and pins, so the wires stay valid and
# no reroute follows. Any other move would need one.
# The global router must be live while cells are swapped, because it follows every
# changed instance and crashed in its callback when it was not. Its incremental run is
# never ended, because ending it cut the detailed wires of 82 nets around the swapped
# cells.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap

# Hold every cell to its footprint
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "the Vt-swap ECO added [$inst getName]"
  }
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  if {$old ne $new} {
    if {[regsub {_ASAP7_75t_(L|R|SL)$} $old {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $new {}]} {
      error "the Vt-swap ECO changed $name from $old to $new"
    }
    incr swapped
  }
}
puts "Vt swaps: $swapped"
puts [format "Swapped setup %.1f ps, hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

save_stage eco_vt
