# Libraries, layout, load and rails for both IR-drop runs

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source $flow_root/flow/common/platform.tcl
set_thread_count $::env(THREADS)
set run_start [clock seconds]
set out_dir [file normalize $::env(OUT_DIR)]
file mkdir $out_dir

# Typical corner, as for the workload's power
foreach lib $typical_libs {
  read_liberty $lib
}

proc read_layout {path extra_lefs} {
  if {![file exists $path]} {
    error "no layout at $path"
  }
  if {[file extension $path] eq ".odb"} {
    read_db $path
  } else {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $extra_lefs] {
      read_lef $lef
    }
    read_def $path
  }
}

# Supply voltage: the nominal voltage that every typical library states
proc nominal_voltage {} {
  set voltages {}
  foreach lib $::typical_libs {
    set stream [open $lib rb]
    if {[file extension $lib] eq ".gz"} {
      zlib push gunzip $stream
    }
    set text [read $stream 20000]
    close $stream
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> volts]} {
      error "no nom_voltage in $lib"
    }
    lappend voltages $volts
  }
  if {[llength [lsort -unique -real $voltages]] != 1} {
    error "the typical libraries state different voltages: [lsort -unique $voltages]"
  }
  return [lindex $voltages 0]
}

# Wire resistance
# The platform leaves M8 and M9 without resistance, which stops the
# analysis; these are the extraction rules' values, in the platform's units.
proc set_grid_resistance {} {
  source $::rc_script
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Supply pins of cells added after the grid was built are joined here, and
# counted, so that their current is not left out.
proc join_supplies {} {
  set block [ord::get_db_block]
  set before 0
  foreach net {VDD VSS} {
    incr before [llength [[$block findNet $net] getITerms]]
  }
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set after 0
  foreach net {VDD VSS} {
    incr after [llength [[$block findNet $net] getITerms]]
  }
  return [expr {$after - $before}]
}

# Activity of the full-load window. Where the place-and-route tool can play
# the window through the netlist, its hook does so and names the method.
# Otherwise the ports take the window's activity and the analysis propagates
# it through the logic, which reads higher.
proc play_workload {scope} {
  set activity_file $::env(ACTIVITY)
  if {[info exists ::env(WORKLOAD_ACTIVITY_HOOK)]} {
    source $::env(WORKLOAD_ACTIVITY_HOOK)
    return $method
  }
  read_vcd -scope $scope $activity_file
  return "ports of the window, propagated through the logic"
}

# Load of each instance: cells at their workload power times the load
# factor, fixed powers by master or by instance name in place of their own.
# Returns the cells' own power, their load and the fixed powers, in watts.
proc load_instances {load_factor overload fixed_by_master fixed_by_instance} {
  set cells 0.0
  set load 0.0
  set fixed 0.0
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[dict exists $fixed_by_instance $name]} {
      set power [dict get $fixed_by_instance $name]
      set fixed [expr {$fixed + $power}]
    } elseif {[dict exists $fixed_by_master $master]} {
      set power [dict get $fixed_by_master $master]
      set fixed [expr {$fixed + $power}]
    } else {
      set own [lindex [sta::instance_power $name default] 3]
      set power [expr {$own * $load_factor}]
      set cells [expr {$cells + $own}]
      set load [expr {$load + $power}]
    }
    set_pdnsim_inst_power -inst $name -power [expr {$power * $overload}]
  }
  return [list [expr {$cells * $overload}] [expr {$load * $overload}] [expr {$fixed * $overload}]]
}

# Drop of one rail in volts: the worst, where it is, and the worst at each instance
proc analyze_rail {net volts sources} {
  set voltages $::out_dir/$net.voltage.csv
  analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages
  set stream [open $voltages]
  gets $stream
  set worst 0.0
  set worst_place ""
  set drops [dict create]
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set instance [lindex $fields 0]
    set drop [expr {abs($volts - [lindex $fields 5])}]
    if {![dict exists $drops $instance] || $drop > [dict get $drops $instance]} {
      dict set drops $instance $drop
    }
    if {$drop > $worst} {
      set worst $drop
      set worst_place [format "%s (%.2f, %.2f)" $instance [lindex $fields 3] [lindex $fields 4]]
    }
  }
  close $stream
  if {[dict size $drops] == 0} {
    error "no pins of $net in $voltages"
  }
  return [list $worst $worst_place $drops]
}

proc millis {watts} { return [format %.2f [expr {$watts * 1e3}]] }

proc run_time {} { return [expr {[clock seconds] - $::run_start}] }
