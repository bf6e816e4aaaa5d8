# Prion-AGG scan shift mode (ps, fF)

# Clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Every flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have only a typical view, so they get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Every port gets 40% of the 5 ns period on the clock of the logic behind it.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set cfg_arrival [at_mean_arrival cfg_clk]

# Ports on clk
set core_inputs [get_ports {blk_* rst_n ts_in* scan_en}]
set core_outputs [get_ports {beat_* ts_out*}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_arrival -max 2000 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 2000 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# Ports on cfg_clk, with chain 15
set cfg_inputs [get_ports {reg_req reg_wr reg_addr* reg_wdata* cfg_rst_n scan_in[15]}]
set cfg_outputs [get_ports {reg_ack reg_rdata* scan_out[15]}]
set_input_delay {*}$cfg_arrival -max 2000 $cfg_inputs
set_input_delay {*}$cfg_arrival -min 0 $cfg_inputs
set_output_delay {*}$cfg_arrival -max 2000 $cfg_outputs
set_output_delay {*}$cfg_arrival -min 0 $cfg_outputs

# Crossings between clk and cfg_clk
# We keep the two clocks asynchronous while shifting, because no chain crosses between
# them and the tester need not align them. The scan flops still time their data pins
# with scan_en high, so the functional crossings keep a bound of one period of the
# faster clock, which is 5 ns in this mode.

# Acknowledge, read data, the core side's handshake reset state and the core reset
# state for STATUS
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]

# Request, write flag, address, write data and the core side's handshake reset
set_max_delay 5000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]

# No hold relation, clk to the asynchronous cfg_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# No hold relation, cfg_clk to the asynchronous clk
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
