# MODE
# The layout runs with SIGNOFF_MODE unset, which times the functional clock
# with the test inputs left free, so that shift paths get hold repair too.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode layout
}
if {$mode ni {func shift layout}} {
  error "sbuf_slice.sdc: unknown mode $mode"
}

# CORE CLOCK
if {$mode eq "shift"} {
  set period 10000.0
} else {
  set period 888.0
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 25.0 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# TEST CONTROL
# Functional mode holds the scan enable and test mode low.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
# Shift mode holds the scan enable and test mode high.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views exist at the typical corner only, so they carry 10%.
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# PORT ELECTRICALS
if {![info exists ::PORT_DRIVERS] || $::PORT_DRIVERS} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# CELL BUS
set cell_bus_in [get_ports {ingress_valid ingress_first ingress_dest* ingress_data* egress_credit}]
set cell_bus_out [get_ports {egress_valid egress_first egress_data* ingress_credit}]
set_input_delay {*}$outside -max 444.0 $cell_bus_in
set_input_delay {*}$outside -min 0.0 $cell_bus_in
set_output_delay {*}$outside -max 444.0 $cell_bus_out
set_output_delay {*}$outside -min 0.0 $cell_bus_out

# SPINE
# Both ends of a spine hop are scan flip-flops next to the spine edge.
# An input keeps 120 ps inside for its pin buffer, wire and setup, an
# output 110 ps for clock to output, wire and pin buffer. The top has the
# other 633 ps of the cycle for its repeaters and the read-lane merge.
set spine_in [get_ports {spine_port* spine_query* spine_pick* spine_desc* spine_rreq_in* spine_wbus_in* spine_lane_in* core_rst_sync}]
set spine_out [get_ports {spine_arrival* spine_answer* spine_free* spine_addr* spine_rreq_valid spine_rreq_bank* spine_rreq_addr* spine_wbus[*] spine_lane[*] node_out*}]
set_input_delay {*}$outside -max [expr {888.0 - 25.0 - 120.0}] $spine_in
set_input_delay {*}$outside -min 30.0 $spine_in
set_output_delay {*}$outside -max [expr {888.0 - 25.0 - 110.0}] $spine_out
set_output_delay {*}$outside -min 0.0 $spine_out

# REGISTER RING
# A ring input is decoded before the node's register, so it keeps 360 ps
# inside. The hop to the next node leaves from a register.
set_input_delay {*}$outside -max [expr {888.0 - 25.0 - 360.0}] [get_ports node_in*]
set_input_delay {*}$outside -min 30.0 [get_ports node_in*]

# SCAN
set test_in [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 400.0 $test_in
set_input_delay {*}$outside -min 0.0 $test_in
set_output_delay {*}$outside -max 400.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
