# Floorplan and scan targets of a placed level (openroad -exit scripts/check_floorplan.tcl)
#
# LEVEL is a2a_partition or a2a_engine. PLACED_DEF, SCAN_CHAINS, LEVEL_SETTINGS
# and PARTITION_LEF default to the flow's files under build/ and flow/.

set level $::env(LEVEL)
if {$level ni {a2a_partition a2a_engine}} {
  error "LEVEL must be a2a_partition or a2a_engine, not $level"
}
proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}
set placed_def [setting PLACED_DEF build/$level/placed.def]
set chains_file [setting SCAN_CHAINS build/$level/scan_chains.txt]
set settings_file [setting LEVEL_SETTINGS flow/$level/config.tcl]
set partition_lef [setting PARTITION_LEF build/a2a_engine/views/a2a_partition.lef]

# Targets
if {$level eq "a2a_partition"} {
  set utilization_range {60.0 66.0}
  set chain_count 6
  set signal_top M6
  set supply_layers {}
  set supply_top M6
} else {
  set chain_count 8
  set signal_top M7
  set supply_layers {M8 M9}
  set supply_top M9
}
set chain_spread 0.02
set tapped_channel 15.0
set corner_reach 30.0
set partition_channel_max 12.0
set east_column_max 6.0

set failures 0
proc check {name body} {
  if {[catch {uplevel 1 $body} result]} {
    set result [list 0 "could not run: [lindex [split $result \n] 0]"]
  }
  lassign $result passed detail
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc microns {value} { return [expr {double($value) / $::dbu}] }
proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}
proc contains {outer inner} {
  lassign $outer ox1 oy1 ox2 oy2
  lassign $inner ix1 iy1 ix2 iy2
  return [expr {$ox1 <= $ix1 + 1e-3 && $oy1 <= $iy1 + 1e-3 && $ox2 >= $ix2 - 1e-3 && $oy2 >= $iy2 - 1e-3}]
}
proc first_names {names} {
  set shown [lrange $names 0 2]
  if {[llength $names] > 3} { lappend shown "and [expr {[llength $names] - 3}] more" }
  return [join $shown ", "]
}

# Design
set loaded [catch {
  source flow/common/platform.tcl
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  if {$level eq "a2a_partition"} {
    read_lef [macro_lef fakeram_256x128]
    read_lef [macro_lef fakeram7_256x32]
  } else {
    read_lef $partition_lef
  }
  read_def $placed_def
} message]
if {$loaded} {
  puts "FAIL design: could not load $placed_def: [lindex [split $message \n] 0]"
  exit 1
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [box_microns [$block getDieArea]]
set core [box_microns [$block getCoreArea]]
lassign $die die_x1 die_y1 die_x2 die_y2

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]

# Utilization
check utilization {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  lassign $core x1 y1 x2 y2
  set percent [expr {100.0 * $area / (($x2 - $x1) * ($y2 - $y1))}]
  if {[info exists utilization_range]} {
    lassign $utilization_range low high
    list [expr {$percent >= $low && $percent <= $high}] [format "%.1f%% of the core (%.0f to %.0f)" $percent $low $high]
  } else {
    list 1 [format "%.1f%% of the core (no target at this level)" $percent]
  }
}

# Keep-outs
proc keepout {inst} {
  lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set x1 [expr {$x1 - [microns [$halo xMin]]}]
    set y1 [expr {$y1 - [microns [$halo yMin]]}]
    set x2 [expr {$x2 + [microns [$halo xMax]]}]
    set y2 [expr {$y2 + [microns [$halo yMax]]}]
  }
  return [list $x1 $y1 $x2 $y2]
}

check keepouts {
  set problems {}

  # Cells clear of every macro and its halo
  foreach macro $macros {
    set zone [keepout $macro]
    foreach cell $cells {
      if {[$cell getPlacementStatus] eq "NONE"} continue
      if {[overlaps $zone [box_microns [$cell getBBox]]]} {
        lappend problems "[$cell getName] inside the keep-out of [$macro getName]"
      }
    }
  }

  # Channels between neighbours: wide enough for tapped rows, or blocked and empty
  set blockages [lmap blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    box_microns [$blockage getBBox]
  }]
  if {$level eq "a2a_partition"} {
    set neighbours {}
    foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
      lassign [box_microns [$left getBBox]] -> ly1 lx2 ly2
      lassign [box_microns [$right getBBox]] rx1 ry1 -> ry2
      lappend neighbours [list $left $right [list $lx2 [expr {max($ly1, $ry1)}] $rx1 [expr {min($ly2, $ry2)}]]]
    }
  } else {
    set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros]
    set neighbours {}
    foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
      lassign [box_microns [$lower getBBox]] lx1 -> lx2 ly2
      lassign [box_microns [$upper getBBox]] ux1 uy1 ux2
      lappend neighbours [list $lower $upper [list [expr {max($lx1, $ux1)}] $ly2 [expr {min($lx2, $ux2)}] $uy1]]
    }
  }
  set blocked 0
  foreach neighbour $neighbours {
    lassign $neighbour first second channel
    lassign $channel x1 y1 x2 y2
    set width [expr {$level eq "a2a_partition" ? $x2 - $x1 : $y2 - $y1}]
    if {$width <= 1e-3 || $width >= $tapped_channel} continue
    incr blocked
    if {$level eq "a2a_partition"} {
      set covered 0
      foreach blockage $blockages {
        if {[contains $blockage $channel]} { set covered 1 }
      }
      if {!$covered} {
        lappend problems [format "%.1f um channel between %s and %s has no placement blockage" \
          $width [$first getName] [$second getName]]
      }
    }
    # The engine may fill a channel with rows, as long as they carry taps.
    set inside {}
    set taps 0
    foreach cell $cells {
      if {[$cell getPlacementStatus] eq "NONE"} continue
      if {[overlaps $channel [box_microns [$cell getBBox]]]} {
        if {[regexp {^TAPCELL} [[$cell getMaster] getName]]} {
          incr taps
        } else {
          lappend inside [$cell getName]
        }
      }
    }
    if {[llength $inside] && ($level eq "a2a_partition" || !$taps)} {
      lappend problems [format "%d cells in the %.1f um channel between %s and %s, such as %s" \
        [llength $inside] $width [$first getName] [$second getName] [lindex $inside 0]]
    }
  }
  list [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [first_names $problems] : "[llength $macros] macros clear, $blocked narrow channels empty or tapped"}]
}

# Pin sides
proc pin_place {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [box_microns $box]
    }
  }
  if {![llength $boxes]} { return {} }
  lassign [lindex $boxes 0] x1 y1 x2 y2
  lassign $::die die_x1 die_y1 die_x2 die_y2
  set tolerance 0.01
  if {$x1 <= $die_x1 + $tolerance} {
    set side west
  } elseif {$x2 >= $die_x2 - $tolerance} {
    set side east
  } elseif {$y1 <= $die_y1 + $tolerance} {
    set side south
  } elseif {$y2 >= $die_y2 - $tolerance} {
    set side north
  } else {
    set side inside
  }
  return [list $side [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

proc band {index} {
  set inst [$::block findInst u_partition$index]
  if {$inst eq "NULL"} { error "u_partition$index is missing" }
  lassign [box_microns [$inst getBBox]] -> y1 -> y2
  return [list [expr {$y1 - $::partition_channel_max / 2}] [expr {$y2 + $::partition_channel_max / 2}]]
}

check pin_sides {
  set problems {}
  set counted 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set place [pin_place $bterm]
    if {![llength $place]} {
      lappend problems "$name not placed"
      continue
    }
    lassign $place side x y
    incr counted
    if {$level eq "a2a_partition"} {
      if {[regexp {^spine_} $name]} {
        set wanted west
      } elseif {[regexp {^egress_} $name]} {
        set wanted east
      } elseif {[regexp {^(core_clk|rst_n|rank|bist_|ecc_|scan_)} $name]} {
        set wanted south
        if {$x > $die_x1 + $corner_reach} {
          lappend problems [format "%s at x = %.1f um, beyond %.0f um of the west corner" $name $x $corner_reach]
        }
      } else {
        set wanted unknown
      }
    } else {
      if {[regexp {^ingress(\d)_} $name -> link]} {
        set wanted west
        lassign [band $link] low high
        if {$y < $low || $y > $high} {
          lappend problems [format "%s at y = %.1f um, outside the band of u_partition%d" $name $y $link]
        }
      } elseif {[regexp {^egress(\d)_} $name -> link]} {
        set wanted east
        lassign [band $link] low high
        if {$y < $low || $y > $high} {
          lappend problems [format "%s at y = %.1f um, outside the band of u_partition%d" $name $y $link]
        }
      } elseif {$name in {core_clk core_rst_n}} {
        set wanted west
        set middle [expr {($die_y1 + $die_y2) / 2}]
        lassign [band 3] -> low
        lassign [band 4] high
        if {$y < $low - 60.0 || $y > $high + 60.0} {
          lappend problems [format "%s at y = %.1f um, not at mid-height (%.1f um)" $name $y $middle]
        }
      } elseif {[regexp {^(reg_|cfg_clk|cfg_rst_n|tck|tms|tdi|tdo|scan_)} $name]} {
        set wanted south
      } else {
        set wanted unknown
      }
    }
    if {$side ne $wanted} {
      lappend problems "$name on the $side side, wanted $wanted"
    }
  }
  list [expr {![llength $problems]}] \
    [expr {[llength $problems] ? "[llength $problems] pins off target: [first_names $problems]" : "$counted pins on their sides"}]
}

# Macro placement and orientation
check macros {
  set problems {}
  if {$level eq "a2a_partition"} {
    # One row along the north edge, west to east in pairs facing a pin
    # channel, every macro upside down (R180 on the left of a pair, MX on
    # the right), so that its clock, enable and address pins face the logic
    # band (specification, Floorplan)
    if {[llength $macros] != 12} {
      lappend problems "[llength $macros] macros, wanted 12"
    }
    # The check macros are shorter than the data macros, and each sits on
    # the row boundary just below the north edge.
    set orientations {}
    foreach macro $macros {
      lassign [box_microns [$macro getBBox]] -> y1 -> y2
      if {[lindex $core 3] - $y2 > 1.08} {
        lappend problems [format "%s ends %.2f um below the north edge" [$macro getName] [expr {[lindex $core 3] - $y2}]]
      }
      lappend orientations [$macro getOrient]
    }
    set wanted [lrepeat [expr {[llength $macros] / 2}] R180 MX]
    if {[join $orientations] ne [join $wanted]} {
      lappend problems "orientations west to east are [join $orientations], wanted [join $wanted]"
    }
    set summary "[llength $macros] macros in one row, [join $orientations]"
  } else {
    # Eight partitions stacked in order, unmirrored, against the east edge
    set stack {}
    for {set index 0} {$index < 8} {incr index} {
      set inst [$block findInst u_partition$index]
      if {$inst eq "NULL"} {
        lappend problems "u_partition$index is missing"
        continue
      }
      lappend stack $inst
      if {[$inst getOrient] ne "R0"} {
        lappend problems "u_partition$index is [$inst getOrient]"
      }
      lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
      if {$die_x2 - $x2 > $east_column_max || $x2 > $die_x2} {
        lappend problems [format "u_partition%d ends %.1f um from the east edge" $index [expr {$die_x2 - $x2}]]
      }
    }
    foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
      lassign [box_microns [$lower getBBox]] lx1 -> -> ly2
      lassign [box_microns [$upper getBBox]] ux1 uy1
      set gap [expr {$uy1 - $ly2}]
      if {$gap <= 0 || $gap > $partition_channel_max} {
        lappend problems [format "%.1f um between %s and %s" $gap [$lower getName] [$upper getName]]
      }
      if {abs($ux1 - $lx1) > 1e-3} {
        lappend problems "[$upper getName] is out of the column"
      }
    }
    set summary "[llength $stack] partitions stacked in R0"
  }
  list [expr {![llength $problems]}] [expr {[llength $problems] ? [first_names $problems] : $summary}]
}

# Scan chains
check chains {
  set channel [open $chains_file]
  set lines [split [read -nonewline $channel] \n]
  close $channel

  # Names are compared without escapes, which DEF adds and the stitching may not.
  array set by_name {}
  foreach cell $cells {
    set by_name([string map {\\ {}} [$cell getName]]) $cell
  }

  set problems {}
  set lengths {}
  array set seen {}
  set off_chains {}
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    if {[regexp {^off chains:\s*(.*)$} $line -> names]} {
      set off_chains [lmap name $names {string map {\\ {}} $name}]
      continue
    }
    if {![regexp {^chain\s+(\d+):\s*(.*)$} $line -> chain members]} {
      error "unreadable line: [string range $line 0 40]"
    }
    set flops 0
    foreach name $members {
      set name [string map {\\ {}} $name]
      if {![info exists by_name($name)]} {
        lappend problems "chain $chain names $name, which is not in the design"
        continue
      }
      set inst $by_name($name)
      set master [[$inst getMaster] getName]
      if {[regexp {^SDF} $master]} {
        incr flops
        if {[info exists seen($name)]} {
          lappend problems "$name is in chains $seen($name) and $chain"
        }
        set seen($name) $chain
      } elseif {![regexp {^(DLL|DHL)} $master]} {
        lappend problems "chain $chain holds $name ($master), which is no scan flop"
      }
    }
    lappend lengths $flops
  }

  # Full scan: every flop of this level is in a chain, but for the plain flops
  # that the flow names as left off (a scan flop never is)
  set missed {}
  set left_off {}
  foreach cell $cells {
    set master [[$cell getMaster] getName]
    set name [string map {\\ {}} [$cell getName]]
    if {[regexp {^(SDF|DFF)} $master] && ![info exists seen($name)]} {
      if {[regexp {^DFF} $master] && [lsearch -exact $off_chains $name] >= 0} {
        lappend left_off $name
      } else {
        lappend missed [$cell getName]
      }
    }
  }
  if {[llength $left_off]} {
    puts "note: [llength $left_off] flops left off the chains by the flow: $left_off"
  }
  if {[llength $missed]} {
    lappend problems "[llength $missed] flops in no chain: [first_names $missed]"
  }

  if {[llength $lengths] != $chain_count} {
    lappend problems "[llength $lengths] chains, wanted $chain_count"
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$shortest == 0 || ($longest - $shortest) > $chain_spread * $shortest} {
    lappend problems "lengths $shortest to $longest differ by more than 2%"
  }
  list [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [first_names $problems] : "[llength $lengths] chains of $shortest to $longest flops"}]
}

# Routing layers
proc routing_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} { error "no layer $name" }
  return [$layer getRoutingLevel]
}

check routing_layers {
  set problems {}

  # The flow's setting
  set settings [interp create]
  $settings eval [list source $settings_file]
  if {![$settings eval {info exists signal_layers}]} {
    error "$settings_file sets no signal_layers"
  }
  set range [$settings eval {set signal_layers}]
  interp delete $settings
  set set_top [lindex [split $range -] end]
  if {$set_top ne $signal_top} {
    lappend problems "the flow routes signals up to $set_top, wanted $signal_top"
  }
  set top_level [routing_level $signal_top]

  # Pins and supply straps in the layout
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          lappend problems "pin [$bterm getName] on [$layer getName]"
        }
      }
    }
  }
  set supply_used {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} continue
          set name [$layer getName]
          if {$name ni $supply_used} { lappend supply_used $name }
          if {[$layer getRoutingLevel] > [routing_level $supply_top]} {
            lappend problems "[$net getName] strap on $name"
          }
        }
      }
    }
  }
  foreach layer $supply_layers {
    if {$layer ni $supply_used} {
      lappend problems "no supply straps on $layer"
    }
  }
  list [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [first_names $problems] : "signals $range, supplies on [join [lsort $supply_used] {, }]"}]
}

if {$failures} {
  puts "$failures of 6 checks failed"
  exit 1
}
puts "all 6 checks passed"
