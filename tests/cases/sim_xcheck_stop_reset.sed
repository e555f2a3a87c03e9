# Leave stop_req out of the clk reset
s/      stop_req <= 1'b0;/      stop_req <= stop_req;/
