# Timing ECO on the routed layout

source flow/setup.tcl
source flow/scenes.tcl
source flow/post_cts.tcl
source flow/clock_report.tcl
source flow/route_layers.tcl
source flow/skew_groups.tcl
source flow/clock_nets.tcl
source flow/tie_mend.tcl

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

# Count the data pins over a slew on the extracted wires
# The constraints' limit is set again afterwards.
proc count_slew_pins {limit pattern} {
  set_max_transition $limit [current_design]
  set file $::report_dir/eco_slew_check.txt
  report_check_types -max_slew -violators > $file
  set report [open $file]
  set count [regexp -all -line $pattern [read $report]]
  close $report
  source [flow_env EOL_DIR]/transition.tcl
  set_max_transition $eol_data_transition [current_design]
  return $count
}

# Give each clock net over its slew limit a stronger driver
# Repair leaves clock nets alone, and a few upper nets of routed run 4 came
# out at 0.40 ns against 0.3 ns. Clock pins must also stay within 150 ps at
# the typical corner, which this slow-corner session sees as about 0.22 ns:
# the leaf of H0's read registers in the first 24-lane layout reached
# 159 ps there while it met 0.3 ns here.
proc upsize_clock_drivers {} {
  set_max_transition 0.22 -clock_path [all_clocks]
  set sizes {1 2 4 8 16}
  set file $::report_dir/eco_clock_slew.txt
  report_check_types -max_slew -violators > $file
  set report [open $file]
  set drivers {}
  foreach line [split [read $report] "\n"] {
    if {![regexp {^(\S+)\s.*VIOLATED} $line -> pin_name]} {
      continue
    }
    set slash [string last / $pin_name]
    set inst [$::block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$slash < 0 || $inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
      continue
    }
    foreach term [[$iterm getNet] getITerms] {
      if {[$term isOutputSignal]} {
        lappend drivers [[$term getInst] getName]
      }
    }
  }
  close $report
  set changed 0
  foreach name [lsort -unique $drivers] {
    set inst [$::block findInst $name]
    if {[$inst isDoNotTouch] || ![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> size]} {
      continue
    }
    set index [lsearch $sizes $size]
    if {$index < 0 || $index == [llength $sizes] - 1} {
      continue
    }
    replace_cell $inst sg13g2_buf_[lindex $sizes [expr {$index + 1}]]
    incr changed
  }
  log_step "$changed clock drivers upsized"
}

# Repair timing behind an edit, and route the changed nets
proc repair_and_route {margin} {
  repair_timing -setup -setup_margin $margin
  repair_timing -hold -hold_margin $::hold_margin
  detailed_placement
  check_placement -verbose
  mend_tie_nets "route ECO"
  global_route -end_incremental
  detailed_route -output_drc $::report_dir/eco_drc.rpt -droute_time_limit [flow_env ROUTE_TIME_LIMIT] -verbose 1
  reroute_clock_exceptions 5
}

# Time the routed wires
set_extraction_rules_file $platform_dir/IHP_rcx_patterns.rules
extract_parasitics -for_timing
lassign [count_violations] setup_before hold_before limits_before
set slew_before [count_slew_pins 0.45 {^\S+\s+0\.45\s.*VIOLATED}]
set group_before [report_skew_groups $report_dir/eco_skew_groups_before.txt 0.2]
report_slacks $report_dir/eco_before.txt
set insertion_before [expr {[mean_insertion clk_core] - [mean_insertion clk_cfg]}]
log_step [format "before the ECO: setup %.3f ns, hold %.3f ns, %d limit violations, %d data pins over 0.45 ns, insertion difference %.3f ns" \
  $setup_before $hold_before $limits_before $slew_before $insertion_before]

# Repair what is left
# Sign-off times the slow corner with the extraction rules' maximum RC, about
# 12% over the nominal RC read here, and found 0.21 ns less setup slack than
# this stage on routed run 3. Setup is repaired with that much margin.
set setup_margin 0.25
# Sign-off read the capture unit's input and scan paths at the fast corner
# about 0.03 ns below this stage on the first layout with shared tie cells
# (+0.048 ns after a repair to 0.02 ns), so hold is repaired to 0.05 ns.
set hold_margin 0.05
# A pin over 0.45 ns here can pass 0.6 ns at sign-off, as one of the first
# gated layout did (0.627 ns), so it also starts the repair.
if {$setup_before < $setup_margin || $hold_before < $hold_margin || $limits_before > 0 || $slew_before > 0
    || $group_before > 0.12 || abs($insertion_before) > 0.05} {
  remove_fillers
  global_route -start_incremental
  # Sign-off's slow corner reads 12% more RC than this extraction, and left
  # eight data pins of the first 24-lane layout at up to 0.67 ns.
  repair_design -slew_margin 15
  upsize_clock_drivers
  # The groups are evened to 0.15 ns, within their limit of 0.2 ns. At
  # 0.12 ns, H0's delayed read registers launched the group decoder's
  # longest path 0.06 ns short of its period at sign-off.
  set delays [balance_skew_groups 0.15 2 sg13g2_buf_1 sg13g2_buf_2 1]
  log_step "$delays delay buffers put in front of early skew-group members"

  # Bring the clk_cfg tree to clk_core's on the extracted wires
  balance_cfg_root 0.05 sg13g2_buf_4 {}

  # Give the rule to the nets that the delays lifted above the leaves
  give_clock_rule $report_dir/eco_upper_nets.txt 1
  repair_and_route $setup_margin
  set_extraction_rules_file $platform_dir/IHP_rcx_patterns.rules
  extract_parasitics -for_timing

  # Repair the slews that sign-off's maximum RC would see
  # Detailed routes run longer than the global routes that the repair
  # estimated, and sign-off reads more RC than this extraction: one pin of
  # the first 24-lane ECO, at the end of a 660 um net, read 0.50 ns here and
  # 0.63 ns at sign-off. Pins over 0.45 ns on the extracted wires get one
  # more round of repair.
  set_max_transition 0.45 [current_design]
  report_check_types -max_slew -violators > $report_dir/eco_slew_round.txt
  set report [open $report_dir/eco_slew_round.txt]
  set slew_pins [regexp -all -line {^\S+\s+0\.45\s.*VIOLATED} [read $report]]
  close $report
  log_step "$slew_pins data pins over 0.45 ns on the extracted wires"
  if {$slew_pins} {
    global_route -start_incremental
    repair_design
    repair_and_route $setup_margin
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  write_db $out_dir/5_eco.odb
  write_def $out_dir/5_eco.def
  set antenna_count [check_antennas -report_file $report_dir/eco_antennas.txt]
  log_step "antenna violations after the ECO: $antenna_count"
  extract_parasitics -for_timing
  lassign [count_violations] setup_after hold_after limits_after
  set insertion_after [expr {[mean_insertion clk_core] - [mean_insertion clk_cfg]}]
  log_step [format "after the ECO: setup %.3f ns, hold %.3f ns, %d limit violations, insertion difference %.3f ns" \
    $setup_after $hold_after $limits_after $insertion_after]
} else {
  # Keep the routed files
  # The session's database has been extracted, which drops the router's
  # patches, so the routed files are copied instead of written again.
  file copy -force [flow_env FLOW_DB] $out_dir/5_eco.odb
  file copy -force [file rootname [flow_env FLOW_DB]].def $out_dir/5_eco.def
  log_step "nothing to repair, the layout stays as routed"
}
report_slacks $report_dir/eco_after.txt
