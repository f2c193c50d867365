# Scan stitching by location: chains, lockup latches, scan enable tree

source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../common/load.tcl
open_step 3_1_global

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width_dbu [$die dx]

proc net_of {iterm prefix} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $prefix]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

[port_net scan_en] setDoNotTouch 0

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order
# Bands of ten rows are walked east and west in turn, so each flop is
# followed by a near neighbour.
set band_height [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc serpentine_key {x y} {
  global band_height die_width_dbu
  set band [expr {$y / $band_height}]
  if {$band % 2} {
    set x [expr {$die_width_dbu - $x}]
  }
  return [expr {wide($band) * $die_width_dbu + $x}]
}

# Scan flops by clock branch
# Before the clock tree exists the branches are the nets on the flops' clock
# pins: the root and one net behind each clock gate. Each branch is kept in
# one piece of a chain, and a lockup latch goes where a chain leaves a branch.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [centre $inst] x y
  set branch [[[$inst findITerm CLK] getNet] getName]
  lappend flops [list [serpentine_key $x $y] $inst $branch]
}
set flops [lsort -integer -index 0 $flops]

set order {}
set seen [dict create]
foreach flop $flops {
  dict lappend members [lindex $flop 2] [lindex $flop 1]
}
foreach flop $flops {
  set branch [lindex $flop 2]
  if {[dict exists $seen $branch]} continue
  dict set seen $branch 1
  lappend order {*}[dict get $members $branch]
}
puts "[llength $order] scan flops on [dict size $members] clock branches"

# Chains of equal length
set total [llength $order]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count ? 1 : 0)}]
  lappend chains [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
}

# Scan out drivers
# scan_out is tied low in the RTL. The tie and any port buffer behind it are
# removed before the chain's last flop drives the port.
proc free_output_port {name} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set driver [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach term [$driver getITerms] {
      if {[$term getIoType] eq "OUTPUT" && [$term getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      foreach term [$driver getITerms] {
        set input_net [$term getNet]
        if {[$term getIoType] ne "INPUT" || $input_net eq "NULL"} continue
        $term disconnect
        if {[llength [$input_net getITerms]] == 1 && [llength [$input_net getBTerms]] == 0} {
          set tie [[lindex [$input_net getITerms] 0] getInst]
          if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $input_net
          }
        }
      }
      odb::dbInst_destroy $driver
    }
  }
  return $net
}

# Stitch
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set latches 0
set report [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops_in_chain [lindex $chains $chain]
  set previous ""
  foreach inst $flops_in_chain {
    set scan_input [$inst findITerm SI]
    if {$previous eq ""} {
      $scan_input connect [port_net "scan_in\[$chain\]"]
    } else {
      set shift_net [net_of [$previous findITerm QN] [$previous getName]_qn]
      set previous_clock [[$previous findITerm CLK] getNet]
      if {$previous_clock ne [[$inst findITerm CLK] getNet]} {
        set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$latches]
        set latch_net [odb::dbNet_create $block scan_lockup_${chain}_${latches}_q]
        [$latch findITerm CLK] connect $previous_clock
        [$latch findITerm D] connect $shift_net
        [$latch findITerm Q] connect $latch_net
        lassign [centre $inst] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        set shift_net $latch_net
        incr latches
      }
      $scan_input connect $shift_net
    }
    set previous $inst
  }

  set out_net [free_output_port "scan_out\[$chain\]"]
  set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$out_buffer findITerm A] connect [net_of [$previous findITerm QN] [$previous getName]_qn]
  [$out_buffer findITerm Y] connect $out_net
  lassign [centre $previous] x y
  $out_buffer setLocation $x $y
  $out_buffer setPlacementStatus PLACED

  puts $report "chain $chain: [join [lmap inst $flops_in_chain {$inst getName}] { }]"
  puts "chain $chain: [llength $flops_in_chain] flops"
}
close $report
puts "$latches lockup latches"

# Scan enable tree
# Leaf buffers serve the scan enable pins of the scan flops and the clock
# gates in tiles of 12.5 um, and one buffer per column of tiles drives the
# leaves. The resizer sizes them later.
set scan_enable [port_net scan_en]
set tile [expr {round(12.5 * $dbu)}]
set column_width [expr {4 * $tile}]
set tiles [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm SE]
  lassign [centre $inst] x y
  dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" $iterm
}
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set trunk_master [$db findMaster BUFx6f_ASAP7_75t_L]
set columns [dict create]
foreach key [dict keys $tiles] {
  set pins [dict get $tiles $key]
  set buffer [odb::dbInst_create $block $leaf_master scan_enable_leaf_buffer_[join $key _]]
  set net [odb::dbNet_create $block scan_enable_leaf_[join $key _]]
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
    lassign [centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  dict lappend columns [expr {[lindex $key 0] * $tile / $column_width}] $buffer
}
foreach column [dict keys $columns] {
  set leaves [dict get $columns $column]
  set trunk [odb::dbInst_create $block $trunk_master scan_enable_trunk_buffer_$column]
  set net [odb::dbNet_create $block scan_enable_trunk_$column]
  set sum_x 0
  set sum_y 0
  foreach leaf $leaves {
    [$leaf findITerm A] connect $net
    lassign [centre $leaf] x y
    incr sum_x $x
    incr sum_y $y
  }
  [$trunk findITerm A] connect $scan_enable
  [$trunk findITerm Y] connect $net
  $trunk setLocation [expr {$sum_x / [llength $leaves]}] [expr {$sum_y / [llength $leaves]}]
  $trunk setPlacementStatus PLACED
}
puts "scan enable tree: [dict size $tiles] leaf buffers under [dict size $columns] trunk buffers"

global_connect
save_step 3_2_stitched
