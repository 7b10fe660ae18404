# Worst setup and hold slack at every port, of the flat block under a mode's
# own SDC or under its hand-off SDC, or of a top around its timing view, at
# one corner and in one mode
source $::env(SCRIPTS_DIR)/load.tcl

set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  utl::error FLW 992 "Port timing needs one corner a session, not '$view_corner'."
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set kind $::env(COMPARE_KIND)
set arrival_file $::env(COMPARE_ARRIVAL)

# Views of the cells, and of the block at the top
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
if {$kind eq "top"} {
  lappend lefs [file join $::env(HANDOFF_DIR) pixel_packer.lef]
}
foreach lef $lefs {
  read_lef $lef
}

if {$kind eq "flat"} {
  read_verilog [file join $::env(HANDOFF_DIR) pixel_packer.v]
  link_design pixel_packer
  set spef [file join $::env(HANDOFF_DIR) pixel_packer_$view_corner.spef]
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(COMPARE_SDC)
  set_propagated_clock [all_clocks]
  read_spef $spef

  # Reference register of each port budget, early and late, for the top
  set stream [open $arrival_file w]
  foreach {clock variable} {core_clk core ring_clk ring} {
    set reference [lindex [set ::$variable] [lsearch [set ::$variable] -reference_pin]+1]
    if {$reference eq ""} {
      utl::error FLW 991 "The budgets of $clock have no reference register."
    }
    puts $stream "# [get_full_name $reference]"
    puts $stream "set block_arrival($clock,early) [get_property $reference arrival_min_rise]"
    puts $stream "set block_arrival($clock,late) [get_property $reference arrival_max_rise]"
  }
  close $stream
} elseif {$kind eq "handoff"} {
  # The hand-off SDC as a neighbour reads it, with the clocks as it sets them
  read_verilog [file join $::env(HANDOFF_DIR) pixel_packer.v]
  link_design pixel_packer
  set spef [file join $::env(HANDOFF_DIR) pixel_packer_$view_corner.spef]
  read_spef $spef
  read_sdc $::env(COMPARE_SDC)
  read_spef $spef
} elseif {$kind eq "top"} {
  read_liberty -corner $view_corner [file join $::env(HANDOFF_DIR) pixel_packer_$view_corner.lib]
  read_verilog $::env(COMPARE_TOP)
  link_design pixel_packer_top
  source $arrival_file
  read_sdc $::env(COMPARE_SDC)
} else {
  utl::error FLW 989 "Unknown comparison kind '$kind'."
}

proc port_slacks {} {
  set slacks {}
  foreach object [get_ports *] {
    set values {}
    foreach property {slack_max slack_min} {
      set slack [get_property $object $property]
      lappend values [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.2f $slack] : ""}]
    }
    dict set slacks [get_full_name $object] $values
  }
  return $slacks
}

# A clock port's slack is that of every path it clocks, so clock ports are
# compared by the earliest and latest register clock arrival instead; the
# top takes the view's clock tree arcs as a macro's internal latency. Each
# clock is named after its port.
with_output_to_variable latency_report {report_clock_latency -include_internal_latency -digits 2}
set clock {}
set edge {}
foreach line [split $latency_report \n] {
  if {[regexp {^Clock (\S+)} $line -> clock]} continue
  if {[regexp {^(rise|fall) -> } $line -> edge]} continue
  if {$edge eq "rise" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
    set latency($clock) [list $early $late]
  }
}
foreach name {core_clk ring_clk} {
  if {![info exists latency($name)]} {
    utl::error FLW 990 "No register clock latency of $name."
  }
}

# With and without the credit for clock paths shared with the budget's
# reference register
set slacks [port_slacks]
sta::set_crpr_enabled 0
set plain [port_slacks]
sta::set_crpr_enabled 1

set stream [open $::env(COMPARE_CSV) w]
puts $stream "port,direction,setup_ps,hold_ps,setup_no_crpr_ps,hold_no_crpr_ps,slew_ps,early_latency_ps,late_latency_ps"
dict for {name values} $slacks {
  set object [get_ports $name]
  set row [concat [list $name [get_property $object direction]] $values [dict get $plain $name]]
  set slew [get_property $object slew_max]
  lappend row [expr {[string is double -strict $slew] ? [format %.2f $slew] : ""}]
  if {[info exists latency($name)]} {
    lappend row {*}$latency($name)
  } else {
    lappend row {} {}
  }
  puts $stream [join $row ,]
}
close $stream
