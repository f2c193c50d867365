# Engine pins: ingress west and egress east beside each partition's band, control and test south

set stage_input 2_floorplan.odb
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] stack.tcl]

# Links
for {set link 0} {$link < 8} {incr link} {
  lassign [partition_origin $link] x y
  set band "[format %.3f $y]-[format %.3f [expr {$y + $partition_height}]]"
  set_io_pin_constraint -pin_names [get_ports "ingress${link}_*"] -region left:$band
}

# Egress pins level with the partition's own, on the same track and layer, so
# that each link crosses the east column straight through its port buffer
set partition_master [[ord::get_db] findMaster a2a_partition]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
for {set link 0} {$link < 8} {incr link} {
  lassign [partition_origin $link] x y
  foreach port [get_ports "egress${link}_*"] {
    set name [get_property $port name]
    regsub "^egress${link}_" $name egress_ pin_name
    set mpin [lindex [[$partition_master findMTerm $pin_name] getMPins] 0]
    set shape [lindex [$mpin getGeometry] 0]
    set pin_y [expr {$y + double([$shape yMin] + [$shape yMax]) / 2 / $dbu}]
    set pin_height [expr {double([$shape yMax] - [$shape yMin]) / $dbu}]
    set pin_length [expr {double([$shape xMax] - [$shape xMin]) / $dbu}]
    place_pin -pin_name $name -layer [[$shape getTechLayer] getName] \
      -location [list $die_width $pin_y] -pin_size [list $pin_length $pin_height] -force_to_die_boundary
  }
}

# Core clock and reset at mid-height, in the channel between partitions 3 and 4
lassign [partition_origin 4] x upper
set lower [expr {$upper - $partition_pitch + $partition_height}]
set_io_pin_constraint -pin_names [get_ports {core_clk core_rst_n}] \
  -region left:[format %.3f $lower]-[format %.3f $upper]

# Register port, configuration clock and TAP below the strip
set_io_pin_constraint -pin_names [get_ports {reg_* cfg_clk cfg_rst_n tck tms tdi tdo}] \
  -region bottom:2-[format %.3f [expr {$stack_left - 2}]]

# Top chains start and end below the strip, chain 0 at the west, each scan_in beside its scan_out
for {set chain 0} {$chain < 8} {incr chain} {
  set x [snap_down [expr {$stack_left * ($chain + 0.5) / 8.0}] 0.048]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [expr {$x - 0.372}] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$x + 0.396}] 0] -force_to_die_boundary
}

# Partition chains and scan control below the partition column, where those chains climb
# to the partitions' south pins
set partition_scan [get_ports {scan_mode scan_en}]
for {set bit 8} {$bit < 56} {incr bit} {
  lappend partition_scan [get_ports "scan_in\[$bit\]"] [get_ports "scan_out\[$bit\]"]
}
set_io_pin_constraint -pin_names $partition_scan \
  -region bottom:[format %.3f $stack_left]-[format %.3f [expr {$stack_left + $partition_width}]]

# No west pin on the tracks of the top's M6 supply straps, which start at the west edge
set strap_exclusions {}
foreach row [m6_strap_rows] {
  set y [lindex $row 1]
  lappend strap_exclusions -exclude \
    left:[format %.3f [expr {$y - $strap_m6_pin_clearance}]]-[format %.3f [expr {$y + $strap_m6_pin_clearance}]]
}

place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 2 {*}$strap_exclusions

write_db $build/3_pins.odb
