# Final layout

source flow/setup.tcl

# Check the routed layout
check_placement -verbose
set antenna_count [check_antennas -report_file $report_dir/final_antennas.txt]
log_step "antenna violations: $antenna_count"
if {$antenna_count} {
  error "flow: $antenna_count antenna violations in the final layout, listed in $report_dir/final_antennas.txt"
}

# Write the hand-off views
# The database and DEF are written before any extraction, which would drop
# the router's patches.
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v

# Measure the routed layout
# Clock figures come from the extracted wires at the slow corner.
source flow/clock_report.tcl
set_extraction_rules_file $platform_dir/IHP_rcx_patterns.rules
extract_parasitics -for_timing
set ::clock_tree_built 1
read_sdc [flow_env SDC]
set_propagated_clock [all_clocks]
report_insertion $report_dir/final_insertion.txt
report_skew_groups $report_dir/final_skew_groups.txt 0.2
report_clock_skew -digits 3 > $report_dir/final_skew.txt
report_worst_slack -max -digits 3 > $report_dir/final_wns.txt
report_tns -max -digits 3 >> $report_dir/final_wns.txt
report_worst_slack -min -digits 3 >> $report_dir/final_wns.txt
report_tns -min -digits 3 >> $report_dir/final_wns.txt
report_worst_paths $report_dir/final_worst_paths.txt 20
log_step "routed timing at the slow corner: [string map {\n { }} [string trim [read [open $report_dir/final_wns.txt]]]]"
log_step "clock insertion: [string map {\n {; }} [string trim [read [open $report_dir/final_insertion.txt]]]]"

# Report the scan enable tree
set levels 0
set widest 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  incr levels
  set below {}
  foreach net $nets {
    set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        lappend below [[$inst findITerm X] getNet]
      }
    }
  }
  set nets $below
}
log_step "scan_en tree: $levels levels of nets, at most $widest loads on one net"
