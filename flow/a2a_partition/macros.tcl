# Macro row along the north edge, pairs facing shared pin channels

source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../common/load.tcl
open_step 2_2_pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find each macro by bank and role
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![regexp {bank\D*(\d+).*u_(data_low|data_high|check)} $name -> bank role]} {
    error "macro $name is not a bank macro"
  }
  set bank_macro($bank,$role) $name
}
if {[array size bank_macro] != 12} {
  error "found [array size bank_macro] bank macros, expected 12"
}

# Pairs from west to east
# The short check pair of banks 0 and 1 comes first, so that the rows under
# it widen the band where the input logic's wires leave the west strip.
# Every macro is flipped upside down, so that its clock, enable and address
# pins, at the top of the cell's pin edge, come out at the bottom next to the
# logic band. The left macro is also mirrored so that its pins, on the left
# edge of the cell, face the channel.
set pairs [list \
  [list $bank_macro(0,check) $bank_macro(1,check) $check_channel] \
  [list $bank_macro(0,data_low) $bank_macro(0,data_high) $data_channel] \
  [list $bank_macro(1,data_low) $bank_macro(1,data_high) $data_channel] \
  [list $bank_macro(2,data_low) $bank_macro(2,data_high) $data_channel] \
  [list $bank_macro(2,check) $bank_macro(3,check) $check_channel] \
  [list $bank_macro(3,data_low) $bank_macro(3,data_high) $data_channel]]

# Every macro sits on a row boundary just below the top of the core.
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# The row ends at the east edge of the core, less a little room for
# place_macro to put the pins on track.
set row_width 0.0
foreach pair $pairs {
  lassign $pair left right channel
  set row_width [expr {$row_width + [lindex [macro_size $left] 0] + $channel + [lindex [macro_size $right] 0]}]
}
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set x [expr {floor(($core_right - $row_width - 0.2) / $site_width) * $site_width}]
puts "macro row starts at x = [format %.2f $x] um"

set channels {}
foreach pair $pairs {
  lassign $pair left right channel
  lassign [macro_size $left] width height
  set y [expr {floor(($core_top - $height) / $row_height) * $row_height}]
  place_macro -macro_name $left -location [list $x $y] -orientation R180
  set channel_left [expr {$x + $width}]
  set x [expr {$channel_left + $channel}]
  lassign [macro_size $right] width height
  place_macro -macro_name $right -location [list $x $y] -orientation MX
  lappend channels [list $channel_left $y $x $die_height]
  set x [expr {$x + $width}]
}

foreach name [array names bank_macro] {
  set inst [$block findInst $bank_macro($name)]
  $inst setPlacementStatus FIRM
}

# Pin channels
# The channels are narrower than a tapped row needs, so no cell may stand
# in them. The router uses them for the macro pins.
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  create_blockage -region [list $x1 [expr {$y1 - $macro_halo}] $x2 $y2]
}

# Above the macros, the strip to the north edge is less than a row
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set top [expr {[$box yMax] / double($dbu)}]
  if {$top < $die_height} {
    create_blockage -region [list [expr {[$box xMin] / double($dbu)}] $top [expr {[$box xMax] / double($dbu)}] $die_height]
  }
}

# Pockets under the check pairs
# The rows under a short pair are closed on three sides by macros, and
# their wires leave through the bottom alone, so the placer keeps logic out
# of them (a soft blockage, which leaves the taps and later buffers in
# place). The pocket under the west pair is left open for the input logic.
set row_bottom [tcl::mathfunc::min {*}[lmap channel $channels {lindex $channel 1}]]
set check_width [lindex [macro_size $bank_macro(0,check)] 0]
set pockets [lsort -real -index 0 [lsearch -all -inline -index 1 -not -real $channels $row_bottom]]
foreach channel [lrange $pockets 1 end] {
  lassign $channel x1 y1 x2 y2
  create_blockage -region [list [expr {$x1 - $check_width}] $row_bottom [expr {$x2 + $check_width}] [expr {$y1 - $macro_halo}]] \
    -soft
}

save_step 2_3_macros
