# Static IR drop of the partition alone, once for each copy's activity

source [file join [file dirname [info script]] common.tcl]

set macro_power [dict create fakeram_256x128 5.0e-3 fakeram7_256x32 1.5e-3]
foreach macro [dict keys $macro_power] {
  read_liberty [macro_lib $macro]
}
read_layout $::env(LAYOUT) [lmap macro [dict keys $macro_power] {macro_lef $macro}]
read_sdc $::env(SDC)
set_grid_resistance
set joined [join_supplies]
set supply [nominal_voltage]

# Feed points every micron along the M6 supply pins, which the top's M7
# reaches. Pins on other layers (the rail ends at the edge) are left out,
# since the top joins none of them.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set feed_step 1.0
set feed_layer M6
foreach {net volts} [list VDD $supply VSS 0.0] {
  set sources($net) $out_dir/$net.vsrc
  set stream [open $sources($net) w]
  set points 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $feed_layer} {
          continue
        }
        set x0 [expr {double([$box xMin]) / $dbu}]
        set y0 [expr {double([$box yMin]) / $dbu}]
        set x1 [expr {double([$box xMax]) / $dbu}]
        set y1 [expr {double([$box yMax]) / $dbu}]
        set across [expr {min($x1 - $x0, $y1 - $y0)}]
        if {$x1 - $x0 >= $y1 - $y0} {
          set y [expr {($y0 + $y1) / 2}]
          for {set x [expr {$x0 + $across / 2}]} {$x <= $x1} {set x [expr {$x + $feed_step}]} {
            puts $stream [format "%.4f, %.4f, %.4f, %.3f" $x $y $across $volts]
            incr points
          }
        } else {
          set x [expr {($x0 + $x1) / 2}]
          for {set y [expr {$y0 + $across / 2}]} {$y <= $y1} {set y [expr {$y + $feed_step}]} {
            puts $stream [format "%.4f, %.4f, %.4f, %.3f" $x $y $across $volts]
            incr points
          }
        }
      }
    }
  }
  close $stream
  if {$points == 0} {
    error "$net has no $feed_layer pins to feed"
  }
  set feed_points($net) $points
}

# One analysis for each partition's activity
set rows {}
set worst [dict create VDD {0.0 "" ""} VSS {0.0 "" ""}]
foreach instance $::env(INSTANCES) {
  set method [play_workload $::env(ACTIVITY_SCOPE)/$instance]
  lassign [load_instances $::env(LOAD_FACTOR) $::env(OVERLOAD) $macro_power {}] cells load macros
  set total($instance) [expr {$load + $macros}]
  set row [list $instance [millis $cells] [millis $load] [millis $macros] [millis [expr {$load + $macros}]]]
  foreach net {VDD VSS} {
    lassign [analyze_rail $net [expr {$net eq "VDD" ? $supply : 0.0}] $sources($net)] drop place
    lappend row [format %.3f [expr {$drop * 1e3}]]
    if {$drop > [lindex [dict get $worst $net] 0]} {
      dict set worst $net [list $drop $instance $place]
    }
  }
  lappend rows $row
}

# Each copy's power for the top
set table [open $out_dir/a2a_partition_power.tsv w]
puts $table "instance\ttotal_w"
foreach instance $::env(INSTANCES) {
  puts $table "$instance\t$total($instance)"
}
close $table

# Report
set report [open $::env(REPORT) w]
puts $report "a2a_partition static IR drop: cells at $::env(LOAD_FACTOR) times the workload's full-load power, macros active"
puts $report "layout     $::env(LAYOUT)"
puts $report "activity   $::env(ACTIVITY), scope $::env(ACTIVITY_SCOPE)/INSTANCE"
puts $report "method     $method"
puts $report "supply     $supply V (typical libraries' nominal voltage)"
puts $report "feed       $feed_points(VDD) VDD and $feed_points(VSS) VSS points along the $feed_layer supply pins"
puts $report "macros     [join [lmap {macro watts} $macro_power {format "%s %s mW" $macro [millis $watts]}] {, }]"
if {$::env(OVERLOAD) != 1} {
  puts $report "overload   every power times $::env(OVERLOAD)"
}
if {$joined > 0} {
  puts $report "warning    $joined supply pins were off their nets and were joined for this analysis"
}
puts $report ""
puts $report [format "%-14s %9s %9s %10s %9s %8s %8s" instance cells_mw load_mw macros_mw total_mw VDD_mv VSS_mv]
foreach row $rows {
  puts $report [format "%-14s %9s %9s %10s %9s %8s %8s" {*}$row]
}
puts $report ""
foreach net {VDD VSS} {
  lassign [dict get $worst $net] drop instance place
  puts $report [format "worst %s %.3f mV %.3f %% for %s at %s" $net [expr {$drop * 1e3}] [expr {100 * $drop / $supply}] \
    $instance $place]
}
puts $report "run time [run_time] s"
close $report
