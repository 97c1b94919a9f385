# carambola_ipa scan shift mode (ps, fF)

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test inputs
# Shift holds scan_en high, which selects SI at every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# Core ports
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast cand_ready}]
set core_outputs [get_ports {s_axis_tready cand_data[*] cand_valid}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Fabric ports
set fabric_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set fabric_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$fabric_outside -max 4000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 4000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# Scan chains
# Chains 0 to 46 hold core flops and chain 47 the fabric flops, so each chain's ports are timed on its own clock.
set core_scan_inputs [list scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 47} {incr chain} {
  lappend core_scan_inputs scan_in\[$chain\]
  lappend core_scan_outputs scan_out\[$chain\]
}
set_input_delay {*}$core_outside -max 4000 [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max 4000 [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$fabric_outside -max 4000 [get_ports {scan_in[47]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[47]}]
set_output_delay {*}$fabric_outside -max 4000 [get_ports {scan_out[47]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[47]}]

# Asynchronous core reset
# rst_n has no clock outside the block and enters only the reset synchronizer, so its path is
# bounded to one core period and its hold check is dropped.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_reset_sync.stage1*/D]
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_reset_sync.stage1*/D]

# Fabric to core synchronizers
# CTRL enable, the clear request and the snapshot request are levels into two-flop synchronizers on
# clk. The two clocks stay unrelated in shift mode, where these D inputs are also unselected, so the
# wire to the first stage keeps the functional bound of one core period and its hold check is dropped.
set fabric_to_core [get_pins u_sync_control.stage1*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to $fabric_to_core
set_false_path -hold -from [get_clocks hclk] -to $fabric_to_core

# Core to fabric synchronizers
# Core reset, busy, enabled and the two acknowledges are levels into two-flop synchronizers on hclk,
# bounded as in functional mode to one fabric period, without a hold check.
set core_to_fabric [get_pins u_ahb_regs.u_sync_core.stage1*/D]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk] -to $core_to_fabric
set_false_path -hold -from [get_clocks clk] -to $core_to_fabric

# Counter snapshot
# The holding register is stable from its capture until the next request, and the shadows load it only
# after the synchronized acknowledge, so the core-to-shadow paths keep the functional bound of one fabric
# period without a hold check.
set snapshot_shadows [get_pins u_ahb_regs.shadow*/D]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk] -to $snapshot_shadows
set_false_path -hold -from [get_clocks clk] -to $snapshot_shadows

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Register file views
# The macros have only a typical view, so their arcs carry a 10% derate and their setup and hold
# checks both grow by 10% (55 ps each).
set register_files [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files
set_timing_derate -early 1.10 -cell_check $register_files
set_timing_derate -late 1.10 -cell_check $register_files
