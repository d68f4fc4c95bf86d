# Scan shift mode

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
create_clock -name clk_core -period 50 -waveform {0 25} [get_ports clk_core]
create_clock -name clk_cfg -period 50 -waveform {0 25} [get_ports clk_cfg]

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
# The tester holds shift enable high for the whole mode, so only the scan
# paths between flops are timed, and every clock gate is open through its
# test enable.
set_case_analysis 1 [get_ports scan_en]
# Test mode is held high, which passes the resets straight to the tester.
set_case_analysis 1 [get_ports scan_mode]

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

# Core ports
set core_inputs [get_ports {rst_core_n smp_valid smp_i[*] smp_q[*] tmr_time[*] job_valid job_data[*] job_last
                            rpt_ready scan_in[0] scan_in[1] scan_in[2]}]
set core_outputs [get_ports {job_ready rpt_valid rpt_data[*] rpt_last scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core_outside -max 20 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 20 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Configuration ports
set cfg_inputs [get_ports {rst_cfg_n cfg_awvalid cfg_awaddr[*] cfg_awprot[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*]
                           cfg_bready cfg_arvalid cfg_araddr[*] cfg_arprot[*] cfg_rready scan_in[3]}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp[*] cfg_arready cfg_rvalid cfg_rdata[*]
                            cfg_rresp[*] cfg_irq scan_out[3]}]
set_input_delay {*}$cfg_outside -max 20 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 20 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Derates
source $eol_dir/derate_$eol_corner.tcl
