# Parasitics and timing view of the handed-off layout at one corner
source $::env(SCRIPTS_DIR)/load.tcl

# With a second corner loaded, the fast view takes the slow corner's clock
# to output, so every corner is written in a session of its own.
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  utl::error FLW 993 "Timing views need one corner a session, not '$view_corner'."
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) 6_final.odb]

# Parasitics
define_process_corner -ext_model_index $::env(HANDOFF_RCX_INDEX) $view_corner
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
set spef [file join $::env(HANDOFF_DIR) pixel_packer_$view_corner.spef]
write_spef $spef
read_spef $spef

# Port budgets count from the routed mean clock arrival, so the constraints
# are read on the extracted wires, and the parasitics again after them for
# the port loads.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# The router keeps the derates in the view's checks but leaves them out of
# its delay and clock tree arcs; backend.mk puts them in afterwards.
write_timing_model -library_name pixel_packer_$view_corner [file join $::env(HANDOFF_WORK) pixel_packer_${view_corner}_underated.lib]
