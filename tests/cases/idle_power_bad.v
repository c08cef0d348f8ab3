// A register stage whose idle activity is half its workload activity
module idle_power_bad (clk, a, y);
  input clk;
  input a;
  output y;
  wire d;

  BUFx2_ASAP7_75t_R u_buffer (.A(a), .Y(d));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(d), .QN(y));

endmodule
