# Pin placement: spine on the west edge, egress on the east, control on the south

source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../common/load.tcl
open_step 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Side edge slots
# Every second track of M4 and of M6 holds a pin. The slots of both layers
# are merged by height, so the pins keep their order along the edge.
proc edge_slots {low high} {
  global block dbu side_layers side_track_step
  set slots {}
  foreach layer_name $side_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set heights [[$block findTrackGrid $layer] getGridY]
    for {set i 0} {$i < [llength $heights]} {incr i $side_track_step} {
      set y [expr {double([lindex $heights $i]) / $dbu}]
      if {$y >= $low && $y <= $high} {
        lappend slots [list $y $layer_name]
      }
    }
  }
  return [lsort -real -index 0 $slots]
}

# Pins spread evenly over the slots, in order from south to north
proc place_side_pins {pins slots x} {
  set count [llength $pins]
  set step [expr {double([llength $slots]) / $count}]
  if {$step < 1.0} {
    error "[llength $slots] slots for $count pins"
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $slots [expr {int(($i + 0.5) * $step)}]] y layer_name
    place_pin -pin_name [lindex $pins $i] -layer $layer_name -location [list $x $y] -force_to_die_boundary
  }
}

# Spine, west edge, ordered by source
set spine_pins {}
for {set source 0} {$source < 8} {incr source} {
  for {set bit 0} {$bit < 256} {incr bit} {
    lappend spine_pins "spine_data\[[expr {256 * $source + $bit}]\]"
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend spine_pins "spine_header\[[expr {16 * $source + $bit}]\]"
  }
  lappend spine_pins "spine_valid\[$source\]" "spine_pop\[$source\]"
}
place_side_pins $spine_pins [edge_slots {*}$spine_span] 0

# Egress, east edge beside the logic band
set egress_pins {}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend egress_pins "egress_data\[$bit\]"
}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend egress_pins "egress_header\[$bit\]"
}
lappend egress_pins egress_valid egress_error egress_ready
place_side_pins $egress_pins [edge_slots {*}$egress_span] $die_width

# Clock, reset, BIST, events and scan, south edge near the west corner
set south_pins {core_clk rst_n rank[0] rank[1] rank[2] bist_start bist_done}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend south_pins "bist_fail\[$bit\]"
}
lappend south_pins ecc_corrected ecc_uncorrected scan_mode scan_en
for {set chain 0} {$chain < 6} {incr chain} {
  lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set x $south_start
foreach pin $south_pins {
  place_pin -pin_name $pin -layer $south_layer -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $south_pitch}]
}

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    puts "unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced pins have no place"
}
save_step 2_2_pins
