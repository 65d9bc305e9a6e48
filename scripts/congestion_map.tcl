# Global-route demand per gcell and layer, from the route guides
#
# openroad -exit -no_init scripts/congestion_map.tcl with CONGESTION_DB (a
# globally routed .odb) and CONGESTION_TSV (output) in the environment.
#
# Each guide box of a signal net on a layer counts one track in every gcell
# it covers. The capacity of a gcell on a layer is its tracks across the
# layer's direction, less the global router's reserve for that layer
# (layer_adjustments in flow/setup.tcl). The ratio is an estimate of the
# global router's own usage, which it does not write out.
source [file dirname [info script]]/../flow/setup.tcl

foreach name {CONGESTION_DB CONGESTION_TSV} {
  if {![info exists ::env($name)]} {
    error "congestion_map.tcl: $name is not set"
  }
}
read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "congestion_map.tcl: $::env(CONGESTION_DB) has no gcell grid"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]

# The reserve of each layer
set reserve {}
# An entry names one layer (M2) or a range (M4-M7).
foreach {layers adjustment} $layer_adjustments {
  if {![regexp {^M(\d+)(?:-M(\d+))?$} $layers -> first last]} {
    error "congestion_map.tcl: layer_adjustments entry $layers is not Mn or Mn-Mm"
  }
  if {$last eq ""} {
    set last $first
  }
  for {set level $first} {$level <= $last} {incr level} {
    dict set reserve M$level $adjustment
  }
}
regexp {^M(\d+)$} $signal_layer_min -> signal_first
regexp {^M(\d+)$} $signal_layer_max -> signal_last

proc cell_index {edges value} {
  set index [lsearch -integer -sorted -bisect $edges $value]
  return [expr {max(0, min($index, [llength $edges] - 2))}]
}

set guides 0
array set usage {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    # A guide's edges lie on gcell edges; the last unit is inside.
    set ix0 [cell_index $xs [$box xMin]]
    set ix1 [cell_index $xs [expr {[$box xMax] - 1}]]
    set iy0 [cell_index $ys [$box yMin]]
    set iy1 [cell_index $ys [expr {[$box yMax] - 1}]]
    for {set ix $ix0} {$ix <= $ix1} {incr ix} {
      for {set iy $iy0} {$iy <= $iy1} {incr iy} {
        incr usage($layer,$ix,$iy)
      }
    }
    incr guides
  }
}
if {$guides == 0} {
  error "congestion_map.tcl: $::env(CONGESTION_DB) has no route guides"
}

set channel [open $::env(CONGESTION_TSV) w]
puts $channel "layer\tx0\ty0\tx1\ty1\tusage\tcapacity"
for {set level $signal_first} {$level <= $signal_last} {incr level} {
  set tech_layer [$tech findLayer M$level]
  set layer [$tech_layer getName]
  set pitch [$tech_layer getPitch]
  set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
  set keep [expr {1.0 - ([dict exists $reserve $layer] ? [dict get $reserve $layer] : 0.0)}]
  for {set ix 0} {$ix < [llength $xs] - 1} {incr ix} {
    for {set iy 0} {$iy < [llength $ys] - 1} {incr iy} {
      set x0 [lindex $xs $ix]
      set x1 [lindex $xs [expr {$ix + 1}]]
      set y0 [lindex $ys $iy]
      set y1 [lindex $ys [expr {$iy + 1}]]
      set span [expr {$horizontal ? $y1 - $y0 : $x1 - $x0}]
      set capacity [expr {$keep * $span / double($pitch)}]
      set used [expr {[info exists usage($layer,$ix,$iy)] ? $usage($layer,$ix,$iy) : 0}]
      puts $channel [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%d\t%.2f" $layer \
        [expr {double($x0) / $unit}] [expr {double($y0) / $unit}] \
        [expr {double($x1) / $unit}] [expr {double($y1) / $unit}] $used $capacity]
    }
  }
}
close $channel
puts "congestion_map: $guides guides, [llength $xs] x [llength $ys] gcell edges"
