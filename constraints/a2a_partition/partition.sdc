# Partition budgets and exceptions, sourced by each mode file after its clock and case analysis

source [file dirname [info script]]/../common/environment.sdc

# SRAM macros
# Their views are typical only, so their delays take a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

source /opt/signoff/sdc.tcl
set core_io [at_mean_arrival core_clk]

# Spine, west edge
# A hub or parser register drives each pin through at most 600 um of
# repeated wire (clock to output 60 ps, wire 0.55 ps/um), which fits in the
# top's 543 ps. The partition keeps 150 ps for one gate into its input flop.
# Pops return the same way.
set spine_inputs [get_ports {spine_data* spine_header* spine_valid*}]
set_input_delay {*}$core_io -max 543 $spine_inputs
# The early side counts on the driving register's clock to output, one
# repeater and the strip's 100 um of wire at the fast corner (60 ps). The
# top's hold check at these pins holds it to that, where its wires are long
# anyway, so the partition's 2,176 inputs need no hold buffers for the
# derates on two clock trees that share no path.
set_input_delay {*}$core_io -min 60 $spine_inputs
set_output_delay {*}$core_io -max 543 [get_ports spine_pop*]
set_output_delay {*}$core_io -min 0 [get_ports spine_pop*]

# Egress link, east edge
# The engine pin budget is 321 ps, and the top's port buffer and the wire
# to it take 80 ps more.
set egress_outputs [get_ports {egress_valid egress_data* egress_header* egress_error}]
set_output_delay {*}$core_io -max 401 $egress_outputs
set_output_delay {*}$core_io -min 0 $egress_outputs
set_input_delay {*}$core_io -max 401 [get_ports egress_ready]
set_input_delay {*}$core_io -min 0 [get_ports egress_ready]

# Control and status, south edge
# Inputs come from a register in the partition's band, next to the pins, and
# fan out across the partition. Outputs start as far as the east edge and go
# to a register in the band or a relay register on the strip.
set control_inputs [get_ports {rst_n rank* bist_start}]
set_input_delay {*}$core_io -max 150 $control_inputs
set_input_delay {*}$core_io -min 0 $control_inputs
set status_outputs [get_ports {bist_done bist_fail* ecc_corrected ecc_uncorrected}]
set_output_delay {*}$core_io -max 393 $status_outputs
set_output_delay {*}$core_io -min 0 $status_outputs

# Scan, south edge
# The engine's scan pins have 2,500 ps in shift, and the top's wire from the
# south edge to the north end of the stack takes up to 600 ps more.
set_input_delay {*}$core_io -max 3100 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_io -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_io -max 3100 [get_ports scan_out*]
set_output_delay {*}$core_io -min 0 [get_ports scan_out*]
if {$sdc_mode in {func capture bist}} {
    # The tester moves scan_in and strobes scan_out only while shifting, at
    # the 5 ns shift period, so outside shift mode these paths have seven core
    # periods (4,998 ps). The same paths are timed in one period in shift mode.
    # The scan flops keep an unconditional SI check, so scan_en low does not
    # remove the scan_in paths. Proof that nothing is lost: in these modes
    # scan_en is held at 0 by case analysis, so every scan flop's mux selects D
    # and no scan_in value reaches a Q.
    set_multicycle_path -setup 7 -from [get_ports scan_in*]
    # Hold stays at the launch edge.
    set_multicycle_path -hold 6 -from [get_ports scan_in*]
    # See scan_in above: scan_out is observed only in shift mode.
    set_multicycle_path -setup 7 -to [get_ports scan_out*]
    # Hold stays at the launch edge.
    set_multicycle_path -hold 6 -to [get_ports scan_out*]
}
