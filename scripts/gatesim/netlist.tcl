# Reading and editing a flat netlist as the layout tool writes it

set output_pins {Y Q QN GCLK CON SN H L}

# Instance name as the netlist spells it
proc verilog_name {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
    return $name
  }
  return "\\$name "
}

proc plain_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    return [string range $text 1 end]
  }
  return $text
}

# Cells, pins, drivers and loads of the netlist
# Fills the arrays cell(INSTANCE), pins(INSTANCE) as a dict PIN -> NET,
# driver(NET) as {INSTANCE PIN} and loads(NET) as a list of those. A net keeps
# its spelling in the netlist, an escaped name without its closing space.
proc read_netlist {path} {
  global cell pins driver loads output_pins
  array unset cell
  array unset pins
  array unset driver
  array unset loads
  set channel [open $path r]
  set text [read $channel]
  close $channel

  foreach statement [split [string map [list ";\n" "\u0001"] $text] "\u0001"] {
    if {![regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*)\)\s*$} $statement -> master name body]} {
      continue
    }
    if {$master in {module input output wire assign inout}} {
      continue
    }
    set name [plain_name $name]
    set cell($name) $master
    set connections [dict create]
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
      set net [string trim $net]
      if {$net eq "" || [string index $net 0] eq "\{"} {
        continue
      }
      dict set connections $pin $net
      if {$pin in $output_pins} {
        set driver($net) [list $name $pin]
      } else {
        lappend loads($net) [list $name $pin]
      }
    }
    set pins($name) $connections
  }
  return $text
}

proc pin_net {instance pin} {
  global pins
  if {[dict exists $pins($instance) $pin]} {
    return [dict get $pins($instance) $pin]
  }
  return ""
}

# Follows a clock pin back through buffers, inverters and clock gates, and
# returns 1 when an odd number of inverters lies on the way
proc clock_inverted {instance} {
  global cell driver
  set net [pin_net $instance CLK]
  set inverted 0
  for {set hops 0} {$hops < 256 && [info exists driver($net)]} {incr hops} {
    lassign $driver($net) source pin
    set master $cell($source)
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
      set net [pin_net $source A]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [pin_net $source A]
    } elseif {[regexp {^ICG} $master]} {
      set net [pin_net $source CLK]
    } else {
      break
    }
  }
  return $inverted
}

# Text of the netlist with one pin of one instance connected elsewhere
proc reconnect {text instance pin connection} {
  set start [string first " [verilog_name $instance] (" $text]
  if {$start < 0} {
    error "instance $instance not found"
  }
  incr start
  set end [string first ";\n" $text $start]
  set statement [string range $text $start $end]
  set replacement [string map {\\ \\\\ & \\&} ".$pin\($connection\)"]
  set count [regsub "\\.$pin\\(\[^()\]*\\)" $statement $replacement statement]
  if {$count != 1} {
    error "pin $pin of $instance not found"
  }
  return [string replace $text $start $end $statement]
}

# Connection text of a net as read_netlist keeps it
proc net_text {net} {
  if {[string index $net 0] eq "\\"} {
    return "$net "
  }
  return $net
}

# Chains file: one line "chain N: FLOP FLOP ..." per chain, names as a Tcl list
# The flops named on the line "off chains:" are kept in ::off_chains.
proc read_chains {path} {
  set chains [dict create]
  set ::off_chains {}
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^off chains: (.*)$} $line -> names]} {
      set ::off_chains [lmap name $names {string map {\\ ""} $name}]
      continue
    }
    if {![regexp {^chain (\d+): (.*)$} $line -> index flops]} {
      continue
    }
    dict set chains $index [lmap flop $flops {string map {\\ ""} $flop}]
  }
  close $channel
  return $chains
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}
