# Willet-CDE functional mode

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# Core clock
create_clock -name clk -period 888.889 [get_ports clk]
set_clock_uncertainty -setup 26.667 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Scan and reset bypass held off in operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays and checks carry 10%
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_32x46 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Snapshot port, west edge
set snapshot_inputs [get_ports {snap_i[*] snap_q[*] snap_valid snap_start}]
set_input_delay {*}$core_edge -max 400 $snapshot_inputs
set_input_delay {*}$core_edge -min 0 $snapshot_inputs

# Result port, east edge
set_input_delay {*}$core_edge -max 440 [get_ports res_ready]
set_input_delay {*}$core_edge -min 0 [get_ports res_ready]
set_output_delay {*}$core_edge -max 440 [get_ports {res_data[*] res_valid}]
set_output_delay {*}$core_edge -min 0 [get_ports {res_data[*] res_valid}]

# APB port and interrupt, north edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_edge -max 2000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 2000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Scan ports, south edge
# The scan ports carry the shift mode's budget against the clock of their chain, and
# scan_en is held 0 here, so no scan input reaches a flop's state and no scan output
# carries function. Their paths are cut in this mode and timed in shift.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set apb_scan_inputs [get_ports {scan_in[14] scan_in[15]}]
set apb_scan_outputs [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$core_edge -max 2000 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 2000 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$apb_edge -max 2000 $apb_scan_inputs
set_input_delay {*}$apb_edge -min 0 $apb_scan_inputs
set_output_delay {*}$apb_edge -max 2000 $apb_scan_outputs
set_output_delay {*}$apb_edge -min 0 $apb_scan_outputs
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# Resets
# rst_n and presetn are asserted asynchronously and released through the two-stage
# reset synchronizers, so they get a bound on the wire to the first stage and no hold check.
set reset_inputs [get_ports {rst_n presetn}]
set_max_delay 888.889 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Crossings between clk and pclk
# Every crossing lands on a cde_sync first stage or on held address and data that a
# synchronized request qualifies, so the wire is bounded to one core period and hold is not checked.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
