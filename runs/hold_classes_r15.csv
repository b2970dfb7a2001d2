# Hold buffer classes of release 1.1, on the ECO layout of run r15. Written by
# flow/report_holdbuffers.tcl (make hold-buffers) as hold_classes_6_final.csv.
launch,capture,endpoint,buffers
core_clk,core_clk,D,28
core_clk,core_clk,SI,43
core_clk,core_clk,SRAM input,182
core_clk,pclk,D,7
input port,core_clk,D,2
input port,core_clk,SI,15
input port,core_clk,async reset,20
input port,pclk,D,110
input port,pclk,SI,6
input port,pclk,async reset,17
input port,rx_clk0,async reset,4
input port,rx_clk0-3,D,2547
input port,rx_clk1,async reset,7
input port,rx_clk2,async reset,3
input port,rx_clk3,async reset,4
pclk,core_clk,D,129
rx_clk0,core_clk,D,21
rx_clk0,rx_clk0,SI,2
rx_clk1,core_clk,D,32
rx_clk2,core_clk,D,78
rx_clk3,core_clk,D,17
