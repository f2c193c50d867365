# Clock tree of a2a_engine at one corner: register skew and each partition's alignment to the top

source [file join [file dirname [info script]] common.tcl]
set level a2a_engine
set corner [setting CORNER slow]
if {[setting REPORT] eq ""} {
  puts "REPORT is not set"
  exit 1
}

# Inputs
set database [input_file DATABASE]
set sdc [input_file SDC]
set partition_lib [input_file PARTITION_LIB]
set partition_report [input_file PARTITION_REPORT]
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

# Partition insertion delay
# The partition's own report of the same corner gives the mean latency of its
# registers from each clock port.
step "partition report" {
  set file [open $partition_report r]
  set text [read $file]
  close $file
  if {![regexp -line {^Clock tree of a2a_partition, (\S+) corner} $text -> partition_corner]} {
    error "$partition_report is no clock tree report of a2a_partition"
  }
  if {$partition_corner ne $corner} {
    error "$partition_report is of the $partition_corner corner"
  }
  regexp -line {^Database +(.*)$} $text -> partition_database
  regexp -line {^Parasitics +(.*)$} $text -> partition_parasitics
  set insertion_delays {}
  foreach {line port value} [regexp -all -inline -line {^FIGURE insertion_delay_ps (\S+) (\S+)$} $text] {
    if {![string is double -strict $value]} {
      error "unparsed insertion delay '$value' of $port in $partition_report"
    }
    dict set insertion_delays $port $value
  }
  if {![dict size $insertion_delays]} {
    error "no insertion delay in $partition_report"
  }
  note "Partition   $partition_report"
  note "            from $partition_database, $partition_parasitics"
  note
}

step loading {
  foreach lib [corner_libs [dict get {slow SS fast FF} $corner]] {
    read_liberty $lib
  }
  read_liberty $partition_lib
  load_design $database $sdc $spef
}

step area {
  lassign [area_table] utilization clock_cells
}

step registers {
  set register_means [register_table]
}

# Partition clock pins
# A partition's registers line up with the top's when its clock pin's
# latency plus its own insertion delay equals the top's register mean.
step partitions {
  set rows {}
  set errors {}
  foreach cell [get_cells -filter "ref_name == a2a_partition" *] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      set port [get_name [get_property $pin liberty_port]]
      set arrivals [pin_arrivals $pin]
      if {![dict size $arrivals]} {
        fault "partition clock pin [get_full_name $pin] is reached by no clock"
        continue
      }
      if {![dict exists $insertion_delays $port]} {
        fault "no insertion delay of partition port $port in $partition_report"
        continue
      }
      set inside [dict get $insertion_delays $port]
      dict for {clock times} $arrivals {
        if {![dict exists $register_means $clock]} {
          fault "partition clock pin [get_full_name $pin] is clocked by $clock, which reaches no top register"
          continue
        }
        set latency [midpoint $times]
        set error [expr {$latency + $inside - [lindex [dict get $register_means $clock] 0]}]
        lappend rows [list [get_full_name $pin] $clock $latency $inside $error]
        lappend errors $error
        figure alignment_error_ps [get_full_name $pin] [number $error]
        if {abs($error) > $alignment_limit} {
          fault "[get_full_name $pin]: partition registers [signed $error] ps from the top's $clock register mean, over the limit of [number $alignment_limit] ps"
        }
      }
    }
  }
  note "Partition clock pins (ps, alignment error = latency + insertion delay - top register mean)"
  note [format "  %-26s %-10s %8s %9s %8s %8s" Pin Clock Latency Insertion Error Limit]
  foreach row [lsort -index 0 -dictionary $rows] {
    lassign $row pin clock latency inside error
    note [format "  %-26s %-10s %8s %9s %8s %8s" $pin $clock [number $latency] [number $inside] [signed $error] \
      [number $alignment_limit]]
  }
  note
  if {![llength $errors]} {
    fault "no partition clock pin found"
    set errors {0}
  }
  set errors [lsort -real $errors]
}

set skews [lmap {clock values} $register_means {format "%s skew %s ps" $clock [number [lindex $values 1]]}]
finish [format "%s %s (%s): utilization %s%%, %d clock buffers, %s, partition alignment %s to %s ps" $level $corner [parasitics_note $database $spef] \
  [number $utilization] $clock_cells [join $skews ", "] [signed [lindex $errors 0]] [signed [lindex $errors end]]]
