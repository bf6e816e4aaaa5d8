# Prion-AGG functional mode (ps, fF)

# Clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test control
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
    # Sign-off holds scan_en low in this mode. The flow reads this file with scan_en
    # free, so that its hold repair also covers the shift paths.
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have only a typical view, so they get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set cfg_arrival [at_mean_arrival cfg_clk]

# Ingress and core reset, west
set ingress [get_ports {blk_* rst_n}]
set_input_delay {*}$core_arrival -max 550 $ingress
set_input_delay {*}$core_arrival -min 0 $ingress

# Egress, east
set egress [get_ports beat_*]
set_output_delay {*}$core_arrival -max 500 $egress
set_output_delay {*}$core_arrival -min 0 $egress

# Timestamp, north in and south out
set_input_delay {*}$core_arrival -max 450 [get_ports ts_in*]
set_input_delay {*}$core_arrival -min 0 [get_ports ts_in*]
set_output_delay {*}$core_arrival -max 450 [get_ports ts_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports ts_out*]

# Register port and its reset, north
set register_inputs [get_ports {reg_req reg_wr reg_addr* reg_wdata* cfg_rst_n}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$cfg_arrival -max 2000 $register_inputs
set_input_delay {*}$cfg_arrival -min 0 $register_inputs
set_output_delay {*}$cfg_arrival -max 2000 $register_outputs
set_output_delay {*}$cfg_arrival -min 0 $register_outputs

# Scan, south
# Chains 0 to 14 shift on clk and chain 15 on cfg_clk. scan_en is timed on clk alone,
# and its cfg_clk loads fall under the clk to cfg_clk bound below.
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_arrival -max 500 $core_scan_inputs
set_input_delay {*}$core_arrival -min 0 $core_scan_inputs
set_output_delay {*}$core_arrival -max 500 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0 $core_scan_outputs
set_input_delay {*}$cfg_arrival -max 1600 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_arrival -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_arrival -max 1600 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_arrival -min 0 [get_ports {scan_out[15]}]

# Crossings between clk and cfg_clk
# The clocks are asynchronous. Apart from scan_en, every path between them ends in an
# agg_sync first stage or carries held data that a synchronized request or acknowledge
# qualifies. We bound these paths to one period of the faster clock (1250 ps) in both
# directions and drop the hold check. The held write flag, address, write data and read
# data change only when an access is taken or served, never at a reset, and a
# synchronizer takes at least one period of its own clock, so they have settled before
# use.

# Acknowledge, read data, the core side's handshake reset state and the core reset
# state for STATUS
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]

# Request, write flag, address, write data and the core side's handshake reset
set_max_delay 1250 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]

# No hold relation, clk to the asynchronous cfg_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# No hold relation, cfg_clk to the asynchronous clk
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# scan_en into scan_out[15]
# Only the flow sees this path, since sign-off holds scan_en in both modes. The gate
# that keeps scan_out[15] low in functional mode puts scan_en, timed on clk, in front of
# a cfg_clk output. scan_en settles before a shift starts, so we only bound the gate
# and its wires, leaving the port's 1600 ps budget plus 900 ps for them.
if {!([info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)])} {
    set_max_delay 2500 -ignore_clock_latency -from [get_ports scan_en] -to [get_ports {scan_out[15]}]
}
