# Willet-CDE top-level trial timing

set views $::env(TRIAL_VIEWS)
set mode $::env(TRIAL_MODE)
set corner $::env(TRIAL_CORNER)
set netlist $::env(TRIAL_NETLIST)
set expected $::env(TRIAL_ARCS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set failures 0

proc result {name passed text} {
  global failures
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name $text"
  if {!$passed} {
    incr failures
  }
}

# Read the kit's buffers and the block's models
# The late model serves setup and the early model hold.
suppress_msg 1212
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
set late $views/cde_${mode}_${corner}_late.lib
set early $views/cde_${mode}_${corner}_early.lib
foreach file [list $late $early] {
  if {![file exists $file]} {
    result trial_sta_$mode\_$corner 0 "no model $file"
    exit 1
  }
}
read_liberty -max $late
read_liberty -min $early
puts "trial_sta: $mode $corner, late model $late, early model $early"

# Link and fail on any message
read_verilog $netlist
sta::redirect_string_begin
set linked [link_design cde_top]
set messages [sta::redirect_string_end]
puts -nonewline $messages
set warnings [regexp -all -line {^(Warning|Error)} $messages]
set block [get_cells u_cde]
set block_pins [llength [get_pins -of_objects $block -filter "direction != internal"]]
set unconnected 0
foreach pin [get_pins -of_objects $block] {
  if {[llength [get_nets -quiet -of_objects $pin]] == 0 && [get_property $pin direction] ne "internal"} {
    incr unconnected
  }
}
set cell [get_property $block ref_name]
result trial_link_$mode\_$corner [expr {$linked && $warnings == 0 && $unconnected == 0 && $block_pins >= 204}] \
  "u_cde is $cell, $block_pins pins, $unconnected unconnected, $warnings link messages"

# Check the expected arcs
set file [open $expected]
set missing 0
set present 0
set absent 0
set lines 0
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  incr lines
  lassign $line kind pin clock
  set edges [get_timing_edges -from [get_pins u_cde/$clock] -to [get_pins u_cde/$pin]]
  set roles {}
  foreach edge $edges {
    lappend roles [$edge role]
  }
  switch $kind {
    check { set needed {setup hold} }
    output { set needed {{Reg Clk to Q}} }
    none { set needed {} }
    default {
      result trial_arcs_$mode\_$corner 0 "unknown kind in line: $line"
      exit 1
    }
  }
  if {$kind eq "none"} {
    if {[llength $roles]} {
      puts "  arc $clock -> $pin listed as none has [join $roles {, }]"
      incr missing
    } else {
      incr absent
    }
    continue
  }
  foreach role $needed {
    if {[lsearch -exact $roles $role] < 0} {
      puts "  missing $role arc $clock -> $pin"
      incr missing
    } else {
      incr present
    }
  }
}
close $file
result trial_arcs_$mode\_$corner [expr {$missing == 0 && $lines > 0}] \
  "$present expected arcs present, $missing missing or unexpected, $absent inputs without an arc as listed ([file tail $expected])"

# Constrain the top
# The top's own logic at the ports is left out, so the slack is what the block leaves
# to the top in each cycle.
if {$mode eq "func"} {
  create_clock -name clk -period 888.889 [get_ports clk]
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  create_clock -name clk -period 5000 [get_ports clk]
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}
create_clock -name pclk -period 5000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group pclk
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set core_inputs [get_ports {snap_i[*] snap_q[*] snap_valid snap_start res_ready}]
set core_outputs [get_ports {res_data[*] res_valid}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
if {$mode eq "shift"} {
  set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13}
  foreach chain $core_chains {
    lappend core_inputs [get_ports scan_in\[$chain\]]
    lappend core_outputs [get_ports scan_out\[$chain\]]
  }
  foreach chain {14 15} {
    lappend apb_inputs [get_ports scan_in\[$chain\]]
    lappend apb_outputs [get_ports scan_out\[$chain\]]
  }
}
set_input_delay -clock clk 0 $core_inputs
set_output_delay -clock clk 0 $core_outputs
set_input_delay -clock pclk 0 $apb_inputs
set_output_delay -clock pclk 0 $apb_outputs

# Report the worst paths
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "trial_sta: %s %s worst setup %.1f ps, worst hold %.1f ps" $mode $corner $setup $hold]
report_checks -path_delay min -format full_clock_expanded -fields {input_pin} -digits 1

exit [expr {$failures ? 1 : 0}]
