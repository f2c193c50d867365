# Power grid: rails, M5 and M6 in the strip, channels and east column, M7 over
# everything, M8 and M9 from the bumps

set stage_input 4_partitions.odb
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] stack.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width $strap_m5_width -spacing [expr {$strap_m5_pitch / 2 - $strap_m5_width}] \
  -pitch $strap_m5_pitch -offset 2.0
add_pdn_stripe -grid top -layer M7 -width $strap_m7_width -spacing [expr {$strap_m7_pitch / 2 - $strap_m7_width}] \
  -pitch $strap_m7_pitch -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $strap_m8_width -spacing [expr {$strap_m8_pitch / 2 - $strap_m8_width}] \
  -pitch $strap_m8_pitch -offset [expr {$strap_m8_pitch - $strap_m8_width / 2}]
# The east column beside the partitions holds the egress buffers and lies
# between two regular M7 straps, so it gets a pair of its own.
set core_box [[ord::get_db_block] getCoreArea]
set core_width [expr {double([$core_box xMax] - [$core_box xMin]) / [[ord::get_db_block] getDefUnits]}]
add_pdn_stripe -grid top -layer M7 -width $strap_m7_width -spacing 1.0 -pitch $strap_m7_pitch -number_of_straps 1 \
  -offset [expr {$core_width - $east_column + 0.5}]
# The ground strap of that pair would overlap the regular power strap at
# x = 391.232 um and was left out, so the column's rails reached VSS only
# through the channels between partitions (146.6 mV, 20.9%, in run E7). A
# VSS strap on M5 and one on M7 stand together near the column's east end.
foreach {layer width} [list M5 $strap_m5_width M7 $strap_m7_width] {
  add_pdn_stripe -grid top -layer $layer -width $width -nets VSS -number_of_straps 1 \
    -pitch $strap_m7_pitch -offset [expr {$core_width - $east_column + $east_ground_offset}]
}
foreach {layer width} [list M5 $strap_m5_width M7 $strap_m7_width] {
  add_pdn_stripe -grid top -layer $layer -width $width -nets VSS -number_of_straps 1 \
    -pitch $strap_m7_pitch -offset $west_ground_offset
}
# M6 straps across the strip, the channels and the east column. Routing
# obstructions, removed once the grid is built, keep them off the last
# microns before each partition's west pins and off the east column beside
# the egress pins; the grid builder cuts them at the partitions.
set strap_m6_pitch [expr {$partition_pitch / $strap_m6_per_pitch}]
set core_y0 [expr {double([$core_box yMin]) / [[ord::get_db_block] getDefUnits]}]
add_pdn_stripe -grid top -layer M6 -width $strap_m6_width -spacing [expr {$strap_m6_pitch / 2 - $strap_m6_width}] \
  -pitch $strap_m6_pitch -offset [expr {$strap_m6_first - $core_y0}]
set m6_keepouts {}
set m6_layer [[ord::get_db_tech] findLayer M6]
proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}
for {set index 0} {$index < 8} {incr index} {
  lassign [partition_origin $index] x y
  lappend m6_keepouts [odb::dbObstruction_create [ord::get_db_block] $m6_layer \
    [to_dbu [expr {$x - $strap_m6_pin_gap}]] [to_dbu [expr {$y - 0.3}]] \
    [to_dbu $x] [to_dbu [expr {$y + $partition_height + 0.3}]]]
  lappend m6_keepouts [odb::dbObstruction_create [ord::get_db_block] $m6_layer \
    [to_dbu [expr {$x + $partition_width}]] [to_dbu $y] \
    [to_dbu $die_width] [to_dbu [expr {$y + $strap_m6_egress_span}]]]
}

# A group of M9 straps of each rail runs under every column of bumps
set group_half [expr {($strap_m9_group - 1) / 2}]
for {set member [expr {-$group_half}]} {$member <= $group_half} {incr member} {
  add_pdn_stripe -grid top -layer M9 -width $strap_m9_width -spacing [expr {$bump_pitch / 2 - $strap_m9_width}] \
    -pitch $bump_pitch -offset [expr {$bump_pitch / 2 - $strap_m9_width / 2 + $member * $strap_m9_group_pitch}]
}

# Cut pitches above M6 keep the via arrays inside the V6, V7 and V8 spacing rules
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# The top's M7 lands on each partition's M6 straps
define_pdn_grid -name partitions -macro -cells a2a_partition -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
foreach keepout $m6_keepouts {
  odb::dbObstruction_destroy $keepout
}
check_power_grid -net VDD
check_power_grid -net VSS
source [file join [file dirname [info script]] grid_check.tcl]
check_m6_grid [m6_strap_rows]

# Bumps as supply sources: every bump, half a pitch from the south edge and a
# pitch apart, feeds each M9 strap under it at three points, so that no
# partition is more than half a pitch from a bump of either rail
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
set die_right [expr {double([[$block getDieArea] xMax]) / $dbu}]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
foreach {net_name start volts} [list VDD [expr {$bump_pitch / 2}] 0.7 VSS [expr {$bump_pitch / 2}] 0.0] {
  set strap_x {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  # A group at the east edge whose bump column lies off the die gets no bump.
  set rail_shift [expr {$net_name eq "VSS" ? $bump_pitch / 2 : 0.0}]
  set first_column [expr {$core_x + $bump_pitch / 2 - $strap_m9_width / 2 + $rail_shift}]
  set sources [open $build/$net_name.vsrc w]
  foreach x [lsort -real -unique $strap_x] {
    set column [expr {$first_column + round(($x - $first_column) / $bump_pitch) * $bump_pitch}]
    if {$column > $die_right} {
      continue
    }
    for {set y $start} {$y < $die_top} {set y [expr {$y + $bump_pitch}]} {
      foreach offset $bump_points_y {
        puts $sources [format "%.3f, %.3f, %.1f, %.2f" $x [expr {$y + $offset}] $strap_m9_width $volts]
      }
    }
  }
  close $sources
}

write_db $build/5_grid.odb
