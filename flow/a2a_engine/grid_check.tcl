# Checks of the top's M6 supply shapes, run at the end of the grid step.
# Stops the step when an M6 supply strap lies off the rows that the pins were
# kept from, when any M6 supply shape (strap or via landing) is taller than
# 640 nm, or when a west-edge pin lies on an M6 strap's tracks.
#   check_m6_grid ROWS   ROWS as from m6_strap_rows: {net y} pairs in um

proc check_m6_grid {rows} {
  global strap_m6_width
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set max_height [expr {round(0.640 * $dbu)}]
  set errors {}
  set straps 0
  set row_y [dict create VDD {} VSS {}]
  foreach row $rows {
    dict lappend row_y [lindex $row 0] [expr {round([lindex $row 1] * $dbu)}]
  }
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          foreach layer_box [$box getViaBoxes] {
            if {[[$layer_box getTechLayer] getName] eq "M6" \
                && [$layer_box yMax] - [$layer_box yMin] > $max_height} {
              lappend errors "$net_name via [$box getViaXY]: M6 landing [$layer_box xMin] [$layer_box yMin] [$layer_box xMax] [$layer_box yMax] is taller than 640 nm"
            }
          }
          continue
        }
        if {[[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        incr straps
        if {[$box getDY] > $max_height} {
          lappend errors "$net_name M6 shape [$box xMin] [$box yMin] [$box xMax] [$box yMax] is taller than 640 nm"
          continue
        }
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[lsearch -exact -integer [dict get $row_y $net_name] $centre] < 0} {
          lappend errors "$net_name M6 strap at y = [expr {double($centre) / $dbu}] um is on no $net_name row"
        }
      }
    }
  }
  # West pins keep off each strap and its neighbouring tracks
  set clearance [expr {round(($strap_m6_width / 2 + 0.064) * $dbu)}]
  set west [[$block getDieArea] xMin]
  set all_rows [concat [dict get $row_y VDD] [dict get $row_y VSS]]
  set west_pins 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] != $west} {
          continue
        }
        incr west_pins
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach y $all_rows {
          if {abs($centre - $y) < $clearance} {
            lappend errors "west pin [$bterm getName] at y = [expr {double($centre) / $dbu}] um lies on an M6 strap's tracks"
          }
        }
      }
    }
  }
  puts "M6 grid check: $straps M6 strap pieces on [llength $rows] rows, $west_pins west pins, [llength $errors] errors"
  if {$straps == 0} {
    lappend errors "no M6 supply strap found"
  }
  if {[llength $errors] > 0} {
    foreach line [lrange $errors 0 19] {
      puts "  $line"
    }
    error "M6 grid check failed with [llength $errors] errors"
  }
}
