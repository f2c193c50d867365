# Threshold-voltage ECO on the routed top
#
# The route step's repair can leave a few ends just short: on run E19 its
# last round left hold at -0.011 ps at u_parser2.in_chunk_beat_select[2]
# (sign-off: -0.8 ps at FF) with 23.6 ps of setup slack there, and setup at
# -12.6 ps on tms into the TAP's state[1] in capture mode (sign-off:
# -18.2 ps), whose buffers and gates were already the largest that repair
# would use. A cell's flavours (SLVT, LVT, RVT) share its footprint and pins,
# so swapping them needs no new placement or routing. This step times the
# routed layout on its own extraction in every mode at both corners, with
# the modes' constraints as sign-off reads them, and then:
#
# * for each end under hold_aim, swaps the cell that drives its D pin alone
#   to the next slower flavour (SLVT to LVT to RVT), while the end's setup
#   slack stays at least setup_keep;
# * for each end under setup_aim, swaps the cells of its worst path to the
#   next faster flavour, one at a time from the slowest stage, while every
#   end that such a cell reaches keeps its hold slack at least hold_keep.
#
# The aims leave room for the flow's port budgets, which count from a
# register chosen over both corners where sign-off chooses one a corner: on
# E19 the flow read those two ends 5.6 ps and 0.8 ps better than sign-off.
#
# Each swap is timed and taken back if it breaks those conditions. The step
# reports every swap and the slacks before and after; it changes no wire.

source [file join [file dirname [info script]] late.tcl]
open_stage 11_route

set setup_aim 6.0
set hold_aim 2.0
set setup_keep 6.0
set hold_keep 2.0
set eco_report $build/reports/eco.rpt

# Timing on the routed wires: one extraction serves both corners.
proc time_routed {} {
  global build rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build/eco_parasitics.spef
  read_spef $build/eco_parasitics.spef
}
time_routed

set report [open $eco_report w]
proc note {text} {
  global report
  puts $text
  puts $report $text
  flush $report
}

# Worst slack at a pin over every mode, setup (max) or hold (min)
proc pin_slack {pin side} {
  set worst 1e30
  foreach mode $::timing_modes {
    set_mode $mode
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  set_mode func
  return $worst
}

# Failing ends of every mode, by pin name, with their worst path's slack
proc failing_ends {side limit} {
  set ends {}
  foreach mode $::timing_modes {
    set_mode $mode
    foreach path [find_timing_paths -path_delay $side -group_path_count 200 -endpoint_path_count 1 -slack_max $limit] {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
        dict set ends $name $slack
      }
    }
  }
  set_mode func
  return $ends
}

# Flavours, slowest last
set flavours {SL L R}
proc flavour_step {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  set index [lsearch -exact $::flavours $flavour]
  incr index [expr {$direction eq "slower" ? 1 : -1}]
  if {$index < 0 || $index >= [llength $::flavours]} {
    return ""
  }
  set name $stem[lindex $::flavours $index]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}
proc swap_flavour {inst_name master_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set old [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster $master_name]
  return $old
}

# Ends whose paths pass a cell's output, for the hold guard
proc reached_ends {inst_name} {
  set pins [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"]
  return [get_fanout -from $pins -endpoints_only]
}

set swaps 0
set hold_ends [failing_ends min $hold_aim]
set setup_ends [failing_ends max $setup_aim]
note "before: [dict size $hold_ends] ends under the hold aim of $hold_aim ps, [dict size $setup_ends] under the setup aim of $setup_aim ps"

dict for {name slack} $hold_ends {
  set pin [get_pins $name]
  set driver_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set driver [get_full_name [get_cells -of_objects $driver_pin]]
  set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  if {[llength $loads] != 1} {
    note "hold $name: [format %.2f $slack] ps, driver $driver has [llength $loads] loads, left as it is"
    continue
  }
  while {[pin_slack $pin min] < $::hold_aim} {
    set master [get_property [get_cells $driver] ref_name]
    set slower [flavour_step $master slower]
    if {$slower eq ""} {
      note "hold $name: no slower flavour of $master"
      break
    }
    swap_flavour $driver $slower
    set hold [pin_slack $pin min]
    set setup [pin_slack $pin max]
    if {$setup < $::setup_keep} {
      swap_flavour $driver $master
      note "hold $name: $driver $master to $slower taken back (setup [format %.2f $setup] ps)"
      break
    }
    incr swaps
    note "hold $name: $driver $master to $slower, hold [format %.2f $slack] to [format %.2f $hold] ps, setup [format %.2f $setup] ps"
    set slack $hold
  }
}

dict for {name slack} $setup_ends {
  set pin [get_pins $name]
  set worst_mode func
  foreach mode $::timing_modes {
    set_mode $mode
    if {[get_property $pin slack_max] <= $slack + 0.001} {
      set worst_mode $mode
      break
    }
  }
  set_mode $worst_mode
  set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
  # Stages of the data path, slowest first
  set stages {}
  set previous ""
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [get_cells -quiet -of_objects $point_pin]
    if {$cell ne "" && [get_property $point_pin direction] eq "output" && $previous ne ""} {
      lappend stages [list [expr {$arrival - $previous}] [get_full_name $cell]]
    }
    set previous $arrival
  }
  set_mode func
  foreach stage [lsort -real -decreasing -index 0 $stages] {
    if {[pin_slack $pin max] >= $::setup_aim} {
      break
    }
    set cell [lindex $stage 1]
    set master [get_property [get_cells $cell] ref_name]
    set faster [flavour_step $master faster]
    if {$faster eq ""} {
      continue
    }
    set before [pin_slack $pin max]
    swap_flavour $cell $faster
    set after [pin_slack $pin max]
    set hold_worst 1e30
    foreach end [reached_ends $cell] {
      set hold_worst [expr {min($hold_worst, [pin_slack $end min])}]
    }
    if {$after <= $before || $hold_worst < $::hold_keep} {
      swap_flavour $cell $master
      note "setup $name: $cell $master to $faster taken back (setup [format %.2f $after] ps, hold of its ends [format %.2f $hold_worst] ps)"
      continue
    }
    incr swaps
    note "setup $name: $cell $master to $faster, setup [format %.2f $before] to [format %.2f $after] ps, hold of its ends [format %.2f $hold_worst] ps"
  }
}

set hold_left [failing_ends min $hold_aim]
set setup_left [failing_ends max $setup_aim]
note "after $swaps swaps: [dict size $hold_left] ends under the hold aim, [dict size $setup_left] under the setup aim"
dict for {name slack} $hold_left {
  note "  hold $name [format %.2f $slack] ps"
}
dict for {name slack} $setup_left {
  note "  setup $name [format %.2f $slack] ps"
}
close $report
file delete $build/eco_parasitics.spef

write_db $build/11_eco.odb
