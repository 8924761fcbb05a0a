// =============================================================================
// scan_good_spare.v
// Nine short chains and a spare flop clocked from a tie cell
// =============================================================================
// expect: pass

module dfse (clk, rst_n, pclk, presetn, smp_valid, smp_port, smp_data, coef_valid, coef_port,
  coef_tap, coef_data, tdec_valid, tdec_port, tdec_data, dec_valid, dec_port, dec_data, paddr,
  psel, penable, pwrite, pwdata, prdata, pready, pslverr, scan_en, scan_in, scan_out);

  input         clk;
  input         rst_n;
  input         pclk;
  input         presetn;
  input         smp_valid;
  input  [2:0]  smp_port;
  input  [31:0] smp_data;
  input         coef_valid;
  input  [2:0]  coef_port;
  input  [1:0]  coef_tap;
  input  [31:0] coef_data;
  output        tdec_valid;
  output [2:0]  tdec_port;
  output [11:0] tdec_data;
  output        dec_valid;
  output [2:0]  dec_port;
  output [11:0] dec_data;
  input  [11:0] paddr;
  input         psel;
  input         penable;
  input         pwrite;
  input  [31:0] pwdata;
  output [31:0] prdata;
  output        pready;
  output        pslverr;
  input         scan_en;
  input  [8:0]  scan_in;
  output [8:0]  scan_out;

  wire chain0_q0, chain0_q1, chain0_q2, chain1_q0, chain1_q1, chain1_q2, chain2_q0, chain2_q1, chain2_q2;
  wire chain3_q0, chain3_q1, chain3_q2, chain4_q0, chain4_q1, chain4_q2, chain5_q0, chain5_q1, chain5_q2;
  wire chain6_q0, chain6_q1, chain6_q2, chain7_q0, chain7_q1, chain7_q2, chain8_q0, chain8_q1, chain8_q2;

  SDFHx1_ASAP7_75t_L chain0_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
  SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0_q0), .QN(chain0_q1));
  SDFHx1_ASAP7_75t_L chain0_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0_q1), .QN(chain0_q2));
  BUFx2_ASAP7_75t_L chain0_out (.A(chain0_q2), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
  SDFHx1_ASAP7_75t_L chain1_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain1_q0), .QN(chain1_q1));
  SDFHx1_ASAP7_75t_L chain1_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain1_q1), .QN(chain1_q2));
  BUFx2_ASAP7_75t_L chain1_out (.A(chain1_q2), .Y(scan_out[1]));
  SDFHx1_ASAP7_75t_L chain2_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q0));
  SDFHx1_ASAP7_75t_L chain2_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain2_q0), .QN(chain2_q1));
  SDFHx1_ASAP7_75t_L chain2_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain2_q1), .QN(chain2_q2));
  BUFx2_ASAP7_75t_L chain2_out (.A(chain2_q2), .Y(scan_out[2]));
  SDFHx1_ASAP7_75t_L chain3_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q0));
  SDFHx1_ASAP7_75t_L chain3_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain3_q0), .QN(chain3_q1));
  SDFHx1_ASAP7_75t_L chain3_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain3_q1), .QN(chain3_q2));
  BUFx2_ASAP7_75t_L chain3_out (.A(chain3_q2), .Y(scan_out[3]));
  SDFHx1_ASAP7_75t_L chain4_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_q0));
  SDFHx1_ASAP7_75t_L chain4_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain4_q0), .QN(chain4_q1));
  SDFHx1_ASAP7_75t_L chain4_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain4_q1), .QN(chain4_q2));
  BUFx2_ASAP7_75t_L chain4_out (.A(chain4_q2), .Y(scan_out[4]));
  SDFHx1_ASAP7_75t_L chain5_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_q0));
  SDFHx1_ASAP7_75t_L chain5_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain5_q0), .QN(chain5_q1));
  SDFHx1_ASAP7_75t_L chain5_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain5_q1), .QN(chain5_q2));
  BUFx2_ASAP7_75t_L chain5_out (.A(chain5_q2), .Y(scan_out[5]));
  SDFHx1_ASAP7_75t_L chain6_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_q0));
  SDFHx1_ASAP7_75t_L chain6_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain6_q0), .QN(chain6_q1));
  SDFHx1_ASAP7_75t_L chain6_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain6_q1), .QN(chain6_q2));
  BUFx2_ASAP7_75t_L chain6_out (.A(chain6_q2), .Y(scan_out[6]));
  SDFHx1_ASAP7_75t_L chain7_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_q0));
  SDFHx1_ASAP7_75t_L chain7_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain7_q0), .QN(chain7_q1));
  SDFHx1_ASAP7_75t_L chain7_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain7_q1), .QN(chain7_q2));
  BUFx2_ASAP7_75t_L chain7_out (.A(chain7_q2), .Y(scan_out[7]));
  SDFHx1_ASAP7_75t_L chain8_flop0 (.CLK(pclk), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(chain8_q0));
  SDFHx1_ASAP7_75t_L chain8_flop1 (.CLK(pclk), .D(1'b0), .SE(scan_en), .SI(chain8_q0), .QN(chain8_q1));
  SDFHx1_ASAP7_75t_L chain8_flop2 (.CLK(pclk), .D(1'b0), .SE(scan_en), .SI(chain8_q1), .QN(chain8_q2));
  BUFx2_ASAP7_75t_L chain8_out (.A(chain8_q2), .Y(scan_out[8]));

  wire spare_0_low;
  TIELOx1_ASAP7_75t_L spare_0_tie (.L(spare_0_low));
  SDFHx1_ASAP7_75t_L spare_0_13 (.CLK(spare_0_low), .D(spare_0_low), .SE(spare_0_low), .SI(spare_0_low));

endmodule
