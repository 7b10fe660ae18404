# Margins of the ECO's layout on its own extraction: port paths, setup at
# SS and hold at FF, as tables for scripts/margins.py
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

# Port budgets count from the routed mean arrival, as in the ECO, and the
# parasitics are read after the constraints so that port loads count.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
set spef [file join $::env(RESULTS_DIR) 6_final.spef]
if {![file exists $spef]} {
  utl::error FLW 1001 "No parasitics at $spef."
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set out_dir $::env(MARGINS_DIR)
file mkdir $out_dir
set block [ord::get_db_block]
source [file join [file dirname [info script]] margins_procs.tcl]

# Port paths, traced through the netlist and timed at SS
set clock_ports {core_clk ring_clk}
set stream [open [file join $out_dir ports.tsv] w]
puts $stream [join {port direction class reached first_logic slack far_end port_arrival data_arrival required logic_cells far_clock} "\t"]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $clock_ports || [$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set direction [string tolower [$bterm getIoType]]
  if {$direction eq "input"} {
    lassign [trace_input $bterm] class reached first_logic
    set ends [find_timing_paths -from [get_ports $name] -path_delay max -scenes slow \
      -group_path_count 1 -endpoint_path_count 1]
  } else {
    lassign [trace_output $bterm] class reached first_logic
    set ends [find_timing_paths -to [get_ports $name] -path_delay max -scenes slow \
      -group_path_count 1 -endpoint_path_count 1]
  }
  set timing [path_summary [lindex $ends 0] $direction]
  puts $stream [join [list $name $direction $class $reached $first_logic {*}$timing] "\t"]
}
close $stream

# Setup at SS, the worst path of every endpoint within 60 ps of the worst
set stream [open [file join $out_dir setup_slow.tsv] w]
puts $stream [join {slack startpoint endpoint start_kind end_kind} "\t"]
set worst [sta::worst_slack_cmd max]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max [expr {[sta::time_sta_ui $worst] + 60}]] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  puts $stream [join [list [format %.2f [get_property $path_end slack]] [get_full_name $start] \
    [get_full_name $end] [pin_kind $start] [pin_kind $end]] "\t"]
}
close $stream

# Hold at FF, every endpoint under 20 ps
set stream [open [file join $out_dir hold_fast.tsv] w]
puts $stream [join {slack startpoint endpoint start_kind end_kind} "\t"]
foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 200000 \
                    -endpoint_path_count 1 -slack_max 20] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  puts $stream [join [list [format %.2f [get_property $path_end slack]] [get_full_name $start] \
    [get_full_name $end] [pin_kind $start] [pin_kind $end]] "\t"]
}
close $stream

utl::info FLW 1002 "Margin tables written to $out_dir."
