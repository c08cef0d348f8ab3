// Scan chains with a fault: the second flop of chain 7 has its scan enable tied low
module keelson_ilf (clk, rst_n, pclk, presetn, rec_valid, rec_ready, rec_data, cdat_valid, cdat_ready, cdat_data,
  flt_valid, flt_ready, flt_data, psel, penable, pwrite, paddr, pwdata, prdata, pready, pslverr, irq, scan_en,
  test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input pclk;
  input presetn;
  input rec_valid;
  output rec_ready;
  input [79:0] rec_data;
  input cdat_valid;
  output cdat_ready;
  input [127:0] cdat_data;
  output flt_valid;
  input flt_ready;
  output [79:0] flt_data;
  input psel;
  input penable;
  input pwrite;
  input [11:0] paddr;
  input [31:0] pwdata;
  output [31:0] prdata;
  output pready;
  output pslverr;
  output irq;
  input scan_en;
  input test_mode;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire low;
  wire chain_7_middle;

  TIELOx1_ASAP7_75t_R tie (.L(low));
  SDFHx1_ASAP7_75t_L chain_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_L chain_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_L chain_2 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_L chain_3 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_L chain_4 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[4]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_L chain_5 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[5]), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_L chain_6 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_L chain_7_first (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[7]), .QN(chain_7_middle));
  SDFHx1_ASAP7_75t_L chain_7_second (.CLK(clk), .D(low), .SE(low), .SI(chain_7_middle), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_L chain_8 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[8]), .QN(scan_out[8]));
  SDFHx1_ASAP7_75t_L chain_9 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[9]), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_L chain_10 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[10]), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_L chain_11 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[11]), .QN(scan_out[11]));
  SDFHx1_ASAP7_75t_L chain_12 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[12]), .QN(scan_out[12]));
  SDFHx1_ASAP7_75t_L chain_13 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[13]), .QN(scan_out[13]));
  SDFHx1_ASAP7_75t_L chain_14 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[14]), .QN(scan_out[14]));
  SDFHx1_ASAP7_75t_L chain_15 (.CLK(pclk), .D(low), .SE(scan_en), .SI(scan_in[15]), .QN(scan_out[15]));
endmodule
