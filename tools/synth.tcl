# Synthesis of one level with gatesyn: gatesyn tools/synth.tcl -top NAME -files LIST -sdc FILE -out DIR ...

set options [dict create \
  -top "" -files "" -sdc "" -sdc_dir "" -out "" -macros "" -threads 1 \
  -keep "" -blackbox "" -stages "" -registers keep -effort 2 -define ""]
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    error "synth.tcl: unknown option $name"
  }
  dict set options $name $value
}
foreach name {-top -files -sdc -out} {
  if {[dict get $options $name] eq ""} {
    error "synth.tcl: $name is required"
  }
}
set out [dict get $options -out]
file mkdir $out

set flow_root [file normalize [file join [file dirname [info script]] ..]]
source $flow_root/flow/common/platform.tcl

set_thread_count [dict get $options -threads]

# Libraries, slow corner, macros last
read_liberty -dont_use $dont_use_cells $slow_libs
foreach macro [dict get $options -macros] {
  if {[file exists $macro]} {
    read_liberty $macro
  } else {
    read_liberty [macro_lib $macro]
  }
}
read_lef $tech_lef
read_lef $cell_lefs

# Sources
set files {}
set list_file [open [dict get $options -files]]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} continue
  lappend files {*}[lsort [glob $line]]
}
close $list_file
set rtl_options [list -top [dict get $options -top]]
foreach module [dict get $options -blackbox] {
  lappend rtl_options -blackbox $module
}
foreach define [dict get $options -define] {
  lappend rtl_options -define $define
}
read_rtl {*}$rtl_options {*}$files

# Register and hierarchy rules
# Registers keep their RTL names and polarity so that equivalence, scan
# and the sign-off structure check can pair them with the source.
set_design_rules -same_polarity
set_register_policy [dict get $options -registers]
if {[dict get $options -registers] eq "keep"} {
  set_keep_registers
}
if {[dict get $options -keep] ne ""} {
  set_keep_hierarchy {*}[dict get $options -keep]
}
set_tie_cells -high $tie_high -low $tie_low

# Constraints
# The SDC may source shared files anywhere under the project root.
set ::env(DESIGN_HOME) $flow_root
if {[dict get $options -sdc_dir] ne ""} {
  read_sdc -read_dir [dict get $options -sdc_dir] [dict get $options -sdc]
} else {
  read_sdc [dict get $options -sdc]
}

set synth_options [list -effort [dict get $options -effort]]
if {[dict get $options -stages] ne ""} {
  lappend synth_options -stages [dict get $options -stages]
}
synthesize {*}$synth_options

# Results
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 5 > $out/synth_timing.txt
report_estimate > $out/synth_estimate.txt
write_register_record $out/synth_registers.txt
write_netlist $out/synth.v
