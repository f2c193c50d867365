# Bad input for the partition check: the SRAM branch hung off a leaf of the register tree

source [file join [file dirname [info script]] .. .. flow common platform.tcl]

foreach lib [corner_libs SS] {
  read_liberty $lib
}
foreach macro {fakeram_256x128 fakeram7_256x32} {
  read_liberty [macro_lib $macro]
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# The branch root is the buffer that the clock tree step places for the SRAMs.
set root [$block findInst sram_clock_buffer]
if {$root eq "NULL"} {
  error "no instance sram_clock_buffer in $::env(DATABASE)"
}

# Leaf net of the first flop by name
set leaf ""
foreach name [lsort -dictionary [lmap cell [all_registers -edge_triggered] {get_full_name $cell}]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "CLOCK" || [[$term getMTerm] getName] eq "CLK"} {
      set leaf [$term getNet]
      break
    }
  }
  if {$leaf ne "" && $leaf ne "NULL"} {
    break
  }
}
if {$leaf eq "" || $leaf eq "NULL"} {
  error "no register clock net found"
}

set input [$root findITerm A]
$input disconnect
$input connect $leaf
puts "sram_clock_buffer/A moved to the leaf net [$leaf getName]"
write_db $::env(CASE_DATABASE)
