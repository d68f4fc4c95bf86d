# Global placement

source flow/setup.tcl

# Place
global_placement -timing_driven -density [flow_env PLACE_DENSITY]

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Report placed timing
# Clocks are ideal until the tree is built. The slow corner carries the
# end-of-life derates of the constraints and the scan flops' setup.
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $report_dir/place_wns.txt
report_tns -digits 3 >> $report_dir/place_wns.txt
report_worst_paths $report_dir/place_worst_paths.txt 20
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $report_dir/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_limits.txt
log_step "placed timing: [string map {\n { }} [string trim [read [open $report_dir/place_wns.txt]]]]"

write_db $out_dir/4_place.odb
write_def $out_dir/4_place.def
