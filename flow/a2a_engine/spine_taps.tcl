# Spine trunks planned in the strip
#
# Every spine bit is one net through four partitions of a half, whose pins
# stand on one vertical line at their west edge, so the global router put
# all 2,184 trunks of a half along that edge, where only M7 is free. Each
# spine input of each partition now gets a buffer of its own, fixed in the
# strip at its bit's column and at its pin's height. The trunk of a bit then
# runs straight up its column, and each buffer drives a short stub on the
# pin's own track. Columns follow a low-discrepancy order so that the
# buffers of one partition spread over the whole band.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_short [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set tap_long [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# Rows of the strip and what already stands in them
set site_width 0
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $spine_column_east * $dbu} {
    continue
  }
  set site_width [[$row getSite] getWidth]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < $spine_column_east * $dbu && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
  }
}

proc row_at {y} {
  global rows row_height
  foreach row $rows {
    lassign $row row_y
    if {$y >= $row_y && $y < $row_y + $row_height} {
      return $row
    }
  }
  return {}
}

# First free site at or east of x in the row, else west of it
proc free_site {row x width} {
  global occupied site_width
  lassign $row row_y row_left row_right
  set taken {}
  if {[dict exists $occupied $row_y]} {
    set taken [lsort -integer -index 0 [dict get $occupied $row_y]]
  }
  foreach direction {1 -1} {
    set candidate [expr {$row_left + (($x - $row_left) / $site_width) * $site_width}]
    while {$candidate >= $row_left && $candidate + $width <= $row_right} {
      set clash 0
      foreach span $taken {
        lassign $span left right
        if {$candidate < $right && $candidate + $width > $left} {
          set clash 1
          break
        }
      }
      if {!$clash} {
        return $candidate
      }
      incr candidate [expr {$direction * $site_width}]
    }
  }
  error "spine taps: no free site in the row at y $row_y"
}

# Spine inputs in pin order; the column of a bit is the same in every partition
set spine_pins {}
set partition0 [$block findInst u_partition0]
foreach iterm [$partition0 getITerms] {
  set name [[$iterm getMTerm] getName]
  if {[regexp {^spine_(data|header|valid)\[} $name] && [$iterm isInputSignal]} {
    lappend spine_pins $name
  }
}
set spine_pins [lsort -dictionary $spine_pins]
set column_left [expr {round($spine_column_west * $dbu)}]
set column_span [expr {round(($spine_column_east - $spine_column_west) * $dbu)}]
set golden 0.6180339887

set taps 0
for {set partition 0} {$partition < 8} {incr partition} {
  set inst [$block findInst u_partition$partition]
  set index 0
  foreach name $spine_pins {
    set iterm [$inst findITerm $name]
    set trunk [$iterm getNet]
    if {$trunk eq "NULL"} {
      incr index
      continue
    }
    set column [expr {$column_left + round(fmod($index * $golden, 1.0) * $column_span)}]
    set pin_box [$iterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set stub [expr {double([$pin_box xMin] - $column) / $dbu}]
    set master [expr {$stub > $spine_long_stub ? $tap_long : $tap_short}]

    set tap_name spine_tap_${partition}_$index
    set tap [odb::dbInst_create $block $master $tap_name]
    set stub_net [odb::dbNet_create $block ${tap_name}_stub]
    $iterm disconnect
    $iterm connect $stub_net
    [$tap findITerm A] connect $trunk
    [$tap findITerm Y] connect $stub_net

    set row [row_at $pin_y]
    lassign $row row_y row_left row_right orient
    set width [$master getWidth]
    set x [free_site $row $column $width]
    $tap setOrient $orient
    $tap setLocation $x $row_y
    $tap setPlacementStatus FIRM
    dict lappend occupied $row_y [list $x [expr {$x + $width}]]
    incr taps
    incr index
  }
}
global_connect
puts "spine taps: $taps buffers in columns from $spine_column_west to $spine_column_east um"
