# CLOCKS
# Times are in ps and loads in fF, the units of the kit's Liberty.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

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
# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]

# CLOCK DOMAIN CROSSINGS
# core_clk and fabric_clk are asynchronous. Every crossing is either a two-flop
# synchronizer or a held word that a synchronized handshake qualifies at least
# two destination cycles later, so each is bounded to one core period for its
# skew and needs no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# PORTS
set sample_inputs [get_ports {core_rst_n sample_tvalid sample_tdata[*]}]
set sample_outputs [get_ports sample_tready]
set frame_inputs [get_ports frame_tready]
set frame_outputs [get_ports {frame_tvalid frame_tlast frame_tdata[*] frame_tkeep[*] frame_tid[*] frame_tuser[*]}]
set ahb_inputs [get_ports {fabric_rst_n ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 $sample_outputs
set_load 4 $scan_outputs
set_load 10 $frame_outputs
set_load 10 $ahb_outputs

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# SAMPLE STREAM AND CORE RESET
# The core reset arrives with the sample stream's budget from the channelizer.
set_input_delay {*}$core_outside -max 400 $sample_inputs
set_input_delay {*}$core_outside -min 0 $sample_inputs
set_output_delay {*}$core_outside -max 400 $sample_outputs
set_output_delay {*}$core_outside -min 0 $sample_outputs

# FRAME STREAM
set_input_delay {*}$core_outside -max 500 $frame_inputs
set_input_delay {*}$core_outside -min 0 $frame_inputs
set_output_delay {*}$core_outside -max 500 $frame_outputs
set_output_delay {*}$core_outside -min 0 $frame_outputs

# AHB-LITE, FABRIC RESET AND INTERRUPT
# The fabric reset arrives with the AHB-Lite budget.
set_input_delay {*}$fabric_outside -max 1100 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# SCAN
# The scan data ports reach only the scan inputs of the flops here. They get
# the core clock's budget of 40% of the period so that they stay constrained.
set_input_delay {*}$core_outside -max 400 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 400 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
