# Functional mode

# End-of-life set-up for the corner being timed
set eol_dir build/eol
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set eol_corner $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(EOL_CORNER)]} {
  set eol_corner $::env(EOL_CORNER)
} else {
  set eol_corner slow
}

# Clocks
create_clock -name clk_core -period 8.68 -waveform {0 4.34} [get_ports clk_core]
create_clock -name clk_cfg -period 17.36 -waveform {0 8.68} [get_ports clk_cfg]

set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -setup 0.52 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_cfg}]

# Between the clocks
# The chip aligns clk_cfg to clk_core within 100 ps at the pins, so each
# direction gets 0.1 ns more than its capturing clock.
set_clock_uncertainty -setup 0.36 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_clock_uncertainty -setup 0.62 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# Test controls
# Scan shift and test mode are off in this mode, so the scan muxes, the
# clock gates' test enables and the reset bypasses are held inactive.
set_case_analysis 0 [get_ports scan_en]
# Held with scan_en for the same reason.
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# Transition and fanout
source $eol_dir/transition.tcl
set_max_transition $eol_data_transition [current_design]
set_max_transition -clock_path $eol_clock_transition [all_clocks]
set_max_fanout 8 [current_design]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# Samples
set samples [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$core_outside -max 3.1 $samples
set_input_delay {*}$core_outside -min 0 $samples

# Timer, jobs and reports
set core_inputs [get_ports {tmr_time[*] job_valid job_data[*] job_last rpt_ready scan_in[0] scan_in[1] scan_in[2]}]
set core_outputs [get_ports {job_ready rpt_valid rpt_data[*] rpt_last scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core_outside -max 3.9 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3.9 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Configuration
set cfg_inputs [get_ports {cfg_awvalid cfg_awaddr[*] cfg_awprot[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*] cfg_bready
                           cfg_arvalid cfg_araddr[*] cfg_arprot[*] cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp[*] cfg_arready cfg_rvalid cfg_rdata[*]
                            cfg_rresp[*] cfg_irq}]
set_input_delay {*}$cfg_outside -max 8.7 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 8.7 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Scan chain 3 runs on clk_cfg and takes the budget of the other ports.
set_input_delay {*}$cfg_outside -max 3.9 [get_ports {scan_in[3]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$cfg_outside -max 3.9 [get_ports {scan_out[3]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[3]}]

# Resets
# rst_core_n is asserted and released asynchronously to the clock and is
# taken in by the reset synchronizer, so it is bounded to one clk_core period
# instead of a budget. The zero input delay only gives the path a start.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_max_delay 8.68 -ignore_clock_latency -from [get_ports rst_core_n]
# The synchronizer's second stage absorbs its timing, so it has no hold bound.
set_false_path -hold -from [get_ports rst_core_n]
# rst_cfg_n is taken in by its own synchronizer on clk_cfg and gets the same
# bound as rst_core_n.
set_input_delay -clock clk_cfg 0 [get_ports rst_cfg_n]
set_max_delay 8.68 -ignore_clock_latency -from [get_ports rst_cfg_n]
# The synchronizer's second stage absorbs its timing, so it has no hold bound.
set_false_path -hold -from [get_ports rst_cfg_n]

# Derates
source $eol_dir/derate_$eol_corner.tcl
