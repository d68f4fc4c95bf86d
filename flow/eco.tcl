# Timing ECO on the routed layout

source flow/setup.tcl
source flow/scenes.tcl
source flow/post_cts.tcl
source flow/clock_report.tcl
source flow/route_layers.tcl

proc count_violations {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set limits 0
  set file $::report_dir/eco_limits.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set report [open $file]
  set limits [regexp -all {VIOLATED} [read $report]]
  close $report
  list $setup $hold $limits
}

# Time the routed wires
# Sign-off's own parasitics serve when they were extracted from this same
# routed layout. Otherwise the layout is extracted here with the kit's rules.
set spef_dir [flow_env ECO_SPEF_DIR]
set spef_slow [lindex [glob -nocomplain $spef_dir/*slow*.spef] 0]
set spef_fast [lindex [glob -nocomplain $spef_dir/*fast*.spef] 0]
if {[flow_env ECO_SPEF_MATCH] eq "1" && $spef_slow ne "" && $spef_fast ne ""} {
  log_step "reading sign-off parasitics $spef_slow and $spef_fast"
  read_spef -corner slow $spef_slow
  read_spef -corner fast $spef_fast
  set source signoff
} else {
  set_extraction_rules_file $platform_dir/IHP_rcx_patterns.rules
  extract_parasitics -for_timing
  set source extraction
}
lassign [count_violations] setup_before hold_before limits_before
report_slacks $report_dir/eco_before.txt
log_step [format "before the ECO (%s): setup %.3f ns, hold %.3f ns, %d limit violations" \
  $source $setup_before $hold_before $limits_before]

# Repair what is left
if {$setup_before < 0 || $hold_before < 0 || $limits_before > 0} {
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin 0.02
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_time_limit [flow_env ROUTE_TIME_LIMIT] -verbose 1
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  write_db $out_dir/5_eco.odb
  write_def $out_dir/5_eco.def
  set antenna_count [check_antennas -report_file $report_dir/eco_antennas.txt]
  log_step "antenna violations after the ECO: $antenna_count"
  set_extraction_rules_file $platform_dir/IHP_rcx_patterns.rules
  extract_parasitics -for_timing
  lassign [count_violations] setup_after hold_after limits_after
  log_step [format "after the ECO: setup %.3f ns, hold %.3f ns, %d limit violations" \
    $setup_after $hold_after $limits_after]
} else {
  # Keep the routed files
  # The session's database has been extracted, which drops the router's
  # patches, so the routed files are copied instead of written again.
  file copy -force [flow_env FLOW_DB] $out_dir/5_eco.odb
  file copy -force [file rootname [flow_env FLOW_DB]].def $out_dir/5_eco.def
  log_step "nothing to repair, the layout stays as routed"
}
report_slacks $report_dir/eco_after.txt
