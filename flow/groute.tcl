# Global route

source flow/setup.tcl

# Route on Metal2 to Metal5
source flow/route_layers.tcl
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $report_dir/congestion.rpt

# Report
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $report_dir/groute_wns.txt
report_tns -digits 3 >> $report_dir/groute_wns.txt
report_worst_paths $report_dir/groute_worst_paths.txt 20
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/groute_paths.txt
log_step "global route timing: [string map {\n { }} [string trim [read [open $report_dir/groute_wns.txt]]]]"

write_db $out_dir/6_groute.odb
write_def $out_dir/6_groute.def
write_guides $out_dir/6_groute.guide
