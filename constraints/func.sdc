# carambola_ipa functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test inputs
# Scan shift is off in this mode, so every scan flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# Tile input
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$core_outside -max 400 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# Candidate output
set_input_delay {*}$core_outside -max 450 [get_ports cand_ready]
set_input_delay {*}$core_outside -min 0 [get_ports cand_ready]
set_output_delay {*}$core_outside -max 450 [get_ports {cand_data[*] cand_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {cand_data[*] cand_valid}]

# AHB-Lite slave and its reset
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Scan ports
# Chains 0 to 46 hold core flops and chain 47 the fabric flops, so each chain's ports are timed on its own clock.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 47} {incr chain} {
  lappend core_scan_inputs scan_in\[$chain\]
  lappend core_scan_outputs scan_out\[$chain\]
}
set_input_delay {*}$core_outside -max 1000 [get_ports [concat scan_en $core_scan_inputs]]
set_input_delay {*}$core_outside -min 0 [get_ports [concat scan_en $core_scan_inputs]]
set_output_delay {*}$core_outside -max 1000 [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$fabric_outside -max 1000 [get_ports {scan_in[47]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[47]}]
set_output_delay {*}$fabric_outside -max 1000 [get_ports {scan_out[47]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[47]}]

# Core chain inputs in this mode
# With scan_en low, scan_in reaches only the unselected SI inputs, and the 1.0 ns budget leaves no time of
# a 1.0 ns period, so their setup is timed only in shift mode. Their hold checks stay. scan_out is gated
# by scan_en and stays 0 in this mode, so no path reaches it.
set_false_path -setup -from [get_ports $core_scan_inputs]

# Asynchronous core reset
# rst_n has no clock outside the block and enters only the reset synchronizer, so its path is
# bounded to one core period and its hold check is dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_reset_sync.stage1*/D]
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_reset_sync.stage1*/D]

# Fabric to core synchronizers
# CTRL enable, the clear request and the snapshot request are levels into two-flop synchronizers,
# so only the wire to the first stage is bounded, to one core period.
set fabric_to_core [get_pins u_sync_control.stage1*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to $fabric_to_core
set_false_path -hold -from [get_clocks hclk] -to $fabric_to_core

# Core to fabric synchronizers
# Core reset, busy, enabled and the two acknowledges are levels into two-flop synchronizers on hclk,
# so only the wire to the first stage is bounded, to one fabric period.
set core_to_fabric [get_pins u_ahb_regs.u_sync_core.stage1*/D]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk] -to $core_to_fabric
set_false_path -hold -from [get_clocks clk] -to $core_to_fabric

# Counter snapshot
# The holding register is stable from its capture until the next request, and the shadows load it
# only after the synchronized acknowledge, so the core-to-shadow paths are bounded to one fabric period.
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
