# Slow-corner cell libraries and macro views, one file a line: tclsh liberty.tcl [MACRO ...]

source [file join [file dirname [info script]] .. .. flow common platform.tcl]

foreach lib $slow_libs {
  puts $lib
}
foreach macro $argv {
  if {[file exists $macro]} {
    puts $macro
  } else {
    puts [macro_lib $macro]
  }
}
