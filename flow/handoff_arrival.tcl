# Mean register clock arrival of one mode at one corner of the handed-off
# layout, and the early and late arrival of the budgets' reference register
source $::env(SCRIPTS_DIR)/load.tcl

set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  utl::error FLW 996 "Clock arrival needs one corner a session, not '$view_corner'."
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) 6_final.odb]

# The corner's hand-off parasitics, read again after the constraints for the
# port loads
set spef [file join $::env(HANDOFF_DIR) pixel_packer_$view_corner.spef]
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# Mean of the registers, and the register that the budgets take as reference,
# with its early and late arrival of the rising edge. Both include the
# derates, and the timer starts the budgets from the same figures.
set stream [open $::env(HANDOFF_ARRIVAL) w]
puts $stream "clock mean reference early late"
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set mean [mean_clock_arrival $clock]
  set reference [lindex [at_mean_arrival $clock] end]
  with_output_to_variable text [list report_arrival -digits 6 $reference]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    utl::error FLW 997 "No rising arrival of $clock at [get_full_name $reference]:\n$text"
  }
  puts $stream [format "%s %.3f %s %.3f %.3f" $clock $mean [get_full_name $reference] $early $late]
}
close $stream
