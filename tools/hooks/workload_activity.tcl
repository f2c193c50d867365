# Workload activity: the netlist played from the ports' dump of the full-load window

report_power_profile -input_vcd $activity_file -scope $scope
set summary [sta::power_profile_summary]
if {$summary eq ""} {
  error "no activity from $activity_file for scope $scope"
}
set method [format "netlist played from the window's ports, %.3f of the capacitance moved" \
  [dict get $summary changed_capacitance_share]]
