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

# Refuse parasitics that miss a net with a load
# An input port that nothing reads has no wire, so the parasitics hold no
# net for it. Every other driver must be annotated.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated 0
set partial 0
set unread {}
regexp {Found (\d+) partially unannotated drivers} $text -> partial
set listing 0
foreach line [split $text "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set listing 1
    continue
  }
  if {[regexp {^Found} $line]} {
    set listing 0
  }
  set name [string trim $line]
  if {!$listing || $name eq ""} {
    continue
  }
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_ports $name]]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  set loads 0
  if {[llength $net]} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {$loads} {
    incr unannotated
  } else {
    lappend unread $name
  }
}
set nets [llength [get_nets *]]
set spare_outputs [llength [lsearch -all -glob $unread spare_*]]
log_step "$corner $mode: $unannotated of $nets nets with a load lack parasitics, $partial partly annotated;\
  [llength $unread] drivers without a load, $spare_outputs of them spare cells' outputs, and\
  [join [lsearch -all -inline -not -glob $unread spare_*] {, }]"
if {$unannotated + $partial > 0} {
  error "handoff: $spef leaves [expr {$unannotated + $partial}] of $nets nets with a load unannotated, so it does not cover this layout"
}

# Time the layout once, so that the timer's warnings go to the log
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
