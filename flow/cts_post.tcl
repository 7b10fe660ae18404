# After the tree: trunk, SLVT clock cells, ring clock delay, timing repair
source [file join [file dirname [info script]] cts_procs.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set slvt_cap 25.0

# Trunk: the buffers that the tree put on the wire from the core clock pin,
# up to its first branch. They take the wide rule, keep their cells, and are
# named so that global routing can keep them on M6 and M7.
set trunk_net [[$block findBTerm core_clk] getNet]
set ::clock_trunk_nets [list $trunk_net]
set trunk_index 0
while {1} {
  set loads {}
  foreach iterm [$trunk_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    break
  }
  set inst [[lindex $loads 0] getInst]
  if {[clock_cell_kind [[$inst getMaster] getName]] ni {buffer inverter}} {
    break
  }
  if {![$inst rename clock_trunk_$trunk_index]} {
    utl::error FLW 974 "Cannot rename trunk cell [$inst getName]."
  }
  $inst setDoNotTouch 1
  set trunk_net [[output_iterm $inst] getNet]
  lappend ::clock_trunk_nets $trunk_net
  incr trunk_index
}
if {$trunk_index == 0} {
  utl::error FLW 975 "No buffer on the core clock pin's net."
}
foreach net $::clock_trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set root_box [[$block findInst clock_trunk_[expr {$trunk_index - 1}]] getBBox]
utl::info FLW 976 [format "Trunk of core_clk: %d cells, last at (%.1f, %.1f) um." $trunk_index \
  [expr {[$root_box xMin] / double($dbu)}] [expr {[$root_box yMin] / double($dbu)}]]

# Clock buffers, inverters and gates to SLVT
set swapped 0
set missing {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set source_net [[$block findBTerm [get_full_name $source]] getNet]
    foreach inst [dict get [clock_network $source_net] cells] {
      set name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} slvt_name]} {
        continue
      }
      set master [$db findMaster $slvt_name]
      if {$master eq "NULL"} {
        lappend missing $slvt_name
        continue
      }
      # The trunk's buffers are dont_touch, which also bars the swap
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $master
      $inst setDoNotTouch $kept
      incr swapped
    }
  }
}
if {[llength $missing] > 0} {
  utl::warn FLW 967 "No SLVT cell for [lsort -unique $missing]."
}
lassign [slvt_share] slvt total share
utl::info FLW 968 [format "Swapped %d clock cells to SLVT; SLVT cells %d of %d (%.1f%%)." \
  $swapped $slvt $total $share]

# Port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register arrivals at core_clk, for the ring clock's delay below
proc rise_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

set register_arrivals {}
foreach sink [dict get [clock_network [[$block findBTerm core_clk] getNet]] sinks] {
  set iterm [lindex $sink 0]
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    continue
  }
  set arrival [rise_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  if {$arrival ne ""} {
    lappend register_arrivals $arrival
  }
}
set register_arrivals [lsort -real $register_arrivals]
set floor [lindex $register_arrivals [expr {[llength $register_arrivals] / 100}]]
set median [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
set ceiling [lindex $register_arrivals [expr {[llength $register_arrivals] * 99 / 100}]]

utl::info FLW 977 [format "core_clk registers at %.1f, %.1f and %.1f ps (1%%, median, 99%%)." \
  $floor $median $ceiling]

# Ring clock delayed at its root towards the core clock. The tester drives
# both clocks from one clock in the shift mode, where hold is timed on the
# ring handshake's crossing into the core. Built alone, the ring tree reached
# its registers at 118 ps at SS, against 294 ps for the core registers'
# earliest percent, and at FF the core clock reached the crossing's
# capturing registers up to 235 ps after the ring clock reached its
# launching ones; hold repair put that much delay on the crossing paths,
# the same cells at SS took them close to their setup bound of one core
# period, and the sign-off read 0.4 ps of hold short on one of them. Buffers
# go on the ring clock pin's net, one at a time, until the ring registers'
# latest arrival is within ring_clock_gap of the core registers' earliest
# percent, which keeps the ring tree well under the insertion limit. The
# ring port budgets count from its registers' mean arrival, so they move
# with it. The crossing from the core into the ring loses as much hold; it
# kept 133 ps at FF in the shift mode.
set ring_delay_buffer BUFx4_ASAP7_75t_R
set ring_clock_gap 60.0
set ring_clock_net [[$block findBTerm ring_clk] getNet]
set ring_sink_pins {}
foreach sink [dict get [clock_network $ring_clock_net] sinks] {
  set iterm [lindex $sink 0]
  lappend ring_sink_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc latest_arrival {pins} {
  set latest ""
  foreach pin $pins {
    set arrival [rise_arrival $pin]
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  return $latest
}
set ring_before [latest_arrival $ring_sink_pins]
if {$ring_before eq ""} {
  utl::error FLW 1011 "No ring_clk register has a clock arrival."
}
set ring_latest $ring_before
set ring_added 0
while {$ring_latest < $floor - $ring_clock_gap && $ring_added < 12} {
  set root_load ""
  foreach iterm [$ring_clock_net getITerms] {
    if {[$iterm isInputSignal]} {
      set root_load [$iterm getInst]
    }
  }
  if {$root_load eq ""} {
    utl::error FLW 1012 "Nothing loads the ring clock pin's net."
  }
  set box [$root_load getBBox]
  insert_buffer -buffer_cell $ring_delay_buffer -net [$ring_clock_net getName] \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
    -buffer_name ring_clock_delay_$ring_added -net_name ring_clock_delay_$ring_added
  incr ring_added
  estimate_parasitics -placement
  set ring_latest [latest_arrival $ring_sink_pins]
}
utl::info FLW 1013 [format "ring_clk registers latest at %.1f ps, %.1f ps before %d delay buffers at its root; core_clk earliest percent at %.1f ps." \
  $ring_latest $ring_before $ring_added $floor]

# Setup with LVT and RVT, then with SLVT while under the cap, then hold
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_timing_helper -setup
if {$share < $slvt_cap} {
  unset_dont_use $slvt_cells
  repair_timing_helper -setup
  set_dont_use $slvt_cells
} else {
  utl::warn FLW 969 [format "SLVT share %.1f%% is at the cap: setup repair without SLVT." $share]
}
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Tree and timing
lassign [slvt_share] slvt total share
set report [file join $::env(REPORTS_DIR) 4_cts_tree.rpt]
set stream [open $report w]
puts $stream [format "SLVT cells %d of %d (%.1f%%)" $slvt $total $share]
close $stream
report_clock_latency -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {$share > $slvt_cap} {
  utl::warn FLW 970 [format "SLVT share %.1f%% is over the %.0f%% cap." $share $slvt_cap]
}
