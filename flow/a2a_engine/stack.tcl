# Partition column geometry, found from the partition's abstract

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set partition_master [[ord::get_db] findMaster a2a_partition]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Partition origins sit on 0.192 um in y and 0.576 um in x, the common pitch of
# the M4/M6 and M3/M5/M7 tracks, so that the partition's pins stay on the top's tracks.
set partition_pitch [snap_up [expr {$partition_height + $channel}] 0.192]
set stack_height [expr {7 * $partition_pitch + $partition_height}]

# Die at about 3:1 on the 8.64 um grid (rows and both track pitches), and
# wide enough to keep the west strip for the top's logic and the spine
set die_height [snap_up [expr {$stack_height + 16.0}] 8.64]
set die_width [snap_up [expr {max($die_height / 3.0, $strip_width + $east_column + $partition_width)}] 1.728]
set stack_bottom [snap_down [expr {($die_height - $stack_height) / 2.0}] 0.192]

# East edges one buffer column inside the die
set stack_left [snap_down [expr {$die_width - $east_column - $partition_width}] 0.576]

proc partition_origin {index} {
  global stack_left stack_bottom partition_pitch
  return [list $stack_left [expr {$stack_bottom + $index * $partition_pitch}]]
}

# Centre lines of the top's M6 supply straps, as {net y} pairs from south to
# north: a VDD and a VSS strap half a pitch apart, the pitch a twelfth of the
# partition pitch, so that every channel holds one of each
proc m6_strap_rows {} {
  global partition_pitch strap_m6_per_pitch strap_m6_first strap_m6_width die_height core_margin_y
  set pitch [expr {$partition_pitch / $strap_m6_per_pitch}]
  set rows {}
  set top [expr {$die_height - $core_margin_y - $strap_m6_width}]
  for {set y $strap_m6_first} {$y < $top} {set y [expr {$y + $pitch}]} {
    lappend rows [list VDD $y]
    if {$y + $pitch / 2 < $top} {
      lappend rows [list VSS [expr {$y + $pitch / 2}]]
    }
  }
  return $rows
}
