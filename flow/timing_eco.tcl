# Timing ECO on the routed layout: port paths as a top times them, with
# sizes and buffers only
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set spef [file join $::env(RESULTS_DIR) 6_eco_in.spef]
if {![file exists $spef]} {
  utl::error FLW 981 "No parasitics at $spef."
}

# Constraints of release 1.1, then the port budgets of the hand-off SDC at
# the slow corner. Sign-off captures an output at the reference register's
# late clock arrival, and a top captures it at the early one, about 35 ps
# sooner at SS; the hand-off budgets take the early one, so repair sees the
# outputs as a top does. Parasitics are read after the constraints, since
# their port loads are timed right only then.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
read_sdc $::env(ECO_PORT_BUDGETS)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Worst port slacks as repair sees them
proc port_report {title} {
  set report [file join $::env(REPORTS_DIR) 6_eco_ports.rpt]
  set stream [open $report a]
  puts $stream $title
  foreach direction {output input} {
    set rows {}
    foreach port [get_ports -filter "direction == $direction"] {
      set slack [get_property $port slack_max]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        lappend rows [list [get_full_name $port] [format %.2f $slack]]
      }
    }
    puts $stream "  least $direction setup: [lrange [lsort -real -index 1 $rows] 0 9]"
  }
  close $stream
}
close [open [file join $::env(REPORTS_DIR) 6_eco_ports.rpt] w]
port_report "Before"
set report [file join $::env(REPORTS_DIR) 6_eco.rpt]
set stream [open $report w]
puts $stream "Before"
close $stream
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report

# Cells and their nets' pins as they stand, to tell afterwards what changed
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getPlacementStatus] [$inst getOrient]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Port paths under the margin, each sized up along its path, driver by
# driver, where that gains slack at the port and leaves every other load of
# the driver's input as it was or above the margin. The router's own setup
# repair took back every step on these paths, which are few. The margin
# allows for the difference between the view and the flat block at the top,
# 2 ps at most on the release layout. SLVT is allowed for the few cells that
# change, and the clock tree is kept.
set setup_margin $::env(ECO_SETUP_MARGIN)

proc stronger_masters {master} {
  if {![regexp {^(INV|BUF|HB[0-9])x?([0-9p]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> family drive - threshold]} {
    return {}
  }
  set drive [string map {p 0.} $drive]
  if {[string match HB* $family]} {
    set family BUF
  }
  set found {}
  foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_*] {
    set name [get_name $cell]
    if {[regexp "^${family}x(\[0-9p\]+)f?_ASAP7_75t_(L|SL)\$" $name -> other -]
        && [string map {p 0.} $other] >= $drive && [string map {p 0.} $other] <= 12 && $name ne $master} {
      dict set found $name 1
    }
  }
  return [lsort [dict keys $found]]
}

proc pin_slack {pin} {
  set slack [get_property $pin slack_max]
  expr {[string is double -strict $slack] ? $slack : 1e9}
}

# Width free to the right of a cell's origin in its row, fillers counted free
proc room_at {block inst fill_masters} {
  set box [$inst getBBox]
  set room 1e12
  foreach other [$block getInsts] {
    if {$other eq $inst || [[$other getMaster] getName] in $fill_masters} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax] && [$other_box xMin] >= [$box xMin]} {
      set room [expr {min($room, [$other_box xMin] - [$box xMin])}]
    }
  }
  return $room
}

# Of the candidates that reach the margin, the smallest that fits where the
# cell stands, else the smallest; where none reaches it, the best
proc size_port_path {block port margin fill_masters} {
  set changes 0
  for {set round 0} {$round < 4} {incr round} {
    set port_slack [pin_slack [get_ports $port]]
    if {$port_slack >= $margin} {
      break
    }
    set path [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
    set drivers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {![get_property [get_lib_cells -of_objects $cell] is_sequential]} {
        lappend drivers $cell
      }
    }
    set options {}
    foreach cell $drivers {
      set name [get_full_name $cell]
      set master [get_name [get_lib_cells -of_objects $cell]]
      set inst [[ord::get_db_block] findInst $name]
      set room [room_at $block $inst $fill_masters]
      set siblings {}
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == input"] {
          if {[get_full_name $load] ne [get_full_name $input]} {
            dict set siblings [get_full_name $load] [pin_slack $load]
          }
        }
      }
      foreach candidate [stronger_masters $master] {
        replace_cell $name $candidate
        set slack [pin_slack [get_ports $port]]
        set harmless 1
        dict for {load before} $siblings {
          if {[pin_slack [get_pins $load]] < min($before, $margin)} {
            set harmless 0
          }
        }
        if {$harmless && $slack > $port_slack + 0.3} {
          set width [[$inst getMaster] getWidth]
          lappend options [list $name $master $candidate $slack [expr {$slack >= $margin}] \
            [expr {$width <= $room}] [get_property [lindex [get_lib_cells */$candidate] 0] area]]
        }
        replace_cell $name $master
      }
    }
    if {$options eq {}} {
      break
    }
    set reaching [lsearch -all -inline -index 4 $options 1]
    if {$reaching ne {}} {
      set fitting [lsearch -all -inline -index 5 $reaching 1]
      set pool [expr {$fitting ne {} ? $fitting : $reaching}]
      set best [lindex [lsort -real -index 6 [lsort -real -decreasing -index 3 $pool]] 0]
    } else {
      set best [lindex [lsort -real -decreasing -index 3 $options] 0]
    }
    lassign $best name master candidate slack
    replace_cell $name $candidate
    incr changes
    utl::info FLW 984 "ECO: $port [format %.2f $port_slack] to [format %.2f $slack] ps, $name $master to $candidate."
  }
  return $changes
}

set fill_masters [lmap name $::env(FILL_CELLS) {string trim $name}]
set short_ports {}
foreach port [get_ports -filter "direction == output"] {
  set slack [pin_slack $port]
  if {$slack < $setup_margin} {
    lappend short_ports [list [get_full_name $port] $slack]
  }
}
set sized 0
foreach entry [lsort -real -index 1 $short_ports] {
  incr sized [size_port_path $block [lindex $entry 0] $setup_margin $fill_masters]
}
utl::info FLW 985 "ECO: [llength $short_ports] outputs under the margin, $sized cells sized up."

# The last register of each scan chain drives its scan_out port, so the
# sign-off counts it as a port register, whose clock must come within 5% of
# the period of the port registers' mean. One chain ended on a pair bit of
# the window on the tree's latest branch, 41.6 ps after that mean at SS. A
# chain end that comes more than chain_end_late after the median of the core
# clock's registers is hung on the nearest leaf whose registers come within
# chain_end_near of that median. Its launch then comes earlier, which only
# its scan_out path and the paths from it see; its capture too, which gains
# hold and loses setup that its inputs have to spare (236 ps at SS on that
# pair bit).
set chain_end_late 25.0
set chain_end_near 10.0
proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}
# Only leaves that no clock gate or inverter lies ahead of, so that the
# register keeps its clock
source [file join [file dirname [info script]] cts_procs.tcl]
set leaf_arrivals {}
set register_arrivals {}
foreach sink [dict get [clock_network [[$block findBTerm core_clk] getNet]] sinks] {
  lassign $sink clock_term inversions gated
  set inst [$clock_term getInst]
  if {![[$inst getMaster] isSequential] || [[$clock_term getMTerm] getName] ne "CLK"} {
    continue
  }
  set arrival [clock_arrival [get_pins "[$inst getName]/CLK"]]
  if {$arrival eq ""} {
    continue
  }
  lappend register_arrivals $arrival
  if {!$gated && $inversions % 2 == 0} {
    dict lappend leaf_arrivals [[$clock_term getNet] getName] $arrival
  }
}
set register_arrivals [lsort -real $register_arrivals]
set median [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
set near_leaves {}
dict for {leaf arrivals} $leaf_arrivals {
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set driver [[$block findNet $leaf] getFirstOutput]
  if {abs($mean - $median) <= $chain_end_near && $driver ne "NULL"} {
    lappend near_leaves [list $leaf [[$driver getInst] getLocation]]
  }
}
set rehung 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} {
    continue
  }
  # Back from the port through buffers and inverters to the register
  set net [$bterm getNet]
  set chain_end ""
  for {set depth 0} {$depth < 10 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      set chain_end $inst
      break
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  if {$chain_end eq ""} {
    utl::error FLW 1016 "ECO: no register drives [$bterm getName]."
  }
  set pin [get_pins "[$chain_end getName]/CLK"]
  set arrival [clock_arrival $pin]
  if {$arrival eq "" || $arrival <= $median + $chain_end_late} {
    continue
  }
  lassign [$chain_end getLocation] x y
  set best ""
  set best_distance inf
  foreach entry $near_leaves {
    lassign $entry leaf location
    lassign $location lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  if {$best eq ""} {
    utl::error FLW 1017 "ECO: no leaf of core_clk within $chain_end_near ps of the median."
  }
  set clock_term [$chain_end findITerm CLK]
  set old [[$clock_term getNet] getName]
  if {![dict exists $leaf_arrivals $old]} {
    utl::warn FLW 1020 "ECO: chain end [$chain_end getName] is late but behind a clock gate; left as it is."
    continue
  }
  $clock_term disconnect
  $clock_term connect [$block findNet $best]
  incr rehung
  utl::info FLW 1018 [format "ECO: chain end %s at %.1f ps (median %.1f) moved from %s to %s, %.1f um away." \
    [$chain_end getName] $arrival $median $old $best [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
utl::info FLW 1019 "ECO: $rehung chain ends hung on leaves nearer the median."
global_route -start_incremental
# Hold is not repaired here. Every end met it in the release's sign-off, and
# on this layout the flow's margin repair resized four input buffers on the
# west edge, whose legalization moved 481 cells around them.
repair_design -slew_margin 10 -verbose

# New and resized cells, and the room they need: only the fillers around
# them go, so that every other cell keeps its place
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [[$inst getMaster] getName] ne [lindex [dict get $cells_before $name] 0]} {
    lappend changed $inst
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {5 * [$block getDbUnitsPerMicron]}]
set removed_fill 0
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y0 [expr {[$box yMin] - $row_height}]
  set y1 [expr {[$box yMax] + $row_height}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] getName] ni $fill_masters} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] > $x0 && [$other_box xMin] < $x1 && [$other_box yMax] > $y0 && [$other_box yMin] < $y1} {
      odb::dbInst_destroy $other
      incr removed_fill
    }
  }
}
utl::info FLW 982 "ECO: [llength $changed] new or resized cells, $removed_fill fillers taken out around them."

# A resized cell stays where it was if its new width fits there, now that
# the fillers around it are out; only the others are legalized
set kept 0
foreach inst $changed {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    continue
  }
  lassign [lindex [dict get $cells_before $name] 1] x y
  set x1 [expr {$x + [[$inst getMaster] getWidth]}]
  set y1 [expr {$y + [[$inst getMaster] getHeight]}]
  set free 1
  foreach other [$block getInsts] {
    if {$other eq $inst || [[$other getMaster] getName] in $fill_masters} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] > $x && [$box xMin] < $x1 && [$box yMax] > $y && [$box yMin] < $y1} {
      set free 0
      break
    }
  }
  if {$free} {
    $inst setOrient [lindex [dict get $cells_before $name] 3]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    incr kept
  }
}
utl::info FLW 986 "ECO: $kept resized cells keep their place."

# Only new and resized cells move: the rest is locked around legalization
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && $inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 2] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Wires of every net whose pins changed or moved go, and are routed again
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 983 "ECO: [dict size $touched] nets to route again."

global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_eco.rpt]
detailed_route -output_drc [file join $::env(REPORTS_DIR) 6_eco_drc.rpt] -verbose 1
check_antennas -report_file [file join $::env(REPORTS_DIR) 6_eco_antennas.log]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

port_report "After, before extraction"
set stream [open $report a]
puts $stream "After, before extraction"
close $stream
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

# Routed database and DEF before any extraction, then the result for the
# final report of this variant
write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
write_sdc -no_timestamp [file join $::env(RESULTS_DIR) 6_1_fill.sdc]
write_def [file join $::env(RESULTS_DIR) 6_eco.def]
