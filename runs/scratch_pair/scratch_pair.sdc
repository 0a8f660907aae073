# Scratch pair: one core clock to both banks
create_clock -name clk_core -period 1.111 [get_ports {*_clk}]
