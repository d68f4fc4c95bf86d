# Constraints behind the clock tree

# Read the constraints again
# Port budgets count from the mean clock arrival at the registers once the
# tree is built.
set ::clock_tree_built 1
read_sdc [flow_env SDC]
free_scan_enable
set_propagated_clock [all_clocks]

# Pad hold into the macros
# The SRAM inputs' hold time is about 1 ns at the slow corner, and their
# paths got too little hold padding with the plain 0.05 ns, so the macro
# clock pins carry 0.1 ns more in this session. The constraints stay as they
# are.
set macro_clock_pins [get_pins -quiet */A_CLK]
set_clock_uncertainty -hold 0.15 $macro_clock_pins
log_step "constraints read behind the tree, hold margin 0.15 ns at [llength $macro_clock_pins] macro clock pins"
