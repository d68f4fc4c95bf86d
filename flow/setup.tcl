# Design set-up

proc flow_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flow: $name is not set"
  }
  return $::env($name)
}

proc log_step {text} {
  puts "flow: $text"
}

proc report_worst_paths {file count} {
  set table [open $file w]
  puts $table [format "%-9s %-60s %s" slack startpoint endpoint]
  foreach path [lrange [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] 0 [expr {$count - 1}]] {
    puts $table [format "%-9.3f %-60s %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $table
}

set top [flow_env DESIGN_TOP]
set platform_dir [flow_env PLATFORM_DIR]
set out_dir [flow_env FLOW_OUT]
set report_dir $out_dir/reports
file mkdir $report_dir

# Scan twins of the flops that synthesis may use
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Read the views
foreach lib [concat [flow_env CELL_LIB] [flow_env MACRO_LIBS]] {
  read_liberty $lib
}
if {[info exists ::env(FLOW_DB)]} {
  log_step "reading $::env(FLOW_DB)"
  read_db $::env(FLOW_DB)
} else {
  read_lef [flow_env TECH_LEF]
  read_lef [flow_env SC_LEF]
  foreach lef [flow_env MACRO_LEFS] {
    read_lef $lef
  }
  log_step "reading [flow_env NETLIST]"
  read_verilog [flow_env NETLIST]
  link_design $top
}
set block [ord::get_db_block]

# Constraints
# A name in the constraints that matches nothing is an error here, so that
# a renamed port or register cannot drop a constraint without notice.
namespace eval ::flow_sdc {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command ::flow_sdc::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::flow_sdc::COMMAND {*}$args]]
    if {$found eq "" && "-quiet" ni $args} {
      error "flow: the constraints name nothing with COMMAND $args"
    }
    return $found
  }]
}
set ::env(EOL_CORNER) [flow_env EOL_CORNER]
read_sdc [flow_env SDC]
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command {}
  rename ::flow_sdc::$command ::$command
}

# Free the shift enable for repair
# Each mode holds scan_en constant, and repair leaves a constant net alone,
# so the shift enable's tree kept slews of 1.8 ns on routed run 3. With
# scan_en free, repair sizes that tree and pads hold on the scan paths at the
# functional clocks. The final reports keep the modes' constants.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}
if {![info exists ::env(FLOW_KEEP_CONSTANTS)]} {
  free_scan_enable
}

# Wires and cells
source $platform_dir/setRC.tcl
set_dont_use [flow_env DONT_USE]
