# CLOCKS
# Times are in ps and loads in fF, the units of the kit's Liberty.
# In shift both clocks come from the tester at 100 MHz and in phase, so paths
# between them are timed as synchronous.
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
create_clock -name fabric_clk -period 10000 -waveform {0 5000} [get_ports fabric_clk]

set_clock_uncertainty -setup 75 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays take a 10% derate.
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# MODE
# Shift mode holds scan enable on, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# CLOCK DOMAIN CROSSINGS
# Scan enable holds every scan flop on its SI input here, so no flop captures
# at D in this mode. The D inputs of the crossings' receiving flops (the held
# words and the first stages of the two-flop synchronizers) are asynchronous
# in the functional mode, where they have no hold check either. Here only
# their hold check from the other clock is removed: their setup stays timed
# at the shift period, and every shift path through SI and the lockup latches
# keeps both checks.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_pins {u_config.u_config_crossing.core_config*/D u_config.u_config_crossing.u_request_sync.first_stage*/D u_config.u_status_crossing.u_acknowledge_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_config.u_status_crossing.snapshot*/D u_config.u_status_crossing.u_request_sync.first_stage*/D u_config.u_config_crossing.u_acknowledge_sync.first_stage*/D}]

# PORTS
# Each scan input takes the clock of the flop at the start of its chain:
# chain 4 starts on a fabric_clk flop
# (u_config.u_ahb_slave.register_address[5]), the other nine on core_clk
# flops.
set core_inputs [get_ports {core_rst_n sample_tvalid sample_tdata[*] frame_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
# Each scan output takes the clock of the flop at the end of its chain:
# chains 2, 3 and 5 end on fabric_clk flops
# (u_config.u_config_crossing.held_settings[72],
# u_config.u_registers.previous_frames[9] and
# u_config.u_config_crossing.held_settings[51]), the other seven on core_clk
# flops. The chain ends and starts are those of the stitched database.
set core_outputs [get_ports {sample_tready frame_tvalid frame_tlast frame_tdata[*] frame_tkeep[*] frame_tid[*] frame_tuser[*] scan_out[0] scan_out[1] scan_out[4] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set fabric_inputs [get_ports {fabric_rst_n ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*] scan_in[4]}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq scan_out[2] scan_out[3] scan_out[5]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {sample_tready scan_out[*]}]
set_load 10 [get_ports {frame_tvalid frame_tlast frame_tdata[*] frame_tkeep[*] frame_tid[*] frame_tuser[*]}]
set_load 10 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# PORT BUDGETS
# Every port gets 40% of the shift period on the clock of its own domain.
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set_input_delay {*}$fabric_outside -max 4000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 4000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs
