# 1.0 ghz grade in scan shift, with the b0 hold and transition rules; times in ps, loads in fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]

# axi_clk runs in step with clk while scan shifts
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 [get_ports axi_clk]

set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# shift mode
# scan_en is held high so that every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 100 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register file has a typical view only, so it takes a wider derate at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# port budgets against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set axi_reference [at_mean_arrival axi_clk]

# functional ports on the core clock
set core_inputs [get_ports {iss_* ld_* fill_* scan_en}]
set core_outputs [get_ports {sched_* exe_*}]
set_input_delay {*}$core_reference -max 5000 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 5000 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# axi4-lite slave
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$axi_reference -max 5000 $axi_inputs
set_input_delay {*}$axi_reference -min 0 $axi_inputs
set_output_delay {*}$axi_reference -max 5000 $axi_outputs
set_output_delay {*}$axi_reference -min 0 $axi_outputs

# scan chains, chain 15 holding the axi registers
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_reference -max 5000 $core_scan_in
set_input_delay {*}$core_reference -min 0 $core_scan_in
set_output_delay {*}$core_reference -max 5000 $core_scan_out
set_output_delay {*}$core_reference -min 0 $core_scan_out
set_input_delay {*}$axi_reference -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$axi_reference -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_reference -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$axi_reference -min 0 [get_ports {scan_out[15]}]

# resets
# rst_n is asynchronous and reaches only the clear pins of its two-flop synchronizer, whose output feeds clk
# registers alone; the path to those pins is bounded to one functional clk period
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# the synchronizer times the release of rst_n, so the raw port needs no hold check
set_false_path -hold -from [get_ports rst_n]
# axi_rst_n is asynchronous and reaches only the clear pins of its two-flop synchronizer, whose output feeds
# axi_clk registers alone; the path to those pins is bounded to one functional axi_clk period
set_max_delay 2000 -ignore_clock_latency -from [get_ports axi_rst_n]
# the synchronizer times the release of axi_rst_n, so the raw port needs no hold check
set_false_path -hold -from [get_ports axi_rst_n]
