# Timing repair on extracted wires, then the router's last markers and a
# wiring check, for the route step of each level

repair_routed_timing \
  -rounds 3 \
  -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::rcx_rules]

set markers [finish_route]
set wiring_faults [check_wiring]
puts "route markers left: $markers, wiring faults: $wiring_faults"
