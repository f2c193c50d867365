# Static IR drop of the top, fed from its bumps, with each partition as a block

source [file join [file dirname [info script]] common.tcl]

read_liberty $::env(PARTITION_LIB)
read_layout $::env(LAYOUT) [list $::env(PARTITION_LEF)]
read_sdc $::env(SDC)
set_grid_resistance
set joined [join_supplies]
set supply [nominal_voltage]

# Bumps: the [power] sources of the sign-off configuration
set bump_size $::env(BUMP_SIZE)
set stream [open $::env(SOURCES)]
set net ""
set section ""
array set bumps {VDD {} VSS {}}
set bump_layers {}
while {[gets $stream line] >= 0} {
  if {[regexp {^\[\[?([A-Za-z0-9_.]+)\]\]?\s*(#.*)?$} $line -> section]} {
    set net ""
    continue
  }
  if {$section eq "power" && [regexp {^\s*sources\.(\w+)\s*=\s*\[} $line -> net]} {
    set line [string range $line [string first "\[" $line]+1 end]
  }
  if {$net eq ""} {
    continue
  }
  foreach {- layer x y} [regexp -all -inline {\[\s*"([^"]+)"\s*,\s*([-0-9.eE+]+)\s*,\s*([-0-9.eE+]+)\s*\]} $line] {
    lappend bumps($net) [list $x $y]
    lappend bump_layers $layer
  }
  if {[regexp {^\s*\]} $line]} {
    set net ""
  }
}
close $stream
set bump_layers [lsort -unique $bump_layers]

# A bump that misses its net's top straps would feed nothing, so each one
# must lie on them.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach {net volts} [list VDD $supply VSS 0.0] {
  if {[llength $bumps($net)] == 0} {
    error "no $net sources in $::env(SOURCES)"
  }
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in $bump_layers} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach point $bumps($net) {
    lassign $point x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set landed 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set landed 1
        break
      }
    }
    if {!$landed} {
      error "$net bump at ($point) lies on no $net strap of [join $bump_layers {, }]"
    }
  }
  set sources($net) $out_dir/$net.vsrc
  set stream [open $sources($net) w]
  foreach point $bumps($net) {
    puts $stream [format "%s, %s, %s, %.3f" {*}$point $bump_size $volts]
  }
  close $stream
}

# Each partition draws what its own run gave for that copy
set block_power [dict create]
set stream [open $::env(PARTITION_POWER)]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line \t] instance watts
  dict set block_power $instance $watts
}
close $stream
set blocks [lmap cell [get_cells -filter "ref_name == a2a_partition" *] {get_full_name $cell}]
foreach instance $blocks {
  if {![dict exists $block_power $instance]} {
    error "no power for $instance in $::env(PARTITION_POWER)"
  }
}
foreach instance [dict keys $block_power] {
  if {$instance ni $blocks} {
    error "$instance of $::env(PARTITION_POWER) is not a partition of this layout"
  }
}

# The netlist cannot play the partitions' outputs, so they take the activity
# that the same window gave each of them in the workload run.
set block_activity [dict create]
set stream [open $::env(BLOCK_ACTIVITY)]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line \t] pin toggles duty
  dict set block_activity $pin [list $toggles $duty]
}
close $stream
set block_outputs 0
set played_outputs 0
foreach pin [get_pins -of_objects [get_cells $blocks] -filter "direction == output"] {
  incr block_outputs
  set name [get_full_name $pin]
  if {[dict exists $block_activity $name]} {
    lassign [dict get $block_activity $name] toggles duty
    set_power_activity -pins $pin -activity $toggles -duty $duty
    incr played_outputs
  }
}

set method [play_workload $::env(ACTIVITY_SCOPE)]
lassign [load_instances $::env(LOAD_FACTOR) $::env(OVERLOAD) {} $block_power] cells load partitions

set worst [dict create]
foreach {net volts} [list VDD $supply VSS 0.0] {
  lassign [analyze_rail $net $volts $sources($net)] drop place drops
  dict set worst $net [list $drop $place]
  foreach partition $blocks {
    set at($partition,$net) [dict get $drops $partition]
  }
}

# Report
set report [open $::env(REPORT) w]
puts $report "a2a_engine static IR drop: cells at $::env(LOAD_FACTOR) times the workload's full-load power, partitions as their runs gave"
puts $report "layout     $::env(LAYOUT)"
puts $report "activity   $::env(ACTIVITY), scope $::env(ACTIVITY_SCOPE)"
puts $report "supply     $supply V (typical libraries' nominal voltage)"
puts $report "feed       [llength $bumps(VDD)] VDD and [llength $bumps(VSS)] VSS bumps on [join $bump_layers {, }], $bump_size um square, from $::env(SOURCES)"
puts $report "power      cells [millis $cells] mW, load [millis $load] mW, partitions [millis $partitions] mW, total [millis [expr {$load + $partitions}]] mW"
puts $report "method     $method"
puts $report "outputs    $played_outputs of $block_outputs partition outputs took the workload's activity, the rest are left to the method"
if {$::env(OVERLOAD) != 1} {
  puts $report "overload   every power times $::env(OVERLOAD)"
}
if {$joined > 0} {
  puts $report "warning    $joined supply pins were off their nets and were joined for this analysis"
}
puts $report ""
puts $report [format "%-14s %9s %8s %8s" instance power_mw VDD_mv VSS_mv]
foreach partition $blocks {
  puts $report [format "%-14s %9s %8.3f %8.3f" $partition [millis [expr {[dict get $block_power $partition] * $::env(OVERLOAD)}]] \
    [expr {$at($partition,VDD) * 1e3}] [expr {$at($partition,VSS) * 1e3}]]
}
puts $report ""
foreach net {VDD VSS} {
  lassign [dict get $worst $net] drop place
  puts $report [format "worst %s %.3f mV %.3f %% at %s" $net [expr {$drop * 1e3}] [expr {100 * $drop / $supply}] $place]
}
puts $report "run time [run_time] s"
close $report
