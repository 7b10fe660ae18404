# Hold buffers of one stage's database, and its global route's gcell use
# where asked, for scripts/margins.py
read_db $::env(MARGINS_STAGE_DB)
source [file join [file dirname [info script]] margins_procs.tcl]
set block [ord::get_db_block]
write_hold_buffers $block $::env(MARGINS_HOLD_TABLE)

if {[info exists ::env(MARGINS_GCELL_TABLE)] && $::env(MARGINS_GCELL_TABLE) ne ""} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    utl::error FLW 1003 "$::env(MARGINS_STAGE_DB) holds no gcell grid."
  }
  set dbu [$block getDbUnitsPerMicron]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set stream [open $::env(MARGINS_GCELL_TABLE) w]
  puts $stream "# gcell grid x [join [lmap x $xs {format %.3f [expr {double($x) / $dbu}]}] ,]"
  puts $stream "# gcell grid y [join [lmap y $ys {format %.3f [expr {double($y) / $dbu}]}] ,]"
  puts $stream [join {layer column row capacity usage} "\t"]
  foreach layer_name {M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    for {set column 0} {$column < [llength $xs]} {incr column} {
      for {set row 0} {$row < [llength $ys]} {incr row} {
        set usage [$grid getUsage $layer $column $row]
        set capacity [$grid getCapacity $layer $column $row]
        if {$usage > 0 || $capacity > 0} {
          puts $stream "$layer_name\t$column\t$row\t$capacity\t$usage"
        }
      }
    }
  }
  close $stream
}
