# Netlist copies with one known fault, for the checks' bad-input runs
#
# usage: tclsh bad_netlist.tcl scan-cut   NETLIST CHAINS CHAIN FLOP OUTPUT
#        tclsh bad_netlist.tcl scan-swap  NETLIST CHAINS CHAIN FLOP OUTPUT
#        tclsh bad_netlist.tcl reset-cut  NETLIST RESET_PORT OUTPUT_PORT OUTPUT
#
# scan-cut leaves the scan input of flop FLOP (counted from scan_in) of chain
# CHAIN open. scan-swap exchanges that flop and the next one in the chain
# order, so the chain keeps its length. reset-cut ties the reset input of the
# gate nearest the flop that drives OUTPUT_PORT to its inactive value, so
# that flop no longer sees the reset.

source [file join [file dirname [info script]] netlist.tcl]

proc chain_flops {chains_path chain first count} {
  set flops [lrange [dict get [read_chains $chains_path] $chain] $first [expr {$first + $count - 1}]]
  if {[llength $flops] != $count} {
    error "chain $chain has no flops $first to [expr {$first + $count - 1}]"
  }
  return $flops
}

proc scan_cut {netlist_path chains_path chain position output} {
  set flop [lindex [chain_flops $chains_path $chain $position 1] 0]
  set text [read_netlist $netlist_path]
  write_text $output [reconnect $text $flop SI ""]
  puts "chain $chain: scan input of $flop left open"
}

# p -> a -> b -> c becomes p -> b -> a -> c
proc scan_swap {netlist_path chains_path chain position output} {
  lassign [chain_flops $chains_path $chain $position 3] first second third
  set text [read_netlist $netlist_path]
  set into_first [pin_net $first SI]
  set into_second [pin_net $second SI]
  set into_third [pin_net $third SI]
  set text [reconnect $text $second SI [net_text $into_first]]
  set text [reconnect $text $first SI [net_text $into_third]]
  set text [reconnect $text $third SI [net_text $into_second]]
  write_text $output $text
  puts "chain $chain: $first and $second exchanged"
}

proc reset_cut {netlist_path reset_port output_port output} {
  global cell driver loads
  set text [read_netlist $netlist_path]

  # The flop behind the output, through buffers and inverters
  set net $output_port
  while {[info exists driver($net)]} {
    lassign $driver($net) source pin
    if {[regexp {^(S?DFF|SDF)} $cell($source)]} {
      break
    }
    if {![regexp {^(BUF|HB|INV)} $cell($source)]} {
      error "$output_port is driven by $source ($cell($source)), not by a flop"
    }
    set net [pin_net $source A]
  }
  if {![info exists driver($net)]} {
    error "no flop drives $output_port"
  }
  set flop [lindex $driver($net) 0]

  # Reset tree: the port and every net behind buffers and inverters on it,
  # each with the value it holds out of reset
  set inactive [dict create $reset_port 1]
  set pending [list $reset_port]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {![info exists loads($net)]} {
      continue
    }
    foreach load $loads($net) {
      lassign $load instance pin
      if {![regexp {^(BUF|HB|INV)} $cell($instance)]} {
        continue
      }
      set next [pin_net $instance Y]
      set value [expr {[regexp {^INV} $cell($instance)] ? ![dict get $inactive $net] : [dict get $inactive $net]}]
      if {$next ne "" && ![dict exists $inactive $next]} {
        dict set inactive $next $value
        lappend pending $next
      }
    }
  }

  # Nearest reset input in the flop's data cone, breadth first
  set frontier [list [pin_net $flop D]]
  set seen [dict create]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next_frontier {}
    foreach net $frontier {
      if {[dict exists $seen $net] || ![info exists driver($net)]} {
        continue
      }
      dict set seen $net 1
      set gate [lindex $driver($net) 0]
      if {[regexp {^(S?DFF|SDF|fakeram)} $cell($gate)]} {
        continue
      }
      dict for {pin input} [dict get $::pins($gate)] {
        if {$pin in $::output_pins} {
          continue
        }
        if {[dict exists $inactive $input]} {
          set value [dict get $inactive $input]
          write_text $output [reconnect $text $gate $pin "1'b$value"]
          puts "$output_port: flop $flop, reset input $pin of $gate ($cell($gate)) tied to $value"
          return
        }
        lappend next_frontier $input
      }
    }
    set frontier $next_frontier
  }
  error "no reset input found within 8 gates of $flop"
}

set arguments [lassign $argv mode]
switch -- $mode {
  scan-cut {scan_cut {*}$arguments}
  scan-swap {scan_swap {*}$arguments}
  reset-cut {reset_cut {*}$arguments}
  default {error "unknown mode $mode"}
}
