# Clock tree of a2a_partition at one corner: register skew and the early SRAM branch

source [file join [file dirname [info script]] common.tcl]
set level a2a_partition
set corner [setting CORNER slow]
if {[setting REPORT] eq ""} {
  puts "REPORT is not set"
  exit 1
}

# Inputs
set database [input_file DATABASE]
set sdc [input_file SDC]
set spef ""
if {[setting SPEF] ne ""} {
  set spef [input_file SPEF]
}
if {$corner ni {slow fast}} {
  fault "CORNER must be slow or fast, not $corner"
}
if {[llength $faults]} {
  finish "$level $corner: inputs missing"
}

header "Clock tree of $level, $corner corner, functional mode" $database $spef

# The kit gives each SRAM one Liberty file, which serves both corners.
step loading {
  foreach lib [corner_libs [dict get {slow SS fast FF} $corner]] {
    read_liberty $lib
  }
  foreach macro {fakeram_256x128 fakeram7_256x32} {
    read_liberty [macro_lib $macro]
  }
  load_design $database $sdc $spef
}

step area {
  lassign [area_table] utilization clock_cells
}

step registers {
  set register_means [register_table]
}

# Insertion delay from each clock port, which the top's check reads
dict for {clock values} $register_means {
  foreach source [get_property [get_clocks $clock] sources] {
    figure insertion_delay_ps [get_full_name $source] [number [lindex $values 0]]
  }
}

# SRAM clock pins
# Each macro must be clocked ahead of the registers' mean, so its offset is
# negative.
step sram {
  set offsets {}
  set rows {}
  foreach cell [get_cells *] {
    if {![get_property $cell is_memory] && ![get_property $cell is_macro] && ![is_block $cell]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      set arrivals [pin_arrivals $pin]
      if {![dict size $arrivals]} {
        fault "SRAM clock pin [get_full_name $pin] is reached by no clock"
        continue
      }
      dict for {clock times} $arrivals {
        if {![dict exists $register_means $clock]} {
          fault "SRAM clock pin [get_full_name $pin] is clocked by $clock, which reaches no register"
          continue
        }
        set latency [midpoint $times]
        set offset [expr {$latency - [lindex [dict get $register_means $clock] 0]}]
        lappend rows [list [get_full_name $pin] $clock $latency $offset]
        lappend offsets $offset
        if {$offset >= 0} {
          fault "SRAM clock pin [get_full_name $pin] is not early: [signed $offset] ps from the $clock register mean"
        }
      }
    }
  }
  note "SRAM clock pins (ps, offset from the register mean of the clock)"
  note [format "  %-48s %-10s %8s %8s" Pin Clock Latency Offset]
  foreach row [lsort -index 0 -dictionary $rows] {
    lassign $row pin clock latency offset
    note [format "  %-48s %-10s %8s %8s" $pin $clock [number $latency] [signed $offset]]
  }
  note
  if {![llength $offsets]} {
    fault "no SRAM clock pin found"
    set offsets {0}
  }
  set offsets [lsort -real $offsets]
  figure sram_clock_pins [llength $rows]
  figure sram_offset_ps [number [lindex $offsets 0]] [number [lindex $offsets end]]
}

set skews [lmap {clock values} $register_means {format "%s skew %s ps" $clock [number [lindex $values 1]]}]
finish [format "%s %s (%s): utilization %s%%, %d clock buffers, %s, SRAM offsets %s to %s ps" $level $corner [parasitics_note $database $spef] \
  [number $utilization] $clock_cells [join $skews ", "] [signed [lindex $offsets 0]] [signed [lindex $offsets end]]]
