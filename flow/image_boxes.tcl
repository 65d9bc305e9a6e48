# Boxes of a database for the layout picture: kind and corners in um
read_db $::env(FLOW_IMAGE_DB)
set block [ord::get_db_block]
set out [open $::env(FLOW_IMAGE_BOXES) w]

proc put {kind box} {
  global out
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
    [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}

put die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    put macro [$inst getBBox]
  } elseif {[string match TAPCELL* [$master getName]]} {
    put tap [$inst getBBox]
  } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  } elseif {[string match hold_* [$inst getName]]} {
    put hold [$inst getBBox]
  } elseif {[regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
    put clock [$inst getBBox]
  } else {
    put cell [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      put pin $box
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in {M8 M9}} {
        put [$layer getName] $box
      }
    }
  }
}
close $out
