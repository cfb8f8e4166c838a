module wgu_tile (clk);
 input clk;
 wire \g_lane[0].u_lane.u_accum_adder.round_or_sticky ;
 wire \g_lane[1].u_lane.u_accum_adder.round_or_sticky ;
 wire \g_lane[1].u_lane.u_accum_adder.result_lsb ;
 wire _00001_;
endmodule
