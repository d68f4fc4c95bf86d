# Global and detailed routing

source flow/setup.tcl
source flow/scenes.tcl
source flow/post_cts.tcl
source flow/clock_report.tcl
source flow/tie_mend.tcl

# Route globally
# The upper clock nets are held to the clock layers again in this session.
source flow/clock_nets.tcl
give_clock_rule $report_dir/route_upper_nets.txt 0
source flow/route_layers.tcl
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $report_dir/route_congestion.rpt

# Repair on the global routes
# The routes follow the repair incrementally, so that nets that no repair
# touched keep their routes. Setup repair changes only the cells of failing
# paths, and runs again behind the hold repair, whose sizing took the first
# layout with shared tie cells to -0.040 ns.
source [flow_env SETUP_REPAIR_HOOK]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_failing_setup 0.02
repair_timing -hold -hold_margin 0.03
repair_failing_setup 0.02
detailed_placement
check_placement -verbose

# Split the tie nets that the repairs took out of their span or zone
# Legalizing behind the repairs moves the loads of the fixed tie cells.
mend_tie_nets routing
global_route -end_incremental -congestion_report_file $report_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_slacks $report_dir/route_groute_wns.txt
report_worst_paths $report_dir/route_groute_worst_paths.txt 20
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/route_groute_paths.txt
log_step "timing on global routes: [string map {\n {; }} [string trim [read [open $report_dir/route_groute_wns.txt]]]]"

# Protect the nets with diodes
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement -verbose

# Fill the rows
# Plain fill only, since IHP's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Route in detail
detailed_route -output_drc $report_dir/route_drc.rpt -droute_time_limit [flow_env ROUTE_TIME_LIMIT] -verbose 1
remove_fillers
reroute_clock_exceptions 5
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set antenna_count [check_antennas -report_file $report_dir/route_antennas.txt]
log_step "antenna violations after routing: $antenna_count"

write_db $out_dir/5_route.odb
write_def $out_dir/5_route.def
