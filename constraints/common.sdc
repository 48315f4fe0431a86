# Constraints shared by the functional and shift modes (ps, fF)

# Clock edges
# cfg_clk comes from a divider flop outside the block and reaches its pin
# 0 to 80 ps after clk, in every mode and corner.
set_clock_latency -source -early 0 [get_clocks cfg_clk]
set_clock_latency -source -late 80 [get_clocks cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 3 [get_ports {ref_* fb_* sep_*}]
set_load 5 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] scan_out[*]}]

# On-chip variation. The SRAMs have a typical view only, so they carry
# twice the cells' derate on their arcs, and their setup and hold
# times grow by 10% (50 ps of hold become 55).
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 $srams
set_timing_derate -cell_delay -late 1.10 $srams
set_timing_derate -cell_check -early 1.10 $srams
set_timing_derate -cell_check -late 1.10 $srams

# Resets
# rst_n and cfg_rst_n are asynchronous and each enters a two-flop
# synchronizer in its own domain. Their port delays keep check_setup
# clean, and the bound below replaces the budget: one period of the
# domain's clock. Clock latency stays in, because the port delay counts
# from the registers' mean clock arrival once the tree is built.
# The bound ends at register inputs and at the clock gates' enables,
# which the reset reaches through the test-mode bypass in shift mode.
# Without an end list the bypass mux, where case analysis stops the path
# in functional mode, becomes an endpoint of its own that no timing can
# meet (-119 ps after the tree in run rel1's first attempt), and with
# register inputs alone the 16 enables stay timed against clk with hold cut
# (constrained, port_hold, run full-2).
set clock_gates [get_cells -quiet -filter "ref_name =~ ICG*"]
set reset_ends [concat [all_registers -data_pins] [get_pins -quiet -of_objects $clock_gates -filter "name == ENA"]]
# In test mode each pin also masks the ports of its domain through the
# bypass (sep_valid, and the AXI4-Lite readies and response valids), so
# those outputs end the bound too.
set core_reset_ends [concat $reset_ends [get_ports sep_valid]]
set config_reset_ends [concat $reset_ends \
  [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid}]]
set_max_delay [get_property [get_clocks clk] period] -from [get_ports rst_n] -to $core_reset_ends
# Same bound for the configuration reset, on its own clock's period.
set_max_delay [get_property [get_clocks cfg_clk] period] -from [get_ports cfg_rst_n] -to $config_reset_ends
# An asynchronous input has no hold relation to the synchronizer's clock.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
