# Hold the slave's controls to the core for five clk edges instead of eight
s/^  localparam int SETTLE_EDGES = 8;$/  localparam int SETTLE_EDGES = 5;/
