# rsd_top, scan capture mode

# Clocks
set clk_period 40.0
set pclk_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]
set_max_transition -clock_path 0.35 [get_clocks {clk pclk}]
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
# Every port is due 10 ns after the mean clock arrival in this mode.
set port_delay 10.0
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# ADC and trigger
set adc_inputs [get_ports {adc0_data adc1_data adc2_data adc3_data adc4_data adc5_data adc6_data adc7_data}]
set_input_delay {*}$clk_outside -max $port_delay $adc_inputs
set_input_delay {*}$clk_outside -min 0.0 $adc_inputs

set trigger_inputs [get_ports {trig_strobe trig_tag trig_class}]
set_input_delay {*}$clk_outside -max $port_delay $trigger_inputs
set_input_delay {*}$clk_outside -min 0.0 $trigger_inputs

# Event stream
set_input_delay {*}$clk_outside -max $port_delay [get_ports evt_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports evt_ready]

set event_outputs [get_ports {evt_valid evt_data evt_last}]
set_output_delay {*}$clk_outside -max $port_delay $event_outputs
set_output_delay {*}$clk_outside -min 0.0 $event_outputs

# APB
set apb_inputs [get_ports {psel penable pwrite paddr pwdata}]
set_input_delay {*}$pclk_outside -max $port_delay $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs

set apb_outputs [get_ports {prdata pready pslverr}]
set_output_delay {*}$pclk_outside -max $port_delay $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# Test ports
# Chain 18 runs in the pclk domain, every other chain in the clk domain.
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                 scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
                                 scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]
                                 scan_in[17]}]
set_input_delay {*}$clk_outside -max $port_delay $core_test_inputs
set_input_delay {*}$clk_outside -min 0.0 $core_test_inputs
set_input_delay {*}$pclk_outside -max $port_delay [get_ports {scan_in[18]}]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports {scan_in[18]}]

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                                  scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]
                                  scan_out[17]}]
set_output_delay {*}$clk_outside -max $port_delay $core_scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $core_scan_outputs
set_output_delay {*}$pclk_outside -max $port_delay [get_ports {scan_out[18]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {scan_out[18]}]

# Resets
# Both resets are asserted asynchronously and released through two-stage reset synchronizers, so
# the pin-to-synchronizer path is bounded to one period of the synchronizer's clock and removal
# is not timed.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Crossings
# The APB bridge crosses clk and pclk only by a four-phase handshake through two-stage synchronizers,
# with address, data and read data held stable while the request or acknowledge is up. A receiving
# register samples the held words no earlier than two of its own edges after the level reaches the
# first synchronizer stage, so a bound of one clk period on every crossing path keeps them settled.
# Hold is not timed on these paths, because the handshake keeps the words stable across the edge.
# In capture the tester pulses clk and pclk in separate capture cycles wherever paths cross, so no
# crossing path launches and captures on one tester edge and the same bounds hold. Pulsed together,
# the held words would miss hold by up to 1.5 ns, because the pclk tree is shorter than the clk tree.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
