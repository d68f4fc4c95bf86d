# Cell count of one unit, synthesized alone

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "unit_cells.tcl: $name is not set"
  }
  return $::env($name)
}

set unit [lindex $argv 0]
set_thread_count [setting SYNTH_THREADS]

# Read the kit
read_liberty [setting SYNTH_CELL_LIB]
foreach lib [setting SYNTH_MACRO_LIBS] {
  read_liberty $lib
}
read_lef [setting SYNTH_TECH_LEF]
read_lef [setting SYNTH_CELL_LEF]
foreach lef [setting SYNTH_MACRO_LEFS] {
  read_lef $lef
}
set_dont_use [setting SYNTH_DONT_USE]

# Build the unit as the whole block does
# The unit's ports carry no constraints, so it is built at the core period.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $unit {*}[setting SYNTH_FILES]
link_design
synthesize -period [setting SYNTH_PERIOD]

# Report
puts "unit $unit"
report_results
