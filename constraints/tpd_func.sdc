# CORE CLOCK
create_clock -name clk -period 5.918 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Ideal before the tree, propagated once the flow has built it
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode holds the shift enable low, so the flops' scan data pins and the clock gates' test enables are
# not timed here.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds test mode low, so the reset bypass and the SRAM enable block are not timed here.
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set stream_inputs [get_ports {in_data[*] in_valid in_sop in_eop in_cfg out_ready}]
set stream_outputs [get_ports {in_ready out_data[*] out_valid out_sop out_eop out_status}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {clk rst_n}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $stream_inputs
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $scan_inputs
set_load 0.02 $stream_outputs
set_load 0.02 $scan_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# STREAM PORTS
set_input_delay {*}$outside -max 2.37 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 3.0 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# SCAN PORTS
set_input_delay {*}$outside -max 2.37 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 3.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# RESET
# rst_n is asynchronous and in this mode enters only the first stage of the reset synchronizer. It gets a bound of
# about half a period instead of a budget, and no hold check.
set_max_delay -ignore_clock_latency 3.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
