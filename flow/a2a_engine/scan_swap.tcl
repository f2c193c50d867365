# Every top flop becomes its scan twin, with its scan enable on scan_en

set stage_input 5_grid.odb
source [file join [file dirname [info script]] open.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQN and DFFLQN have twins SDFH and SDFL with the same D, CLK and QN. The twin has
# two more pins, which swapMaster refuses, so the flop is rebuilt under its own name.
proc replace_flop {block inst twin scan_enable} {
  set name [$inst getName]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  $flop setOrient $orient
  $flop setLocation $x $y
  if {$status ne "NONE"} {
    $flop setPlacementStatus $status
  }
}

# A flop clocked on a falling edge stays off the chains. Shift mode times
# scan_en from 2.5 ns after the rising edge, which is that flop's own sampling
# edge, so its SE pin missed setup by 281 to 794 ps however the scan_en tree
# was built (runs E9 and E10). The only one is the TAP's tdo flop, the output
# stage that IEEE 1149.1 asks for, whose D is also seen on tdo.
proc falling_edge {inst} {
  if {[regexp {^DFFL} [[$inst getMaster] getName]]} {
    return 1
  }
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^INV} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(R|L|SL)$} $name -> edge size vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $name] && ![regexp {^SDF} $name]} {
      error "[$inst getName] ($name) has no scan twin"
    }
    continue
  }
  if {[falling_edge $inst]} {
    lappend unscanned [$inst getName]
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  replace_flop $block $inst $twin $scan_enable
  incr swapped
}
puts "scan flops: $swapped, left off the chains: $unscanned"

write_db $build/6_scan_swap.odb
