# MODE
# The layout runs with SIGNOFF_MODE unset, which times the functional clocks
# with the test inputs left free, so that shift paths get hold repair too.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode layout
}
if {$mode ni {func shift layout}} {
  error "sbuf_top.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "shift"} {
  set core_period 10000.0
  set ring_period 10000.0
} else {
  set core_period 888.0
  set ring_period 5000.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 25.0 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8.0 [get_clocks {core_clk ring_clk}]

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
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# CELL BUSES
# Every port is closed to the B revision's 444 ps, which also meets the
# base revision's 356 ps.
set cell_bus_in [get_ports {ingress*_valid ingress*_first ingress*_dest* ingress*_data* egress*_credit}]
set cell_bus_out [get_ports {egress*_valid egress*_first egress*_data* ingress*_credit}]
set_input_delay {*}$core_outside -max 444.0 $cell_bus_in
set_input_delay {*}$core_outside -min 0.0 $cell_bus_in
set_output_delay {*}$core_outside -max 444.0 $cell_bus_out
set_output_delay {*}$core_outside -min 0.0 $cell_bus_out

# REGISTER RING
set_input_delay {*}$ring_outside -max 2000.0 [get_ports ring_in*]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_in*]
set_output_delay {*}$ring_outside -max 2000.0 [get_ports ring_out*]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out*]

# RING CROSSINGS
# ring_clk and core_clk are asynchronous in functional mode, and every
# register access crosses by a request and acknowledge handshake through
# two-stage synchronizers. The bound keeps each crossing within one core
# cycle of wire and logic, and a hold check between unrelated edges means
# nothing.
if {$mode ne "shift"} {
  set_max_delay 888.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
  set_max_delay 888.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
}

# In shift the scan enable holds every flop on its scan input, and no chain
# mixes the two clocks, so no path between them is captured. The core tree
# is 600 to 800 ps deeper than the ring tree, and hold across it would only
# add buffers on paths that capture nothing, so shift keeps the functional
# bound and drops hold, as in functional mode.
if {$mode eq "shift"} {
  set_max_delay 888.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
  set_max_delay 888.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
}

# RESETS
# Both resets are asynchronous outside and reach only their two-stage
# synchronizers. The bound keeps the wire to them within one core cycle,
# and hold at a synchronizer's first stage has no meaning. Their input
# delays count from the clock edge itself, not from the mean arrival at
# the registers, because -ignore_clock_latency leaves the reference pin's
# arrival in the path, and the bound would then shrink with every
# picosecond of tree.
set resets [get_ports {core_rst_n ring_rst_n}]
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]
set_max_delay 888.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# SCAN
set test_in [get_ports {scan_en test_mode scan_in*}]
# The top's last chain is stitched on ring_clk, and in every mode its
# ports are timed against ring_clk (RING CHAIN below), so that the layout
# repairs their hold. An input delay that counts from a reference pin
# can't be replaced, so its scan input is left out of the core_clk delays.
set ring_chain [expr {[llength [get_ports scan_in*]] - 1}]
set ring_scan_in "scan_in\[$ring_chain\]"
set ring_scan_out "scan_out\[$ring_chain\]"
set test_in [get_ports [lsearch -all -inline -not -exact [lmap port $test_in {get_full_name $port}] $ring_scan_in]]
set_input_delay {*}$core_outside -max 400.0 $test_in
set_input_delay {*}$core_outside -min 0.0 $test_in
set_output_delay {*}$core_outside -max 400.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# RING CHAIN
# The tester shifts the last chain on ring_clk. Its output delays replace
# the core_clk ones above.
set_input_delay {*}$ring_outside -max 400.0 [get_ports $ring_scan_in]
set_input_delay {*}$ring_outside -min 0.0 [get_ports $ring_scan_in]
set_output_delay {*}$ring_outside -max 400.0 [get_ports $ring_scan_out]
set_output_delay {*}$ring_outside -min 0.0 [get_ports $ring_scan_out]

# SCAN IN THE FUNCTIONAL MODE
# The scan inputs reach nothing but the scan flops' SI pins, whose checks
# the library keeps whatever SE is, and the scan enable held low keeps
# every flop on its D pin, so no scan input is ever captured. The scan
# outputs carry only the chains' last flops, and the test ports are used
# in shift alone. Setup on both is left out, and hold is kept as on any
# clocked port. The own check scan_ports proves the structure on the top's
# and the partition's netlists.
if {$mode eq "func"} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}

# SCAN IN THE LAYOUT MODE
# The layout times one mode with the scan enable free. Shift runs at
# 10 ns, so the test ports, which cross the die to every partition, get
# the eleven core cycles that shift gives them, and are held static in
# functional mode.
if {$mode eq "layout"} {
  set_multicycle_path 11 -setup -from $test_in
  set_multicycle_path 10 -hold -from $test_in
  set_multicycle_path 11 -setup -to [get_ports scan_out*]
  set_multicycle_path 10 -hold -to [get_ports scan_out*]
  # The ring front end's flops take the test ports across the ring_clk
  # crossing, whose bound would override the multicycle once the core
  # tree's latency stands in the input delays, so they get the same
  # eleven cycles there.
  set_max_delay [expr {11 * $core_period}] -ignore_clock_latency -from $test_in -to [get_clocks ring_clk]
}
