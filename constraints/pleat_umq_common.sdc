set_units -time ps -capacitance fF

# port budgets
# An ECO constraint file sets any of these before sourcing a mode file.
foreach {name value} {
    header_input 560
    request_input 500
    result_output 500
    register_input 5000
    register_output 5000
} {
    if {![info exists ::budget($name)]} { set ::budget($name) $value }
}

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name csr_clk -period $csr_period [get_ports csr_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test mode
# Scan enable is held low in functional operation and high while the chains
# shift. The flow's own file leaves it free so that repair also sees the
# shift paths.
if {$scan_enable ne ""} {
    set_case_analysis $scan_enable [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The fakeram views are typical only, so their cells take a 10% derate in
# place of the 5% that characterized corners get.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# boundary
# The hand-off timing models are written without the driving cell, which the
# model would otherwise count into every arc.
if {![info exists ::view_without_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set csr_outside [at_mean_arrival csr_clk]

# header ingress
set header_in [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$core_outside -max $::budget(header_input) $header_in
set_input_delay {*}$core_outside -min 0 $header_in
set_output_delay {*}$core_outside -max $::budget(header_input) [get_ports hdr_ready]
set_output_delay {*}$core_outside -min 0 [get_ports hdr_ready]

# receive request
set request_in [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core_outside -max $::budget(request_input) $request_in
set_input_delay {*}$core_outside -min 0 $request_in
set_output_delay {*}$core_outside -max $::budget(request_input) [get_ports req_ready]
set_output_delay {*}$core_outside -min 0 [get_ports req_ready]

# match result
set result_out [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_outside -max $::budget(result_output) $result_out
set_output_delay {*}$core_outside -min 0 $result_out
set_input_delay {*}$core_outside -max $::budget(result_output) [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]

# register port
set register_in [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set register_out [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$csr_outside -max $::budget(register_input) $register_in
set_input_delay {*}$csr_outside -min 0 $register_in
set_output_delay {*}$csr_outside -max $::budget(register_output) $register_out
set_output_delay {*}$csr_outside -min 0 $register_out

# scan
# Scan ports get half the period of the clock of their chain.
set core_scan_budget [expr {$core_period / 2}]
set csr_scan_budget [expr {$csr_period / 2}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$csr_outside -max $csr_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$csr_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$csr_outside -max $csr_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$csr_outside -min 0 [get_ports {scan_out[7]}]
if {$scan_enable eq ""} {
    # Each scan output is gated by scan enable, which both modes hold
    # constant, so the gate's path from scan enable to the scan outputs never
    # switches within a mode. Only the flow's own file, which leaves scan
    # enable free, sees it.
    set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
}

# resets
# Each reset only clears its own two-flop synchronizer, which asserts at once
# and releases on a clock edge, so the raw pin has no cycle to meet. The bound
# keeps the wire from the pin to both stages within one core period.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n csr_rst_n}] $core_period
# Hold at an asynchronous clear is meaningless for an input with no clock.
set_false_path -hold -from [get_ports {core_rst_n csr_rst_n}]

# register port crossing
# Request and acknowledge cross as levels through two-flop synchronizers. The
# holding registers load on the edge that raises the request and are first
# used two core edges after the request synchronizer's first stage takes it,
# and read_hold last loads on the edge that raises the acknowledge and is taken
# two csr_clk edges after the acknowledge synchronizer's first stage sees it.
# Every word is thus launched at least two core periods before its capture, so
# one core period bounds its settling.
set_max_delay -ignore_clock_latency -from [get_clocks csr_clk] -to [get_clocks core_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks csr_clk] $core_period
# The holding registers change again only once the port side has seen the
# acknowledge fall, or two edges after a port reset, by when the core side is
# idle, and read_hold only after the core side has seen the request fall and a
# new one rise. Neither changes near the edge that captures it.
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks csr_clk]
