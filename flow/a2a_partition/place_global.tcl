# First global placement, which the scan stitching orders the chains by

source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../common/load.tcl
open_step 2_5_scan

# The scan enable net gets its own tree after stitching, so the placer's
# repair must leave it alone.
set_dont_touch [get_nets scan_en]

# Input buffer and write registers
# Spread along the logic band, the entries took the spine's 2,048 data
# wires east with them, and the band under the macros overflowed. The pin
# registers, entries, write arbiter and bank write registers are kept west
# of the macro row, so that the crossbar and its selects stand there too
# and only the 1,152 write wires cross the band. The pin registers also have under 80 ps at
# the slow corner between pin and register, once the port budget, setup,
# uncertainty and the derates on the clock tree are taken.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_west [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_west [expr {min($macro_west, [[$inst getBBox] xMin])}]
  }
}
set region [odb::dbRegion_create $block input_entries]
$region setRegionType INCLUSIVE
odb::dbBox_create $region 0 0 [expr {$macro_west - round($macro_halo * $dbu)}] [expr {round($die_height * $dbu)}]

# The rows under the short check pair at the west end of the macro row
# join the region, which needs the room for its clock and hold buffers.
set pocket_east $macro_west
set pocket_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] eq "fakeram7_256x32" && [[$inst getBBox] xMin] < $macro_west + 30 * $dbu} {
    set pocket_east [expr {max($pocket_east, [[$inst getBBox] xMax])}]
    set pocket_top [expr {min($pocket_top, [[$inst getBBox] yMin])}]
  }
}
odb::dbBox_create $region [expr {$macro_west - round($macro_halo * $dbu)}] 0 \
  [expr {$pocket_east + round($macro_halo * $dbu)}] [expr {$pocket_top - round($macro_halo * $dbu)}]
set group [odb::dbGroup_create $region input_entries]
set entry_registers 0
foreach inst [$block getInsts] {
  if {[regexp {^(u_input_buffer\.(gen_source|pin_|spine_pop)|u_write_path\.bank_data|u_write_arbiter\.)} [$inst getName]]} {
    $group addInst $inst
    incr entry_registers
  }
}
puts "input buffer and write registers west of the macros: $entry_registers"

# Port buffers
# Every port that switches gets a buffer of its own. A buffer whose pin lies
# in the region joins its group, since the region keeps other cells out, and
# every port buffer is kept from the repairs, whose unbuffering took some out.
set ports_before [dict create]
foreach inst [$block getInsts] {
  dict set ports_before [$inst getName] 1
}
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
proc inside_region {region x y} {
  foreach box [$region getBoundaries] {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}
set port_buffers 0
set port_buffers_in_region 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {[dict exists $ports_before [$buffer getName]]} continue
    set_dont_touch [get_cells [$buffer getName]]
    incr port_buffers
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    if {[inside_region $region [$pin xMin] [$pin yMin]]} {
      $group addInst $buffer
      incr port_buffers_in_region
    }
  }
}
puts "port buffers: $port_buffers, in the region: $port_buffers_in_region"

# The crossbar and the check encoder are the logic in front of these
# registers. They have no names of their own, so their cells are found as
# the fan-in of the registers' inputs, up to the first registers.
proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}
set frontier {}
foreach inst [$group getInsts] {
  lappend frontier $inst
}
set crossbar 0
for {set level 0} {$level < $crossbar_depth && [llength $frontier]} {incr level} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm isClocked]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[is_register $source] || [$source getGroup] ne "NULL"} continue
        $group addInst $source
        lappend next $source
        incr crossbar
      }
    }
  }
  set frontier $next
}
puts "cells in front of them, also west of the macros: $crossbar"

global_placement -timing_driven -density $place_density

save_step 3_1_global
