# After the tree: macro clock pins, SLVT clock cells, timing repair
source [file join [file dirname [info script]] cts_procs.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set slvt_cap 25.0
set macro_buffer BUFx12f_ASAP7_75t_L
set macro_levels_up 2

# Each macro gets a leaf buffer of its own beside its clock pins, a sibling
# of the leaf buffer of the nearest register that its clock reaches through
# buffers alone. A macro clock pin loads as much as forty register clock
# pins, so macros joined straight onto a leaf net made that leaf over 200 ps
# late, and a buffer placed at the sibling drove the pins through a slow
# wire.
set pins_by_macro {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend pins_by_macro $inst_name [list $pin_name $net_name]
}

set leaves {}
set macro_chains {}
set hung 0
dict for {inst_name pins} $pins_by_macro {
  set inst [$block findInst $inst_name]
  set net_name [lindex $pins 0 1]
  if {![dict exists $leaves $net_name]} {
    set candidates {}
    foreach sink [dict get [clock_network [$block findNet $net_name]] sinks] {
      lassign $sink iterm inversions gated
      if {$gated || $inversions % 2 || [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        continue
      }
      lappend candidates [list {*}[iterm_location $iterm] [$iterm getNet]]
    }
    if {[llength $candidates] == 0} {
      utl::error FLW 965 "No register on $net_name to hang the macro clock pins on."
    }
    dict set leaves $net_name $candidates
  }

  set pin_x 0
  set pin_y 0
  set load_pins {}
  foreach pin $pins {
    lassign $pin pin_name pin_net_name
    if {$pin_net_name ne $net_name} {
      utl::error FLW 971 "Clock pins of $inst_name were on different nets."
    }
    set iterm [$inst findITerm $pin_name]
    lassign [iterm_location $iterm] x y
    set pin_x [expr {$pin_x + $x}]
    set pin_y [expr {$pin_y + $y}]
    lappend load_pins $iterm
  }
  set pin_x [expr {$pin_x / [llength $pins]}]
  set pin_y [expr {$pin_y / [llength $pins]}]

  set leaf ""
  set best_distance inf
  set location [list $pin_x $pin_y]
  foreach candidate [dict get $leaves $net_name] {
    lassign $candidate x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set leaf $net
    }
  }

  # Two levels up, or fewer where the leaf is close to the clock pin. Hung
  # one level up, the macros came 35 ps after the latest register at SS
  # (insertion 389 ps, skew 79 ps), since their buffer sits at the pins, away
  # from its siblings, and drives the macro pins' 25 fF each.
  set parent $leaf
  set chain [list $leaf]
  for {set level 0} {$level < $macro_levels_up} {incr level} {
    set driver [$parent getFirstOutput]
    if {$driver eq "NULL" || [clock_cell_kind [[[$driver getInst] getMaster] getName]] ne "buffer"} {
      break
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set parent [$iterm getNet]
      }
    }
    lappend chain $parent
  }
  set upper ""
  set driver [$parent getFirstOutput]
  if {$driver ne "NULL" && [clock_cell_kind [[[$driver getInst] getMaster] getName]] eq "buffer"} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set upper [$iterm getNet]
      }
    }
  }
  foreach iterm $load_pins {
    $iterm connect $parent
  }
  set sta_pins [get_pins [lmap iterm $load_pins {string cat [$inst getName] / [[$iterm getMTerm] getName]}]]
  if {[llength $sta_pins] != [llength $load_pins]} {
    utl::error FLW 972 "Cannot find the clock pins of $inst_name in the timer."
  }
  insert_buffer -buffer_cell $macro_buffer -load_pins $sta_pins \
    -location [lmap value $location {expr {double($value) / $dbu}}] \
    -buffer_name clock_macro_$hung -net_name clock_macro_$hung
  set buffer [[[[lindex $load_pins 0] getNet] getFirstOutput] getInst]
  dict set macro_chains [$buffer getName] [list [lindex $sta_pins 0] $chain $upper]
  incr hung
}
utl::info FLW 966 "Hung $hung macros on the register tree, each with a leaf buffer of its own."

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

# Macro clock pins against the registers. Two levels up, a macro whose leaf
# branches near the root comes before every register (27 ps before the
# earliest at SS in the first layout with this grid, for 67 ps of skew), so
# a macro that arrives before the earliest percent of the registers is
# delayed.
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

# A macro that comes after the registers' latest percent is tried one level
# up, and keeps whichever level lies nearer the registers' median.
set ceiling [lindex $register_arrivals [expr {[llength $register_arrivals] * 99 / 100}]]
proc hang_macro_buffer {block buffer_name net} {
  set buffer [$block findInst $buffer_name]
  if {$buffer eq "NULL"} {
    utl::error FLW 978 "Cannot find the macro clock buffer $buffer_name."
  }
  set input [$buffer findITerm A]
  if {$input eq "NULL"} {
    utl::error FLW 979 "Macro clock buffer $buffer_name has no input A."
  }
  $input disconnect
  $input connect $net
}
set tried {}
dict for {buffer_name entry} $macro_chains {
  lassign $entry pin chain upper
  set arrival [rise_arrival $pin]
  if {$arrival eq "" || $arrival <= $ceiling || $upper eq ""} {
    continue
  }
  dict set tried $buffer_name [list $arrival [lindex $chain end]]
  hang_macro_buffer $block $buffer_name $upper
}
estimate_parasitics -placement
set raised 0
dict for {buffer_name entry} $tried {
  lassign $entry before parent
  set after [rise_arrival [lindex [dict get $macro_chains $buffer_name] 0]]
  if {$after ne "" && abs($after - $median) < abs($before - $median)} {
    incr raised
  } else {
    hang_macro_buffer $block $buffer_name $parent
  }
}
estimate_parasitics -placement

# A level down moves a macro by 50 to 60 ps, which overshot the latest
# register on two layouts, so an early macro instead gets small clock
# buffers ahead of its own, one a round, until it reaches the registers.
set delay_buffer BUFx4f_ASAP7_75t_SL
set heads {}
dict for {buffer_name entry} $macro_chains {
  dict set heads $buffer_name $buffer_name
}
set added 0
for {set round 0} {$round < 3} {incr round} {
  set early {}
  dict for {buffer_name entry} $macro_chains {
    set arrival [rise_arrival [lindex $entry 0]]
    if {$arrival ne "" && $arrival < $floor} {
      lappend early $buffer_name
    }
  }
  if {[llength $early] == 0} {
    break
  }
  foreach buffer_name $early {
    set head [$block findInst [dict get $heads $buffer_name]]
    if {$head eq "NULL"} {
      utl::error FLW 978 "Cannot find the clock buffer ahead of macro buffer $buffer_name."
    }
    set box [$head getBBox]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins "[$head getName]/A"] \
      -location $location -buffer_name clock_macro_delay_$added -net_name clock_macro_delay_$added
    set input [$head findITerm A]
    dict set heads $buffer_name [[[[$input getNet] getFirstOutput] getInst] getName]
    incr added
  }
  estimate_parasitics -placement
}
utl::info FLW 977 [format "core_clk registers at %.1f, %.1f and %.1f ps (1%%, median, 99%%); %d macros hung a level up, %d buffers added ahead of early macros." \
  $floor $median $ceiling $raised $added]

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
