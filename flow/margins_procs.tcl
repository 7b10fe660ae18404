# Netlist walks for the margin tables, on the database alone

# buffer, inverter, register, gate, macro, constant, or logic
proc master_kind {master} {
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    return macro
  }
  if {[regexp {^(BUF|HB)} $name]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $name]} {
    return inverter
  }
  if {[regexp {^ICG} $name]} {
    return gate
  }
  if {[regexp {^(S?DFF|SDF|DHL|DLL|ASYNC_DFF)} $name]} {
    return register
  }
  if {[regexp {^TIE} $name]} {
    return constant
  }
  return logic
}

proc output_iterm_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Loads of a net, followed through buffers and inverters, as
# {iterm-or-bterm kind inverted}
proc tree_loads {net} {
  set loads {}
  set queue [list [list $net 0]]
  set seen [dict create [$net getId] 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list $bterm port $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set kind [master_kind [[$iterm getInst] getMaster]]
      if {$kind in {buffer inverter}} {
        set output [output_iterm_of [$iterm getInst]]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          continue
        }
        set next [$output getNet]
        if {![dict exists $seen [$next getId]]} {
          dict set seen [$next getId] 1
          lappend queue [list $next [expr {$inverted ^ ($kind eq "inverter")}]]
        }
        continue
      }
      lappend loads [list $iterm $kind $inverted]
    }
  }
  return $loads
}

# Driver of a net, followed back through buffers and inverters, as
# {iterm-or-bterm kind}
proc tree_source {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list $bterm port]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list NULL none]
    }
    set kind [master_kind [[$driver getInst] getMaster]]
    if {$kind ni {buffer inverter}} {
      return [list $driver $kind]
    }
    set input NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} {
      return [list NULL none]
    }
    set net [$input getNet]
  }
  return [list NULL none]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Module path of an instance, without the cell's own name
proc module_of {inst_name} {
  set parts [split $inst_name .]
  if {[llength $parts] < 2} {
    return top
  }
  return [join [lrange $parts 0 end-1] .]
}

# {class reached first_logic} of an input port. The class is register when
# every load past the buffer tree is a register's data, scan or scan enable
# pin; otherwise reached counts what the logic cone ends at.
proc trace_input {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return [list open - -]
  }
  set registers 0
  set logic {}
  foreach load [tree_loads $net] {
    lassign $load object kind inverted
    if {$kind eq "port"} {
      dict lappend logic feedthrough [$object getName]
      continue
    }
    set pin [[$object getMTerm] getName]
    if {$kind eq "register" && $pin in {D SI SE}} {
      incr registers
      continue
    }
    set master [[[$object getInst] getMaster] getName]
    dict lappend logic [regsub {_ASAP7_75t_.*$} $master {}] [$object getInst]
  }
  if {[dict size $logic] == 0} {
    return [list register "$registers register pins" -]
  }
  set first [join [lmap {what names} $logic {string cat [llength $names] " " $what}] ", "]
  return [list logic [cone_ends $net] $first]
}

# What the logic cone of a net ends at: register pins, clock gate enables
# (with the gates' modules) and macro pins
proc cone_ends {net} {
  set queue [list $net]
  set seen [dict create [$net getId] 1]
  set registers 0
  set gates {}
  set macros 0
  set ports 0
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr ports
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch [master_kind [$inst getMaster]] {
        register {
          incr registers
        }
        gate {
          if {[[$iterm getMTerm] getName] ne "CLK"} {
            dict set gates [module_of [$inst getName]] [[$iterm getMTerm] getName]
          }
        }
        macro {
          incr macros
        }
        default {
          set output [output_iterm_of $inst]
          if {$output ne "NULL" && [$output getNet] ne "NULL" && ![dict exists $seen [[$output getNet] getId]]} {
            dict set seen [[$output getNet] getId] 1
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  set ends "$registers register pins"
  if {[dict size $gates] > 0} {
    set shown [lrange [lmap {module pin} $gates {string cat $module / $pin}] 0 3]
    if {[dict size $gates] > 4} {
      lappend shown "and [expr {[dict size $gates] - 4}] more"
    }
    append ends ", [dict size $gates] clock gate enables ([join $shown {, }])"
  }
  if {$macros > 0} {
    append ends ", $macros macro pins"
  }
  if {$ports > 0} {
    append ends ", $ports output ports"
  }
  return $ends
}

# {class reached first_logic} of an output port
proc trace_output {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return [list open 0 -]
  }
  lassign [tree_source $net] driver kind
  switch $kind {
    register {
      return [list register 1 -]
    }
    port {
      return [list logic 0 "feedthrough from [$driver getName]"]
    }
    none {
      return [list open 0 -]
    }
    default {
      set inst [$driver getInst]
      return [list $kind 0 "[[$inst getMaster] getName] [$inst getName]"]
    }
  }
}

# port, macro, or the library pin's name
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  if {$inst ne "NULL" && [[$inst getMaster] getType] eq "BLOCK"} {
    return macro
  }
  return [get_property $pin lib_pin_name]
}

# {slack far_end port_arrival data_arrival required logic_cells
# far_clock} of a port's worst path, in ps. The far end is the other end
# from the port, and far_clock the clock's arrival at its cell.
proc path_summary {path_end direction} {
  if {$path_end eq ""} {
    return [list - - - - - - -]
  }
  set points [get_property $path_end points]
  set first [lindex $points 0]
  set last [lindex $points end]
  if {$direction eq "input"} {
    set far [get_property $path_end endpoint]
  } else {
    set far [get_property $path_end startpoint]
  }
  set cells {}
  foreach point $points {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    set master [get_full_name [get_lib_cells -of_objects $inst]]
    if {![regexp {/(BUF|HB|INV)} $master]} {
      dict set cells [get_full_name $inst] 1
    }
  }
  set far_clock -
  if {![$far is_top_level_port]} {
    set clock_pin [get_pins -quiet "[get_full_name [$far instance]]/CLK"]
    if {$clock_pin ne ""} {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise max]
      if {$path ne "NULL" && $path ne ""} {
        set far_clock [format %.2f [sta::time_sta_ui [$path arrival]]]
      }
    }
  }
  # the launching or capturing register counts as a cell of its own
  set logic [expr {[dict size $cells] - ([$far is_top_level_port] ? 0 : 1)}]
  return [list [format %.2f [get_property $path_end slack]] [get_full_name $far] \
    [format %.2f [get_property $first arrival]] [format %.2f [get_property $last arrival]] \
    [format %.2f [get_property $last required]] $logic $far_clock]
}

# Hold buffers (named hold*) and what their chain feeds, one line each:
# name cell x y class sink source
proc write_hold_buffers {block file} {
  set dbu [$block getDbUnitsPerMicron]
  set stream [open $file w]
  puts $stream [join {name cell x y class sink source} "\t"]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$} $name]} {
      continue
    }
    set output [output_iterm_of $inst]
    set sinks {}
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set sinks [tree_loads [$output getNet]]
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    set source_kind none
    set source_name -
    if {$input ne "NULL"} {
      lassign [tree_source [$input getNet]] source source_kind
      if {$source_kind eq "port"} {
        set source_name [$source getName]
      } elseif {$source ne "NULL"} {
        set source_name [iterm_name $source]
      }
    }

    # Class by the first sink that decides it: scan input, macro input,
    # port, then functional
    set class functional
    set sink_name -
    foreach sink $sinks {
      lassign $sink object kind
      if {$kind eq "port"} {
        set this port
        set this_name [$object getName]
      } else {
        set pin [[$object getMTerm] getName]
        set this_name [iterm_name $object]
        if {$kind eq "register" && $pin eq "SI"} {
          set this scan
        } elseif {$kind eq "macro"} {
          set this macro
        } elseif {$source_kind eq "port"} {
          set this port
        } else {
          set this functional
        }
      }
      set rank [lsearch {scan macro port functional} $this]
      if {$sink_name eq "-" || $rank < [lsearch {scan macro port functional} $class]} {
        set class $this
        set sink_name $this_name
      }
    }
    lassign [$inst getLocation] x y
    puts $stream [join [list $name [[$inst getMaster] getName] [format %.2f [expr {double($x) / $dbu}]] \
      [format %.2f [expr {double($y) / $dbu}]] $class $sink_name $source_name] "\t"]
  }
  close $stream
}
