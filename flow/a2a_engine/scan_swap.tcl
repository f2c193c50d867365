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

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(R|L|SL)$} $name -> edge size vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $name] && ![regexp {^SDF} $name]} {
      error "[$inst getName] ($name) has no scan twin"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  replace_flop $block $inst $twin $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

write_db $build/6_scan_swap.odb
