# Top scan chains stitched by location into eight chains of equal length

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $scan_chain_count

proc pin_net {block inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# Follows a clock pin back through buffers, inverters and clock gates to the port or
# cell that starts its branch, and returns that root with the edge that clocks the pin.
proc clock_root {iterm edge} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $edge]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return [list "undriven" $edge]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^INV} $master]} {
      set net [[$inst findITerm A] getNet]
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    } else {
      return [list [$inst getName] $edge]
    }
  }
  return [list "undriven" $edge]
}

# Scan flops with place, root and edge
set flops {}
set root_size [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])} $master -> kind]} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [clock_root [$inst findITerm CLK] [expr {$kind eq "H" ? "rise" : "fall"}]] root edge
  lappend flops [list $inst $x $y $root $edge]
  dict incr root_size $root
}
set total [llength $flops]
set main_root [lindex [lsort -stride 2 -index 1 -integer -decreasing $root_size] 0]
puts "scan: $total flops, clock roots: $root_size"

# A synchronizer's first stage is the first flop of an a2a_synchronizer, or a
# flop that takes D straight from a port, or through buffers at most from a
# flop of another root or from a partition's output, which runs on the main
# clock. Its Q must feed nothing but the second stage, so a chain never ends
# on it and no lockup latch follows it.
proc is_first_stage {flop} {
  global main_root
  lassign $flop inst x y root edge
  # The database keeps the netlist's escapes in names (stage\[0\])
  if {[regexp {synchronizer\.stage\\?\[0\\?\]} [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$hops == 0}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [$driver getMaster]
    if {[$master isBlock]} {
      return [expr {$root ne $main_root}]
    }
    if {[regexp {^SDF} [$master getName]]} {
      set driver_root [lindex [clock_root [$driver findITerm CLK] rise] 0]
      return [expr {$driver_root ne $root}]
    }
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
# Flops of the smaller roots (the register port and TAP domains, near the south edge) go
# together behind the first flop of their chain, so that every chain starts and ends on
# the main clock. Within a root rising-edge flops come first: a lockup latch is needed
# only between rising-edge flops of different roots.
set first_stages [llength [lsearch -all [lmap flop $flops {is_first_stage $flop}] 1]]
puts "scan: $first_stages flops that take D from another root or a port"
set minor_roots [lsort [lsearch -all -inline -not [dict keys $root_size] $main_root]]
proc order_chain {flops} {
  global main_root minor_roots
  set main {}
  set minor {}
  foreach flop $flops {
    if {[lindex $flop 3] eq $main_root} {
      lappend main $flop
    } else {
      # First stages lead their root's group, so a latch never follows one
      set rank [expr {4 * [lsearch $minor_roots [lindex $flop 3]] + 2 * ([lindex $flop 4] eq "fall") + ![is_first_stage $flop]}]
      lappend minor [list $rank {*}$flop]
    }
  }
  set minor [lmap flop [lsort -integer -index 0 $minor] {lrange $flop 1 end}]
  if {$minor eq {}} {
    return $main
  }

  # The minor group hangs behind a main-root flop that is no first stage
  set lead 0
  while {$lead < [llength $main] - 1 && [is_first_stage [lindex $main $lead]]} {
    incr lead
  }
  return [concat [list [lindex $main $lead]] $minor [lreplace $main $lead $lead]]
}

# Eight slices by x, each walked north on its west half and back south on its east half,
# so that every chain starts and ends at the south edge
set by_x [lsort -real -index 1 $flops]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set start 0
set chains {}
for {set slice 0} {$slice < $chain_count} {incr slice} {
  set length [expr {$base + ($slice < $extra)}]
  set members [lrange $by_x $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {$length / 2}]
  set north [lsort -real -index 2 [lrange $members 0 [expr {$half - 1}]]]
  set south [lsort -real -decreasing -index 2 [lrange $members $half end]]
  lappend chains [order_chain [concat $north $south]]
}

set chains [lmap chain $chains {
  set position [expr {[llength $chain] - 1}]
  while {$position > 0 && [is_first_stage [lindex $chain $position]]} {
    incr position -1
  }
  if {$position < [llength $chain] - 1} {
    set last [lindex $chain $position]
    set chain [lreplace $chain $position $position]
    lappend chain $last
  }
  set chain
}]

# Chain ports matched to the slices from west to east
proc ports_by_x {block pattern count} {
  set ports {}
  for {set k 0} {$k < $count} {incr k} {
    set bterm [$block findBTerm [format $pattern $k]]
    lassign [$bterm getFirstPinLocation] found x y
    lappend ports [list $bterm $x]
  }
  return [lmap port [lsort -integer -index 1 $ports] {lindex $port 0}]
}
set inputs [ports_by_x $block "scan_in\[%d\]" $chain_count]
set outputs [ports_by_x $block "scan_out\[%d\]" $chain_count]

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_QN"]
    $iterm connect $net
  }
  return $net
}

proc port_net {block bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# Stitch
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set latches 0
set report [open $build/scan_chains.txt w]
for {set slice 0} {$slice < $chain_count} {incr slice} {
  set chain [lindex $chains $slice]
  set scan_in [lindex $inputs $slice]
  set scan_out [lindex $outputs $slice]
  regexp {\[([0-9]+)\]} [$scan_in getName] -> index
  if {[$scan_out getName] ne "scan_out\[$index\]"} {
    error "scan_in\[$index\] and [$scan_out getName] do not face the same slice"
  }

  set previous ""
  foreach flop $chain {
    lassign $flop inst x y root edge
    if {$previous eq ""} {
      set net [port_net $block $scan_in]
    } else {
      lassign $previous previous_inst px py previous_root previous_edge
      set net [output_net $block $previous_inst]
      if {$previous_root ne $root && $previous_edge eq "rise" && $edge eq "rise"} {
        if {[is_first_stage $previous]} {
          error "scan: a lockup latch would follow the synchronizer stage [$previous_inst getName]"
        }
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${index}_$latches"]
        [$latch findITerm CLK] connect [pin_net $block $previous_inst CLK]
        [$latch findITerm D] connect $net
        set net [odb::dbNet_create $block "scan_lockup_${index}_${latches}_Q"]
        [$latch findITerm Q] connect $net
        $latch setLocation $px $py
        $latch setPlacementStatus PLACED
        incr latches
      }
    }
    [$inst findITerm SI] connect $net
    set previous $flop
  }

  # The RTL ties the top chains' outputs low
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[regexp {^TIE} [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect [output_net $block [lindex $previous 0]]

  puts $report "chain $index: [lmap flop $chain {[lindex $flop 0] getName}]"
  puts "scan: chain $index has [llength $chain] flops"
}
# Flops that the swap step left plain are named, so that the chain checks
# can tell them from flops that stitching lost
set off_chains {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    lappend off_chains [$inst getName]
  }
}
puts $report "off chains: $off_chains"
close $report
puts "scan: $latches lockup latches"

# Partition chains run from pin to pin, through buffers at most
proc buffered_net {net direction} {
  for {set hops 0} {$hops < 64} {incr hops} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      if {$direction eq "down" && [$iterm isInputSignal]} {
        set next [[$inst findITerm Y] getNet]
      } elseif {$direction eq "up" && [$iterm isOutputSignal]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    if {$next eq ""} {
      return $net
    }
    set net $next
  }
  return $net
}
set through 0
foreach inst [$block getInsts] {
  if {![regexp {^u_partition([0-7])$} [$inst getName] -> partition]} {
    continue
  }
  for {set k 0} {$k < 6} {incr k} {
    set bit [expr {8 + 6 * $partition + $k}]
    set pin_net [[$inst findITerm scan_in\[$k\]] getNet]
    set port_net [[$block findBTerm scan_in\[$bit\]] getNet]
    if {$port_net eq "NULL" || [buffered_net $port_net down] ne $pin_net} {
      error "scan_in\[$bit\] does not reach [$inst getName]/scan_in\[$k\] directly"
    }
    set pin_net [[$inst findITerm scan_out\[$k\]] getNet]
    set port_net [[$block findBTerm scan_out\[$bit\]] getNet]
    if {$port_net eq "NULL" || [buffered_net $port_net up] ne $pin_net} {
      error "[$inst getName]/scan_out\[$k\] does not reach scan_out\[$bit\] directly"
    }
    incr through
  }
}
puts "scan: $through partition chains wired pin to pin"
