# Deliberately broken: stops axi_clk, which leaves the register file unclocked.
source constraints/func.sdc
set_case_analysis 0 [get_ports axi_clk]
