# Engine budgets and exceptions, sourced by each mode file after its clocks and case analysis

source [file dirname [info script]]/../common/environment.sdc

source /opt/signoff/sdc.tcl
set core_io [at_mean_arrival core_clk]

# Ingress links
set ingress_inputs [get_ports {ingress?_valid ingress?_data* ingress?_header*}]
set_input_delay {*}$core_io -max 357 $ingress_inputs
set_input_delay {*}$core_io -min 0 $ingress_inputs
set_output_delay {*}$core_io -max 357 [get_ports ingress?_credit]
set_output_delay {*}$core_io -min 0 [get_ports ingress?_credit]

# Egress links
set egress_outputs [get_ports {egress?_valid egress?_data* egress?_header* egress?_error}]
set_output_delay {*}$core_io -max 321 $egress_outputs
set_output_delay {*}$core_io -min 0 $egress_outputs
set_input_delay {*}$core_io -max 321 [get_ports egress?_ready]
set_input_delay {*}$core_io -min 0 [get_ports egress?_ready]

# Register port and TAP
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
if {$sdc_mode in {shift capture}} {
    # Both domains run on core_clk here, and the tester drives these pins like
    # the ingress pins.
    set_input_delay {*}$core_io -max 357 [concat $register_inputs [get_ports {tms tdi}]]
    set_input_delay {*}$core_io -min 0 [concat $register_inputs [get_ports {tms tdi}]]
    set_output_delay {*}$core_io -max 357 $register_outputs
    set_output_delay {*}$core_io -min 0 $register_outputs
    # tdo leaves a falling-edge flop, so its budget counts from the falling edge.
    set_output_delay {*}$core_io -clock_fall -max 357 [get_ports tdo]
    set_output_delay {*}$core_io -clock_fall -min 0 [get_ports tdo]
} else {
    set cfg_io [at_mean_arrival cfg_clk]
    set_input_delay {*}$cfg_io -max 2000 $register_inputs
    set_input_delay {*}$cfg_io -min 0 $register_inputs
    set_output_delay {*}$cfg_io -max 2000 $register_outputs
    set_output_delay {*}$cfg_io -min 0 $register_outputs

    set tck_io [at_mean_arrival tck]
    set_input_delay {*}$tck_io -max 8000 [get_ports {tms tdi}]
    set_input_delay {*}$tck_io -min 0 [get_ports {tms tdi}]
    set_output_delay {*}$tck_io -max 8000 [get_ports tdo]
    set_output_delay {*}$tck_io -min 0 [get_ports tdo]
}

# Scan
set_input_delay {*}$core_io -max 2500 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_io -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_io -max 2500 [get_ports scan_out*]
set_output_delay {*}$core_io -min 0 [get_ports scan_out*]
if {$sdc_mode ni {shift view}} {
    # The tester moves scan_in and strobes scan_out only while shifting, at the
    # 5 ns shift period, so outside shift mode these paths have seven core
    # periods (4,998 ps). The same paths are timed in one period in shift mode.
    # Proof for scan_in: outside shift mode scan_en is held at 0 by case
    # analysis, so every scan flop's mux selects D and no scan_in value reaches
    # a Q; the SI setup check is the library's and stays regardless.
    set_multicycle_path -setup 7 -from [get_ports scan_in*]
    # Hold stays at the launch edge.
    set_multicycle_path -hold 6 -from [get_ports scan_in*]
    # See scan_in above: scan_out is observed only in shift mode.
    set_multicycle_path -setup 7 -to [get_ports scan_out*]
    # Hold stays at the launch edge.
    set_multicycle_path -hold 6 -to [get_ports scan_out*]
}

# Asynchronous resets
# core_rst_n reaches only the two-flop synchronizer in u_reset_control, so we
# bound the wire to one core period and drop hold.
set_max_delay -ignore_clock_latency 714 -from [get_ports core_rst_n]
# Asynchronous pin, see core_rst_n.
set_false_path -hold -from [get_ports core_rst_n]
# cfg_rst_n reaches only the synchronizers in u_reset_control and
# u_register_port, bounded like core_rst_n.
set_max_delay -ignore_clock_latency 714 -from [get_ports cfg_rst_n]
# Asynchronous pin, see cfg_rst_n.
set_false_path -hold -from [get_ports cfg_rst_n]

# Clock domain crossings
if {$sdc_mode ni {shift capture}} {
    # Register port handshake: request and cfg reset into synchronizers, held
    # access fields qualified by the synchronized request. One core period
    # bounds the skew between them.
    set_max_delay -ignore_clock_latency 714 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
    # Asynchronous clocks, bounded above.
    set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
    # Acknowledge and core reset into synchronizers, read data held until the
    # acknowledge is seen, bounded like the request.
    set_max_delay -ignore_clock_latency 714 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
    # Asynchronous clocks, bounded above.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
    # 1687 start bits and the Test-Logic-Reset indication into the BIST
    # sequencer's synchronizers.
    set_max_delay -ignore_clock_latency 714 -from [get_clocks tck] -to [get_clocks core_clk]
    # Asynchronous clocks, bounded above.
    set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
    # BIST done and fail bits into the 1687 network's synchronizers.
    set_max_delay -ignore_clock_latency 714 -from [get_clocks core_clk] -to [get_clocks tck]
    # Asynchronous clocks, bounded above.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
}
