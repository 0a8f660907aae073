# Sunshine-DFA, scan shift mode (ps, fF)

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_pkt -period 10000 [get_ports clk_pkt]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_pkt]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_pkt}]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The memories have a typical view only, so they take twice the derate.
set typical_only [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x32 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set pkt_edge [at_mean_arrival clk_pkt]

# Scan chains: chains 0 to 14 hold clk_core flops, chain 15 the clk_pkt flops
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 4000 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 4000 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$pkt_edge -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$pkt_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$pkt_edge -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$pkt_edge -min 0 [get_ports {scan_out[15]}]

# scan_en, held high by the tester through the shift and switched between shift and capture: timed from its
# port with the scan budget, in both domains, since it reaches the SE pin of every scan flip-flop, the test
# enable of every clock gate and the chip and write enables of the memories
set_input_delay {*}$core_edge -max 4000 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$pkt_edge -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$pkt_edge -min 0 -add_delay [get_ports scan_en]

# The tester changes scan_en once for each shift or capture, and both domains shift at 10 ns. Timed from the
# other domain's clock, it must still arrive within one shift cycle, so that bound replaces the crossing
# bound below, which holds the functional crossings to one clk_core cycle.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_pkt] 10000
set_max_delay -ignore_clock_latency -from [get_clocks clk_pkt] -through [get_ports scan_en] -to [get_clocks clk_core] 10000

# Streams, held by the tester during shift
set stream_in [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tid[*] s_axis_tuser[*] s_axis_tvalid m_axis_tready}]
set_input_delay {*}$pkt_edge -max 4000 $stream_in
set_input_delay {*}$pkt_edge -min 0 $stream_in
set stream_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$pkt_edge -max 4000 $stream_out
set_output_delay {*}$pkt_edge -min 0 $stream_out

# Resets
# The delays only give the raw resets a clock for the timer, and the bound below replaces its check.
set resets [get_ports {rst_core_n rst_pkt_n}]
set_input_delay 0 -clock clk_core $resets
set_input_delay 0 -clock clk_pkt -add_delay $resets

# Both resets are asynchronous at the pins and enter only through two-flop synchronizers in each domain.
# The bound keeps the raw edge within one clk_core cycle of every first stage, and hold has no meaning there.
set_max_delay -ignore_clock_latency -from $resets 1000
set_false_path -hold -from $resets

# Clock crossings
# The chains never cross domains, but the functional crossings stay in the netlist. They keep the functional
# bound below one clk_core period, and hold between unrelated edges is meaningless.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pkt] 1000
set_max_delay -ignore_clock_latency -from [get_clocks clk_pkt] -to [get_clocks clk_core] 1000
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pkt]
set_false_path -hold -from [get_clocks clk_pkt] -to [get_clocks clk_core]
