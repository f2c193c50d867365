# Uncertainty, port environment and derates shared by both levels

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Port drive and load
# Timing views are written without the driver, which would otherwise be
# counted into every arc of the view.
if {$sdc_mode ne "view"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# On-chip variation
# A timing view is written plain, because the level above derates it again.
if {$sdc_mode ne "view"} {
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
}
