# Hold repair in scan shift mode

# This stage reads the shift-mode constraints, where the scan paths and the
# reset inputs have hold checks that the functional mode does not time. It
# runs behind the clock tree, ahead of routing, and the routing stage's
# repairs in the functional mode follow it.
source flow/setup.tcl
source flow/scenes.tcl
source flow/post_cts.tcl
source flow/clock_report.tcl

estimate_parasitics -placement
report_slacks $report_dir/shift_before.txt
log_step "shift mode before repair: [string map {\n {; }} [string trim [read [open $report_dir/shift_before.txt]]]]"
repair_timing -hold -hold_margin 0.08
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_slacks $report_dir/shift_wns.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/shift_hold_paths.txt
log_step "shift mode after repair: [string map {\n {; }} [string trim [read [open $report_dir/shift_wns.txt]]]]"

write_db $out_dir/4_shift.odb
write_def $out_dir/4_shift.def
