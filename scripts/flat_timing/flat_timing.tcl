# Flat timing of the engine with every partition copy, at one corner

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source $flow_root/flow/common/platform.tcl
source $flow_root/flow/a2a_partition/config.tcl
set_thread_count $::env(THREADS)

set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set summary_lines {}
set faults {}

proc note {line} {
  lappend ::summary_lines $line
  puts $line
}

proc fault {text} {
  lappend ::faults $text
  puts "FAULT $text"
}

proc finish {} {
  if {[llength $::faults]} {
    note ""
    note "Faults:"
    foreach text $::faults {
      note "  $text"
    }
    set result FAIL
  } else {
    set result PASS
  }
  note ""
  note "FLAT TIMING $result"
  set file [open $::report_dir/summary.txt w]
  puts $file [join $::summary_lines \n]
  close $file
  exit [expr {$result eq "PASS" ? 0 : 1}]
}

note "Flat timing of a2a_engine, $corner corner, functional mode"
note ""

# Libraries
# The kit gives each SRAM one Liberty file, which serves both corners.
set kit_corner [dict get {slow SS fast FF typical TT} $corner]
foreach lib [corner_libs $kit_corner] {
  read_liberty $lib
}
foreach macro $macro_names {
  read_liberty [macro_lib $macro]
}

# Netlists
# The top's netlist holds a2a_partition as an empty box, so the partition's
# own netlist is read with it and every copy links as the real module.
foreach netlist [list $::env(ENGINE_NETLIST) $::env(PARTITION_NETLIST)] {
  if {![file readable $netlist]} {
    fault "missing netlist $netlist"
    finish
  }
  read_verilog $netlist
}
if {![link_design -no_black_boxes a2a_engine]} {
  fault "the netlists do not link: a cell is in no Liberty file"
  finish
}
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == a2a_partition" *] {get_full_name $cell}]]
set partition_cells [llength [get_cells -quiet [lindex $partitions 0]/*]]
note "netlists: $::env(ENGINE_NETLIST), $::env(PARTITION_NETLIST)"
note "partition copies: [llength $partitions], [llength [get_cells *]] top instances, $partition_cells cells in each copy"
if {![llength $partitions] || !$partition_cells} {
  fault "no linked copy of a2a_partition in the top"
}

# Parasitics
# PARTITION_SPEF names one file for every copy, or one file per copy in
# instance order.
proc spef_design {file} {
  set channel [open $file r]
  set design ""
  for {set line 0} {$line < 20 && [gets $channel text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $text -> design]} break
  }
  close $channel
  return $design
}

proc read_parasitics {file path design} {
  set scope [expr {$path eq "" ? "top" : $path}]
  if {![file readable $file]} {
    fault "missing SPEF for $scope: $file"
    return
  }
  set found [spef_design $file]
  if {$found ne $design} {
    fault "SPEF for $scope describes '$found', not $design: $file"
    return
  }
  set options [expr {$path eq "" ? {} : [list -path $path]}]
  if {[catch {read_spef {*}$options $file} message]} {
    fault "SPEF for $scope not read: [lindex [split $message \n] 0]"
    return
  }
  note [format "  %-14s %s" $scope $file]
}

note ""
note "SPEF:"
read_parasitics $::env(ENGINE_SPEF) "" a2a_engine
set partition_spefs $::env(PARTITION_SPEF)
if {[llength $partition_spefs] == 1} {
  set partition_spefs [lrepeat [llength $partitions] $partition_spefs]
}
if {[llength $partition_spefs] != [llength $partitions]} {
  fault "[llength $partition_spefs] partition SPEF files for [llength $partitions] copies"
} else {
  foreach path $partitions file $partition_spefs {
    read_parasitics $file $path a2a_partition
  }
}

# Annotation
# A driver with no load, or a tie cell, needs no parasitics: the flow leaves
# the spare outputs of adders and the ignored address bits unconnected, and a
# constant has no transition to delay. Every other driver must be annotated.
proc flat_loads {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {([$other is_leaf] || [$other is_top_level_port]) && [$other is_load]} {
      incr count
    }
  }
  $pins finish
  return $count
}

proc driver_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    return $pin
  }
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    return ""
  }
  return [lindex [get_pins -quiet -of_objects $net] 0]
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set annotation_file [open $report_dir/unannotated.txt w]
puts $annotation_file $annotation
close $annotation_file

set unloaded 0
set constant 0
set missing {}
set reported 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  incr reported
  set pin [driver_pin $name]
  if {$pin eq "" || [flat_loads $pin] == 0} {
    incr unloaded
  } elseif {[$pin is_leaf] && ![llength [get_pins -quiet -of_objects [$pin instance] -filter "direction == input"]]} {
    incr constant
  } else {
    lappend missing $name
  }
}
set max_unannotated $::env(MAX_UNANNOTATED)
note ""
note "unannotated drivers: $reported reported, $unloaded without a load, $constant tie cells, [llength $missing] counted (limit $max_unannotated)"
foreach name [lrange $missing 0 9] {
  note "  $name"
}
if {[llength $missing] > $max_unannotated} {
  fault "[llength $missing] loaded drivers without parasitics (limit $max_unannotated), see unannotated.txt"
}

# Constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Whole design
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
note ""
note [format "%-6s %10s %14s" "" "WNS (ps)" "TNS (ps)"]
note [format "%-6s %10.1f %14.1f" setup $setup_wns $setup_tns]
note [format "%-6s %10.1f %14.1f" hold $hold_wns $hold_tns]
if {$setup_wns < 0} {
  fault [format "setup WNS %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
  fault [format "hold WNS %.1f ps" $hold_wns]
}

# Paths across the partition boundaries
proc worst_path {through check} {
  set ends [find_timing_paths -through $through -path_delay $check -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return {}
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return [list [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
}

set boundary_inputs {}
set boundary_outputs {}
note ""
note "Worst path through each copy's ports:"
note [format "  %-13s %-4s %-5s %9s  %s" instance side check "slack" "startpoint -> endpoint"]
foreach path $partitions {
  set inputs {}
  foreach pin [get_pins $path/* -filter "direction == input"] {
    if {[get_full_name $pin] ne "$path/core_clk"} {
      lappend inputs $pin
    }
  }
  set outputs [get_pins $path/* -filter "direction == output"]
  lappend boundary_inputs {*}$inputs
  lappend boundary_outputs {*}$outputs
  foreach side {in out} pins [list $inputs $outputs] {
    foreach check {max min} {
      set worst [worst_path $pins $check]
      set label [dict get {max setup min hold} $check]
      if {![llength $worst]} {
        fault "no timed $label path $side of $path"
        continue
      }
      lassign $worst slack from to
      note [format "  %-13s %-4s %-5s %9.1f  %s -> %s" $path $side $label $slack $from $to]
    }
  }
}

# Reports
set boundary [concat $boundary_inputs $boundary_outputs]
foreach check {max min} name {setup hold} {
  report_checks -through $boundary -path_delay $check -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $report_dir/boundary_$name.rpt
  report_checks -path_delay $check -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/worst_$name.rpt
}
note ""
note "reports: boundary_setup.rpt, boundary_hold.rpt, worst_setup.rpt, worst_hold.rpt, unannotated.txt"

finish
