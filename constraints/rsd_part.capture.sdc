# rsd_part, scan capture mode

# Clock
set clk_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_max_transition -clock_path 0.35 [get_clocks clk]
set_max_transition 0.75 [current_design]
set_max_transition 0.75 [all_outputs]

# Long-life derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.12
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Capture holds the scan enable low, so each register takes its functional input
set_case_analysis 0 [get_ports scan_en]
# Test mode stays high, so the resets are held inactive and every clock gate is open
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets
# The boundary rule of the functional mode holds at the shift period, so every port is due 70% of
# the period after the mean clock arrival (28 ns). An ADC word reaches the pin by 16 ns in this
# mode (10 ns at the top's port and 15% of the period on the wire), well inside that budget.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set boundary_delay [expr {0.70 * $clk_period}]

# ADC
set adc_inputs [get_ports {adc0_data adc1_data}]
set_input_delay {*}$clk_outside -max $boundary_delay $adc_inputs
set_input_delay {*}$clk_outside -min 0.0 $adc_inputs

# Descriptor, status, fragment and register ports
set core_inputs [get_ports {desc_valid desc_start desc_len desc_zs desc_event stat_ready frag_ready
                            cfg_req cfg_write cfg_addr cfg_wdata}]
set_input_delay {*}$clk_outside -max $boundary_delay $core_inputs
set_input_delay {*}$clk_outside -min 0.0 $core_inputs

set core_outputs [get_ports {desc_ready stat_valid stat_mask stat_overrun stat_len stat_event
                             frag_valid frag_data frag_last cfg_rdata cfg_ack}]
set_output_delay {*}$clk_outside -max $boundary_delay $core_outputs
set_output_delay {*}$clk_outside -min 0.0 $core_outputs

# Test ports
set test_inputs [get_ports {scan_en test_mode scan_in}]
set_input_delay {*}$clk_outside -max $boundary_delay $test_inputs
set_input_delay {*}$clk_outside -min 0.0 $test_inputs
set_output_delay {*}$clk_outside -max $boundary_delay [get_ports scan_out]
set_output_delay {*}$clk_outside -min 0.0 [get_ports scan_out]

# Reset
# rst_n comes from the last register of the top's reset pipeline, which is clocked by clk (Bankura-RSD
# specification, Resets and clocks), so its release is a synchronous input with the common budget.
# Its assertion reaches the partition's reset register asynchronously, which needs no timing.
set_input_delay {*}$clk_outside -max $boundary_delay [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0.0 [get_ports rst_n]
