# Loading, measurement and report procedures of the clock tree checks

set project_root [file normalize [file join [file dirname [info script]] .. ..]]
source $project_root/flow/common/platform.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# Limits
# The trees are built to 25 ps (partition) and 30 ps (top) of skew, and the
# limit leaves about as much again for routing and repair. A partition's
# registers may sit as far from the top's as port registers may sit from
# their own level's mean.
set register_skew_limit 50.0
set alignment_limit 30.0

# Latency
# The latency of a clock pin is the arrival of the rising edge of the clock
# source at that pin, midway between its early and its late arrival in the
# run's one corner, derates included and CRPR left out. The clock ports
# are driven by an ideal edge, as in the partition's timing view, so every
# latency counts from the clock port of its level.

set report_lines {}
set figure_lines {}
set faults {}

proc note {{line ""}} {
  lappend ::report_lines $line
}

proc figure {name args} {
  lappend ::figure_lines "FIGURE $name [join $args]"
}

proc fault {text} {
  lappend ::faults $text
  puts "FAULT $text"
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# An input named by the environment that must be readable
proc input_file {name} {
  set path [setting $name]
  if {$path eq ""} {
    fault "missing input: $name is not set"
  } elseif {![file readable $path]} {
    fault "missing input: $name $path"
  } else {
    return $path
  }
  return ""
}

proc finish {summary} {
  if {[llength $::faults]} {
    set result FAIL
    note "Faults"
    foreach text $::faults {
      note "  $text"
    }
    note
  } else {
    set result PASS
  }
  set report [setting REPORT]
  file mkdir [file dirname $report]
  set file [open $report w]
  puts $file [join $::report_lines \n]
  puts $file [join $::figure_lines \n]
  puts $file ""
  puts $file "Summary: $summary, $result"
  puts $file "CLOCK TREE $result"
  close $file
  puts [join $::report_lines \n]
  puts "Summary: $summary, $result"
  puts "CLOCK TREE $result"
  exit [expr {$result eq "PASS" ? 0 : 1}]
}

# A step that stops the check with a fault when it raises an error
proc step {name body} {
  if {[catch {uplevel 1 $body} message]} {
    fault "$name did not complete: [lindex [split $message \n] 0]"
    finish "$::level $::corner: $name did not complete"
  }
}

proc number {value} {
  return [format %.1f $value]
}

proc signed {value} {
  return [format %+.1f $value]
}

# Design and parasitics
# The driving cell of a clock port is dropped while the SDC is read. Every
# other line of the SDC is kept as the flow reads it after the tree.
proc load_design {database sdc spef} {
  read_db $database

  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    set ports {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] ni $clock_ports} {
        lappend ports $port
      }
    }
    if {[llength $ports]} {
      sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
  }
  set ::clock_tree_built 1
  set failed [catch {read_sdc $sdc} message]
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  if {$failed} {
    error "SDC $sdc: $message"
  }
  set_propagated_clock [all_clocks]

  source $::rc_script
  set_wire_rc -clock -layer M5
  if {$spef ne ""} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}

# Macros and clock gates are no sinks of a register tree.
proc is_register {cell} {
  foreach property {is_macro is_memory is_clock_gate} {
    if {[get_property $cell $property]} {
      return 0
    }
  }
  return [expr {![is_block $cell]}]
}

proc is_block {cell} {
  set name [get_property $cell ref_name]
  if {![info exists ::block_masters($name)]} {
    set master [[ord::get_db] findMaster $name]
    set ::block_masters($name) [expr {$master ne "NULL" && $master ne "" && [$master isBlock]}]
  }
  return $::block_masters($name)
}

# {clock {early late}} at a pin for the rising edge of each clock source
proc pin_arrivals {pin} {
  sta::redirect_string_begin
  set failed [catch {report_arrival -digits 3 $pin} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "report_arrival [get_full_name $pin]: $message"
  }
  set arrivals {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[string match {(* v) *} $line] || $line eq ""} {
      continue
    }
    if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock rise_early rise_late fall_early fall_late]} {
      error "unparsed arrival at [get_full_name $pin]: $line"
    }
    # A pin behind an inverting stage sees the rising source edge as a fall.
    if {[string is double -strict $rise_early] && [string is double -strict $rise_late]} {
      dict set arrivals $clock [list $rise_early $rise_late]
    } elseif {[string is double -strict $fall_early] && [string is double -strict $fall_late]} {
      dict set arrivals $clock [list $fall_early $fall_late]
    }
  }
  return $arrivals
}

proc midpoint {times} {
  lassign $times early late
  return [expr {($early + $late) / 2.0}]
}

# Latency of a pin for one clock, or an empty string where that clock does not reach it
proc pin_latency {pin clock} {
  set arrivals [pin_arrivals $pin]
  if {![dict exists $arrivals $clock]} {
    return ""
  }
  return [midpoint [dict get $arrivals $clock]]
}

# Register clock pins of a clock: rising-edge flops and every latch
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [concat [all_registers -clock_pins -rise_clock $clock -edge_triggered] \
      [all_registers -clock_pins -clock $clock -level_sensitive]] {
    if {[is_register [get_property $pin instance]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# {count min mean max earliest latest} of the register latencies of a clock.
# A register behind a clock mux that case analysis turns to another clock is
# left out.
proc register_latency {clock} {
  set latencies {}
  foreach pin [register_clock_pins $clock] {
    set latency [pin_latency $pin $clock]
    if {$latency ne ""} {
      lappend latencies [list [get_full_name $pin] $latency]
    }
  }
  if {![llength $latencies]} {
    return {0 0 0 0 {} {}}
  }
  set sorted [lsort -real -index 1 $latencies]
  set values [lmap item $latencies {lindex $item 1}]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  lassign [lindex $sorted 0] earliest low
  lassign [lindex $sorted end] latest high
  return [list [llength $values] $low $mean $high $earliest $latest]
}

# Register table of every clock, returning {clock {mean skew}} of each clock with registers
proc register_table {} {
  note "Register clock pins (ps)"
  note [format "  %-10s %9s %8s %8s %8s %8s %8s" Clock Registers Min Mean Max Skew Limit]
  set means {}
  set extremes {}
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    lassign [register_latency $clock] count low mean high earliest latest
    if {!$count} {
      note [format "  %-10s %9d" $clock 0]
      continue
    }
    set skew [expr {$high - $low}]
    note [format "  %-10s %9d %8s %8s %8s %8s %8s" $clock $count [number $low] [number $mean] [number $high] \
      [number $skew] [number $::register_skew_limit]]
    lappend extremes "  $clock earliest $earliest, latest $latest"
    figure register_mean_ps $clock [number $mean]
    figure register_skew_ps $clock [number $skew]
    if {$skew > $::register_skew_limit} {
      fault "$clock register skew [number $skew] ps is over the limit of [number $::register_skew_limit] ps"
    }
    dict set means $clock [list $mean $skew]
  }
  foreach line $extremes {
    note $line
  }
  note
  if {![dict size $means]} {
    fault "no register clock pin is reached by a clock"
  }
  return $means
}

# Utilization (every cell but fill, macros and taps included, over the core
# area) and the buffers and inverters that drive a clock
proc area_table {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set utilization [expr {100.0 * $cell_area / $core_area}]

  set clock_cells 0
  set clock_cell_area 0.0
  foreach cell [get_cells -filter "is_buffer == 1 || is_inverter == 1" *] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength [get_property $output clocks]]} {
      incr clock_cells
      set clock_cell_area [expr {$clock_cell_area + [get_property $cell area]}]
    }
  }

  note "Area"
  note [format "  %-34s %10s um2" "core" [number $core_area]]
  note [format "  %-34s %10s um2" "standard cells and macros" [number $cell_area]]
  note [format "  %-34s %10s %%" "utilization" [number $utilization]]
  note [format "  %-34s %10d" "clock buffers and inverters" $clock_cells]
  note [format "  %-34s %10s um2" "their area" [number $clock_cell_area]]
  note
  figure utilization_pct [number $utilization]
  figure clock_buffers $clock_cells
  figure clock_buffer_area_um2 [number $clock_cell_area]
  return [list $utilization $clock_cells]
}

proc parasitics_note {database spef} {
  return "[file tail $database], [expr {$spef eq "" ? "estimated" : "extracted"} ] parasitics"
}

proc header {title database spef} {
  note $title
  note
  note "Database    $database"
  if {$spef eq ""} {
    note "Parasitics  estimated from placement"
  } else {
    note "Parasitics  $spef"
  }
  note "Latency     mean of early and late arrival of the rising clock edge, from an ideal edge at the clock port"
  note
}
