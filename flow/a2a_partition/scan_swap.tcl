# Scan flop swap: every flop becomes the kit's mux-scan flop

source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../common/load.tcl
open_step 2_4_power

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The scan flops have only QN. A DFFHQN keeps its polarity when swapped. A
# flop with Q gets an inverter behind QN, so its readers see the same value.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    set output_pin QN
    set needs_inverter 0
  } elseif {[regexp {^DFFHQx4_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} {
    set drive 4
    set output_pin Q
    set needs_inverter 1
  } elseif {[regexp {^DFF} $master_name]} {
    error "flop [$inst getName] ($master_name) has no scan twin"
  } else {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm $output_pin] getNet]
  set origin [$inst getOrigin]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$status ne "NONE"} {
    $scan_inst setOrigin {*}$origin
    $scan_inst setPlacementStatus $status
  }
  [$scan_inst findITerm D] connect $data
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm SE] connect $scan_enable
  if {$needs_inverter} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q]
    set inverted_net [odb::dbNet_create $block ${name}_qn]
    [$scan_inst findITerm QN] connect $inverted_net
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $output
    incr inverted
  } elseif {$output ne "NULL"} {
    [$scan_inst findITerm QN] connect $output
  }
  incr swapped
}
puts "swapped $swapped flops to scan flops, $inverted with an inverter for Q"

global_connect
report_design_area
save_step 2_5_scan
