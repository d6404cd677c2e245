create_clock -name clk -period 904.224 [get_ports clk]
create_clock -name s_axil_aclk -period 1808.448 [get_ports s_axil_aclk]
set_clock_groups -name unrelated -asynchronous -group clk -group s_axil_aclk
source /opt/signoff/sdc.tcl
