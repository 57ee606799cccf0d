# 1.0 ghz grade, with the b0 hold and transition rules from the start; times in ps, loads in fF

# clocks
create_clock -name clk -period 1000 [get_ports clk]

# axi_clk is divided from clk upstream and enters on its own port, rising with every second clk edge
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]

set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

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

# west: issue slots and scheduler
set_input_delay {*}$core_reference -max 430 [get_ports iss_*]
set_input_delay {*}$core_reference -min 0 [get_ports iss_*]
set_output_delay {*}$core_reference -max 540 [get_ports sched_*]
set_output_delay {*}$core_reference -min 0 [get_ports sched_*]

# east: issue ports
set_output_delay {*}$core_reference -max 480 [get_ports exe_*]
set_output_delay {*}$core_reference -min 0 [get_ports exe_*]

# north: load results and fills
set_input_delay {*}$core_reference -max 590 [get_ports ld_*]
set_input_delay {*}$core_reference -min 0 [get_ports ld_*]
set_input_delay {*}$core_reference -max 480 [get_ports fill_*]
set_input_delay {*}$core_reference -min 0 [get_ports fill_*]

# south: axi4-lite slave
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$axi_reference -max 1070 $axi_inputs
set_input_delay {*}$axi_reference -min 0 $axi_inputs
set_output_delay {*}$axi_reference -max 1070 $axi_outputs
set_output_delay {*}$axi_reference -min 0 $axi_outputs

# south: scan ports at half the period of their chain's clock, chain 15 holding the axi registers
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_reference -max 500 $core_scan_in
set_input_delay {*}$core_reference -min 0 $core_scan_in
set_output_delay {*}$core_reference -max 500 $core_scan_out
set_output_delay {*}$core_reference -min 0 $core_scan_out
set_input_delay {*}$axi_reference -max 1000 [get_ports {scan_in[15]}]
set_input_delay {*}$axi_reference -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_reference -max 1000 [get_ports {scan_out[15]}]
set_output_delay {*}$axi_reference -min 0 [get_ports {scan_out[15]}]

# resets
# rst_n is asynchronous and reaches only the clear pins of its two-flop synchronizer, whose output feeds clk
# registers alone; the path to those pins is bounded to one clk period
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# the synchronizer times the release of rst_n, so the raw port needs no hold check
set_false_path -hold -from [get_ports rst_n]
# axi_rst_n is asynchronous and reaches only the clear pins of its two-flop synchronizer, whose output feeds
# axi_clk registers alone; the path to those pins is bounded to one axi_clk period
set_max_delay 2000 -ignore_clock_latency -from [get_ports axi_rst_n]
# the synchronizer times the release of axi_rst_n, so the raw port needs no hold check
set_false_path -hold -from [get_ports axi_rst_n]
