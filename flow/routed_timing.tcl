# Routed timing at one corner

proc handoff_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff: $name is not set"
  }
  return $::env($name)
}

proc log_step {text} {
  puts "handoff: $text"
}

set corner [handoff_env TIMING_CORNER]
set mode [handoff_env TIMING_MODE]
set spef [handoff_env TIMING_SPEF]
set sdc [handoff_env TIMING_SDC]
foreach input [list [handoff_env TIMING_DB] $spef $sdc {*}[handoff_env TIMING_LIBS]] {
  if {![file readable $input]} {
    error "handoff: cannot read $input"
  }
}

# Read the corner's views and the routed layout
foreach lib [handoff_env TIMING_LIBS] {
  read_liberty $lib
}
log_step "reading [handoff_env TIMING_DB]"
read_db [handoff_env TIMING_DB]
set block [ord::get_db_block]

# Read the sign-off parasitics and the mode's constraints
# The constraints come after the parasitics, so that the port budgets count
# from the extracted clock arrival. The parasitics are read again behind
# them, because a port load set after read_spef is timed wrongly until then.
log_step "reading $spef"
read_spef $spef
set ::clock_tree_built 1
# The constraints take their corner from SIGNOFF_ROLE before EOL_CORNER.
unset -nocomplain ::env(SIGNOFF_ROLE)
set ::env(EOL_CORNER) $corner
if {[info exists ::env(TIMING_NO_DRIVERS)]} {
  # Drop the driving cells while the constraints are read
  # They name a cell of the slow library, which would give every corner's
  # view the slow corner's input transitions.
  rename ::set_driving_cell ::handoff_set_driving_cell
  proc ::set_driving_cell {args} {}
  read_sdc $sdc
  rename ::set_driving_cell {}
  rename ::handoff_set_driving_cell ::set_driving_cell
  log_step "read $sdc without its driving cells"
} else {
  read_sdc $sdc
  log_step "read $sdc"
}
read_spef $spef
set_propagated_clock [all_clocks]

# Refuse parasitics of another layout
# Parasitics of the layout before an ECO lack only the nets that the ECO
# added. More than 1% of the nets missing means another layout altogether.
with_output_to_variable text { report_parasitic_annotation }
set unannotated 0
set partial 0
regexp {Found (\d+) unannotated drivers} $text -> unannotated
regexp {Found (\d+) partially unannotated drivers} $text -> partial
set nets [llength [get_nets *]]
log_step "$corner $mode: $unannotated of $nets nets without parasitics, $partial partly annotated"
if {$unannotated + $partial > 0.01 * $nets} {
  error "handoff: $spef leaves [expr {$unannotated + $partial}] of $nets nets unannotated, so it was not extracted from this layout"
}

# Time the layout once, so that the timer's warnings go to the log
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
