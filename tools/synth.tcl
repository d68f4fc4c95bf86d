# Synthesis of srch

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $::env($name)
}

set out_dir [setting SYNTH_OUT]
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

# Keep every register under its own name
# The sign-off RTL comparison pairs registers by name and cannot follow
# constant or joined ones, so nothing is merged until the outline is frozen.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top [setting SYNTH_TOP] {*}[setting SYNTH_FILES]
link_design

# Read the constraints
# Each folder that the constraints read from is granted by a read of an
# empty file, because one read_sdc takes a single folder.
set sdc_dirs [setting SYNTH_SDC_DIRS]
foreach dir [lrange $sdc_dirs 0 end-1] {
  read_sdc -read_dir $dir tools/sdc_folders.sdc
}
read_sdc -read_dir [lindex $sdc_dirs end] [setting SYNTH_SDC]

# Build
synthesize -stages $out_dir/stages

# Write
write_netlist -flat $out_dir/1_synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
