# Sunshine-DFA, layout flow after the clock tree (ps, fF)

source constraints/sunshine_dfa_func.sdc

# Scan shift paths
# scan_en is left free here, so that hold repair also sees the shift paths
# from each QN to the next SI. The sign-off modes hold it at 0 or 1.
unset_case_analysis [get_ports scan_en]

# scan_en from its port in both domains, from 0 for hold as in shift mode; setup within the functional cycle
# asks more than shift mode's 4.0 ns budget in its 10 ns cycle
set_input_delay {*}$core_edge -max 0 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$pkt_edge -max 0 -add_delay [get_ports scan_en]
set_input_delay {*}$pkt_edge -min 0 -add_delay [get_ports scan_en]

# Timed from the other domain's clock, scan_en has one shift cycle, as in shift mode.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_pkt] 10000
set_max_delay -ignore_clock_latency -from [get_clocks clk_pkt] -through [get_ports scan_en] -to [get_clocks clk_core] 10000

# Memory inputs
# The memories ask 50 ps of hold at every corner from a typical view only, so
# the flow pads their inputs to 10 ps more than the clock's 8 ps uncertainty.
set memories [get_cells -filter "ref_name =~ fake*"]
set_clock_uncertainty -hold 18 [get_pins -of_objects $memories -filter "lib_pin_name =~ *clk"]
