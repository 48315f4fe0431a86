# Scan shift mode at 200 MHz (ps, fF)
set constraints_dir [file dirname [file normalize [info script]]]

# Clocks
# Both clocks run at the shift rate and in phase.
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

# Test inputs
# Every clock gate is held open by test_mode. scan_en stays free, so that
# its paths to the scan flops' SE pins are timed against its budget, the
# fall before a capture edge included.
set_case_analysis 1 [get_ports test_mode]

source $constraints_dir/common.sdc

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set config_clock [at_mean_arrival cfg_clk]

# Reference, feedback and separated streams
set stream_inputs [get_ports {ref_valid ref_data[*] fb_valid fb_data[*] sep_ready}]
set stream_outputs [get_ports {sep_valid sep_data[*]}]
set_input_delay {*}$core_clock -max 2000 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max 2000 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# AXI4-Lite register port
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$config_clock -max 2000 $axi_inputs
set_input_delay {*}$config_clock -min 0 $axi_inputs
set_output_delay {*}$config_clock -max 2000 $axi_outputs
set_output_delay {*}$config_clock -min 0 $axi_outputs

# Resets, bounded in the shared constraints
set_input_delay {*}$core_clock -max 2000 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$config_clock -max 2000 [get_ports cfg_rst_n]
set_input_delay {*}$config_clock -min 0 [get_ports cfg_rst_n]

# Test ports: chains 0 to 6 on clk, chain 7 on cfg_clk, enables on both
foreach chain {0 1 2 3 4 5 6 7} {
  set outside [expr {$chain < 7 ? $core_clock : $config_clock}]
  set_input_delay {*}$outside -max 2000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max 2000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
set test_enables [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max 2000 $test_enables
set_input_delay {*}$core_clock -min 0 $test_enables
set_input_delay {*}$config_clock -max 2000 -add_delay $test_enables
set_input_delay {*}$config_clock -min 0 -add_delay $test_enables
