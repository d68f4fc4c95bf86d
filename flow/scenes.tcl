# Timing scenes for repair

# Add the fast corner beside the slow one
# The session has read the slow views and the constraints with the slow
# corner's derates. The fast scene keeps those derates, whose late side is
# the larger, so hold at the fast corner is judged a little harder than at
# sign-off.
set fast_libs {}
foreach lib [concat [flow_env CELL_LIB_FAST] [flow_env MACRO_LIBS_FAST]] {
  read_liberty $lib
  lappend fast_libs $lib
}
define_scene slow -liberty [concat [flow_env CELL_LIB] [flow_env MACRO_LIBS]]
define_scene fast -liberty $fast_libs
