#!/usr/bin/env tclsh
# Plain SDC of one mode at one corner, for the hand-off

# The source SDC is run with every SDC command recorded instead of applied,
# so its variables, loops and sums come out as plain values. The sign-off
# helper that it sources is not read, and at_mean_arrival is answered from
# the reference register's arrivals that flow/handoff_arrival.tcl measured at
# this corner.

if {[llength $argv] != 5} {
  puts stderr "usage: handoff_sdc.tcl SOURCE_SDC HELPER ARRIVAL CORNER OUT"
  exit 2
}
lassign $argv source_sdc helper arrival_file corner out_file

# Arrival table
set arrival {}
set stream [open $arrival_file]
gets $stream header
if {$header ne "clock mean reference early late"} {
  puts stderr "handoff_sdc: $arrival_file: unexpected header '$header'"
  exit 1
}
while {[gets $stream line] >= 0} {
  set numbers [lmap index {1 3 4} {string is double -strict [lindex $line $index]}]
  if {[llength $line] != 5 || 0 in $numbers} {
    puts stderr "handoff_sdc: $arrival_file: unparsed line '$line'"
    exit 1
  }
  dict set arrival [lindex $line 0] [lrange $line 1 end]
}
close $stream

namespace eval ::handoff {
  variable objects {}
  variable written {}
  variable notes {}
}

proc ::handoff::number {value} {
  set text [format %.3f $value]
  set text [string trimright [string trimright $text 0] .]
  expr {$text in {"" "-0"} ? "0" : $text}
}

# Object queries come back as tokens and are written out as the query itself
proc ::handoff::query {command patterns} {
  variable objects
  set words [list $command]
  foreach pattern $patterns {
    if {[string match -* $pattern]} {
      lappend words $pattern
    } elseif {[llength $pattern] == 1 && [regexp {^[A-Za-z0-9_*/.]+$} $pattern]} {
      lappend words $pattern
    } else {
      lappend words "{[join $pattern { }]}"
    }
  }
  set token "@object[dict size $objects]"
  dict set objects $token "\[[join $words { }]\]"
  return $token
}

proc ::handoff::word {value} {
  variable objects
  if {[dict exists $objects $value]} {
    return [dict get $objects $value]
  }
  if {[string is double -strict $value]} {
    return [number $value]
  }
  if {[regexp {^[A-Za-z0-9_.*/-]+$} $value]} {
    return $value
  }
  return "{$value}"
}

proc ::handoff::wrap {text} {
  set lines {}
  set line "#"
  foreach word [regexp -all -inline {\S+} $text] {
    if {[string length "$line $word"] > 79 && $line ne "#"} {
      lappend lines $line
      set line "#"
    }
    append line " " $word
  }
  lappend lines $line
}

# Line of the source SDC that called the recorded command
proc ::handoff::site {} {
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict get $frame file] eq [file normalize $::source_sdc]} {
      return [dict get $frame line]
    }
  }
  error "handoff_sdc: a command outside $::source_sdc"
}

proc ::handoff::record {command args} {
  variable written
  dict lappend written [site] [join [concat [list $command] [lmap value $args {word $value}]] " "]
}

# The budgets' clock words carry -reference_arrival CLOCK from
# at_mean_arrival. Sign-off launches an input at the reference register's
# late arrival for -max and its early one for -min, and captures an output at
# its early arrival for -max and its late one for -min. The same arrival is
# added to each input delay and taken from each output delay here. A delay
# without -max or -min is written once for each.
proc ::handoff::port_delay {command sign args} {
  set clock ""
  set at [lsearch -exact $args -reference_arrival]
  if {$at >= 0} {
    set clock [lindex $args $at+1]
    set args [lreplace $args $at $at+1]
  }
  if {$clock eq ""} {
    record $command {*}$args
    return
  }
  if {"-clock_fall" in $args} {
    error "handoff_sdc: $command counts from the falling edge, and the arrivals are those of the rising edge: $args"
  }

  # The delay is the number that is no option's value
  set delay_at -1
  for {set index 0} {$index < [llength $args]} {incr index} {
    set value [lindex $args $index]
    set before [lindex $args $index-1]
    if {[string is double -strict $value] && (![string match -* $before] || $before in {-max -min -rise -fall -add_delay})} {
      set delay_at $index
    }
  }
  if {$delay_at < 0} {
    error "handoff_sdc: $command without a delay: $args"
  }

  set sides {}
  foreach side {-max -min} {
    if {$side in $args} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {-max -min}
  }
  lassign [dict get $::arrival $clock] mean reference early late
  foreach side $sides {
    set edge [expr {$side eq "-max" ? "late" : "early"}]
    if {$command eq "set_output_delay"} {
      set edge [expr {$side eq "-max" ? "early" : "late"}]
    }
    set written $args
    lset written $delay_at [expr {[lindex $args $delay_at] + $sign * [set $edge]}]
    if {$side ni $args} {
      set written [linsert $written 0 $side]
    }
    record $command {*}$written
  }
}

# SDC commands
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_clock_groups set_case_analysis set_driving_cell set_input_transition
    set_load set_timing_derate set_max_delay set_min_delay set_false_path set_multicycle_path
    set_disable_timing set_max_transition set_max_capacitance set_max_fanout set_propagated_clock
    group_path} {
  proc ::$command {args} "::handoff::record $command {*}\$args"
}
proc ::set_input_delay {args} { ::handoff::port_delay set_input_delay 1 {*}$args }
proc ::set_output_delay {args} { ::handoff::port_delay set_output_delay -1 {*}$args }
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  proc ::$command {args} "::handoff::query $command \$args"
}
foreach command {all_inputs all_outputs all_clocks all_registers} {
  proc ::$command {args} "::handoff::query $command \$args"
}

# Only the helper may be sourced, since any other file would be lost
rename ::source ::handoff::source_file
proc ::source {path} {
  if {[file normalize $path] ne [file normalize $::helper]} {
    error "handoff_sdc: $::source_sdc sources $path, which the hand-off can't carry"
  }
}

proc ::at_mean_arrival {clock} {
  if {![dict exists $::arrival $clock]} {
    error "handoff_sdc: no arrival of $clock in $::arrival_file"
  }
  dict lappend ::handoff::notes [::handoff::site] $clock
  return [list -clock $clock -reference_arrival $clock]
}

::handoff::source_file $source_sdc
rename ::source {}
rename ::handoff::source_file ::source

# Paragraphs of the source, each with its comments and its recorded commands.
# Code that records nothing (variables, loops, the helper) drops out, and so
# does a paragraph left with comments only. The helper's paragraph becomes
# the note of the arrival figures.
set stream [open $source_sdc]
set lines [split [read -nonewline $stream] "\n"]
close $stream
set paragraphs {}
set paragraph {}
set number 0
foreach line [concat $lines [list ""]] {
  incr number
  if {[string trim $line] eq ""} {
    if {[llength $paragraph]} { lappend paragraphs $paragraph }
    set paragraph {}
  } else {
    lappend paragraph $number $line
  }
}

set mode_title [string trim [string range [lindex $lines 0] 1 end]]
if {![string match "#*" [lindex $lines 0]] || ![regexp {^(.*) \((.*)\)$} $mode_title -> title units]} {
  puts stderr "handoff_sdc: $source_sdc: first line is no title of the form '# NAME (UNITS)'"
  exit 1
}
set output {}
lappend output "# $title, $corner corner ($units)"
lappend output "# Written by scripts/handoff_sdc.tcl from [file tail $source_sdc] and the routed layout's clock arrivals"
set body {}
set first 1
foreach paragraph $paragraphs {
  set comments {}
  set commands {}
  set noted {}
  dict for {number line} $paragraph {
    if {$first} { set first 0; continue }
    if {[string match "#*" [string trim $line]]} {
      lappend comments $line
    }
    if {[dict exists $::handoff::written $number]} {
      lappend commands {*}[dict get $::handoff::written $number]
    }
    if {[dict exists $::handoff::notes $number]} {
      lappend noted {*}[dict get $::handoff::notes $number]
    }
  }
  if {[llength $noted]} {
    set figures {}
    foreach clock $noted {
      lassign [dict get $::arrival $clock] mean reference early late
      lappend figures "[::handoff::number $early] and [::handoff::number $late] ps for $clock at $reference"
    }
    set note "Port budgets count from the clock arrival of the reference register\
      that sign-off takes, the routed register nearest the mean arrival. Its\
      early and late arrivals at this corner, with the derates of this file, are\
      [join $figures {, and }]. Each input's maximum delay adds the late arrival\
      and its minimum delay the early one. Each output's maximum delay takes off\
      the early arrival and its minimum delay the late one. Timed with\
      propagated clocks, no port reads more slack than in sign-off, which\
      also credits the clock path that a port's register shares with the\
      reference register."
    lappend body {*}[::handoff::wrap $note]
    lappend body "set_propagated_clock \[all_clocks\]" {*}$commands ""
  } elseif {[llength $commands]} {
    lappend body {*}$comments {*}$commands ""
  }
}
set stream [open $out_file w]
puts $stream [join [concat $output [list ""] [lrange $body 0 end-1]] "\n"]
close $stream
