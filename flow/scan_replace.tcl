# Willet-CDE scan flop replacement

source flow/settings.tcl
read_views
read_db $out/pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every plain flop for its scan twin
# Each DFFHQNxN has an SDFHxN of the same drive with D, CLK and QN, so only SE and SI are new.
# The reset synchronizers have asynchronous resets, which no scan flop offers, and stay as they are.
# The first stages of the cde_sync synchronizers stay plain flops outside the chains, so that
# each drives nothing but its second stage.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp $first_stage [$inst getName]] || \
      ![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt]} {
    if {[string match DFF* $master]} {
      lappend kept "[$inst getName] ($master)"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "$master has no scan twin"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

puts "Scan flops: $swapped"
puts "Flops left without scan: [llength $kept]"
foreach name $kept {
  puts "  $name"
}

save_stage scan_replace
