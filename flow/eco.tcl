# Timing ECO on the routed layout: last setup, hold and slew misses
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set spef [file join $::env(RESULTS_DIR) 6_eco_in.spef]
if {![file exists $spef]} {
  utl::error FLW 991 "No parasitics at $spef."
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Port budgets count from the registers' mean clock arrival. The written SDC
# froze the reference register at the tree, 18 ps from the routed mean at one
# layout, so the constraints are read again on the extracted wires. Their
# port loads are timed right only once the parasitics are read after them.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set report [file join $::env(REPORTS_DIR) 6_eco.rpt]
set stream [open $report w]
puts $stream "Before"
close $stream
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

# Drivers of the pins over the slew limit on the extraction. On one layout
# repair left such a driver at its size and only changed its threshold, and
# the pin stayed over the limit, so these drivers are sized up further below.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_drivers {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set slew_drivers [get_full_name [get_cells -of_objects $driver]] $pin_name
  }
}
utl::info FLW 993 "ECO: [dict size $slew_drivers] drivers of slew violators on the extraction."

# Cells and their nets' pins as they stand, to tell afterwards what changed
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getPlacementStatus]]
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

# Repair on the extracted parasitics. SLVT stays out, since its share is
# capped, and the clock tree is kept as it is.
remove_fillers
source [file join [file dirname [info script]] route_global.tcl]
global_route -start_incremental
repair_design -slew_margin 10 -verbose
# Setup is repaired with a margin, because detailed routing took 12 ps from
# the worst end after this repair (a crossbar driver into a register file's
# data pin, on the layout of the window with free allocation), and sign-off's
# extraction read 2 ps less than the flow's on the tile port's inputs.
# Options of the router's own for this repair come from tools/.
if {[env_var_exists_and_non_empty ECO_SETUP_OPT_CONFIG]} {
  set_opt_config {*}$::env(ECO_SETUP_OPT_CONFIG)
}
repair_timing -setup -setup_margin 15 -verbose
set hold_margin [expr {[env_var_exists_and_non_empty HOLD_SLACK_MARGIN] ? $::env(HOLD_SLACK_MARGIN) : 0}]
# Options of the router's own for hold repair come from tools/. With them it
# buffers only the ends under the margin, where it also padded ends that met
# it, 2,420 buffers on the layout of faecf5d (run record *Margins of the
# signed-off layout*).
set hold_options [expr {[env_var_exists_and_non_empty ECO_HOLD_TOOL_ARGS] ? $::env(ECO_HOLD_TOOL_ARGS) : {}}]
repair_timing -hold -hold_margin $hold_margin {*}$hold_options -verbose

# Hold buffers can leave slow edges behind them: sign-off found two pins at
# 0.329 ns against the 0.32 ns limit after the first ECO, so slew is repaired
# again, with a margin for the difference in extraction.
repair_design -slew_margin 10 -verbose

# Only new and changed cells move: the rest is locked around legalization
proc legalize_changed {block cells_before} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      lappend changed $inst
      continue
    }
    lassign [dict get $cells_before $name] master location status
    if {[[$inst getMaster] getName] ne $master} {
      lappend changed $inst
    } elseif {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "LOCKED"
        && [lindex [dict get $cells_before $name] 2] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  return $changed
}
legalize_changed $block $cells_before

# Legalizing can leave a new buffer away from its loads. After the first ECO
# on this grid, sign-off found a slew buffer 40 um from its ten loads at
# 0.45 ns, so slew is repaired once more on the legal placement.
repair_design -slew_margin 10 -verbose

# Size up each driver of a slew violator found on the extraction to the
# smallest cell of its family and threshold with at least twice its drive
foreach name [dict keys $slew_drivers] {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    continue
  }
  set master [get_name [get_lib_cells -of_objects $cell]]
  if {![regexp {^([A-Za-z0-9]+?)x([0-9]+)(f?)(_ASAP7_75t_[RL])$} $master -> family drive - threshold]} {
    utl::warn FLW 994 "ECO: no larger size for $name ($master)."
    continue
  }
  set stronger {}
  foreach candidate [get_lib_cells -quiet */${family}x*${threshold}] {
    set candidate_name [get_name $candidate]
    if {[regexp "^${family}x(\[0-9\]+)f?${threshold}\$" $candidate_name -> candidate_drive]
        && $candidate_drive >= 2 * $drive} {
      lappend stronger [list [get_property $candidate area] $candidate_name]
    }
  }
  if {$stronger eq {}} {
    utl::warn FLW 994 "ECO: no larger size for $name ($master)."
    continue
  }
  set larger [lindex [lsort -real -index 0 $stronger] 0 1]
  replace_cell $name $larger
  utl::info FLW 995 "ECO: $name $master to $larger, driving [dict get $slew_drivers $name]."
}
set changed [legalize_changed $block $cells_before]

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
utl::info FLW 992 "ECO: [llength $changed] new or changed cells, [dict size $touched] nets to route again."

global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_eco.rpt]
detailed_route -output_drc [file join $::env(REPORTS_DIR) 6_eco_drc.rpt] -verbose 1
check_antennas -report_file [file join $::env(REPORTS_DIR) 6_eco_antennas.log]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Routed database and DEF before any extraction, then the result for the
# final report of this variant
write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
write_sdc -no_timestamp [file join $::env(RESULTS_DIR) 6_1_fill.sdc]
write_def [file join $::env(RESULTS_DIR) 6_eco.def]

