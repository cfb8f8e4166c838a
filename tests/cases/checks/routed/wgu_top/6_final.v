module wgu_top (clk);
 input clk;
 wire \u_load_decoder.busy_column ;
 wire _00001_;
endmodule
