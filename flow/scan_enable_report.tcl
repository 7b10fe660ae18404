# Scan enable network of the signed layout in the shift mode, at one corner
source $::env(SCRIPTS_DIR)/load.tcl

set report_corner $::env(CORNERS)
if {[llength $report_corner] != 1} {
  utl::error FLW 971 "The scan enable report needs one corner a session, not '$report_corner'."
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) 6_final.odb]
set spef [file join $::env(RESULTS_DIR) 6_final.spef]
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SCAN_ENABLE_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

proc number {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    utl::error FLW 972 "No timing value where one was expected: '$value'."
  }
  format %.2f $value
}

# Scan enable pins of flops and clock gates, and the cells between
set ends [get_fanout -from [get_ports scan_en] -flat -endpoints_only]
if {[llength $ends] == 0} {
  utl::error FLW 973 "scan_en reaches no pin."
}
set kinds {}
set worst_slew {0 {}}
set latest {-1e9 {}}
set earliest {1e9 {}}
set worst_setup {1e9 {}}
set worst_hold {1e9 {}}
foreach pin $ends {
  set name [get_full_name $pin]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  dict incr kinds "[regsub {_ASAP7_75t_.*$} $master {}]/[get_property $pin lib_pin_name]"
  foreach {property variable compare} {slew_max worst_slew > arrival_max_rise latest > arrival_max_fall latest >
      arrival_min_rise earliest < arrival_min_fall earliest < slack_max worst_setup < slack_min worst_hold <} {
    set value [number [get_property $pin $property]]
    if {[expr "$value $compare [lindex [set $variable] 0]"]} {
      set $variable [list $value $name]
    }
  }
}
set buffers {}
foreach cell [get_fanout -from [get_ports scan_en] -flat -only_cells] {
  set master [get_property $cell ref_name]
  if {[regexp {^(BUF|INV|HB)} $master]} {
    dict incr buffers $master
  }
}

set stream [open $::env(SCAN_ENABLE_REPORT) w]
puts $stream "corner $report_corner"
puts $stream "scan_en pins [llength $ends]"
dict for {kind count} $kinds {
  puts $stream "  pin $kind $count"
}
puts $stream "buffers and inverters [tcl::mathop::+ 0 {*}[dict values $buffers]]"
dict for {master count} $buffers {
  puts $stream "  cell $master $count"
}
puts $stream "worst slew [lindex $worst_slew 0] ps at [lindex $worst_slew 1]"
puts $stream "latest arrival [lindex $latest 0] ps at [lindex $latest 1]"
puts $stream "earliest arrival [lindex $earliest 0] ps at [lindex $earliest 1]"
puts $stream "worst setup slack [lindex $worst_setup 0] ps at [lindex $worst_setup 1]"
puts $stream "worst hold slack [lindex $worst_hold 0] ps at [lindex $worst_hold 1]"
close $stream
