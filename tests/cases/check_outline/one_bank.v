// ----------------------------------------------------------------------------
// one_bank.v : netlist of one bank and two flops
// ----------------------------------------------------------------------------

module corridor_tm (clk_core, scan_en, scan_in, scan_out);
  input clk_core;
  input scan_en;
  input scan_in;
  output scan_out;
  wire first;
  wire [63:0] read_data;

  fakeram_256x64 u_bank (.clk(clk_core), .ce_in(1'b0), .we_in(1'b0), .addr_in(8'h00), .wd_in(64'h0), .rd_out(read_data));
  SDFHx1_ASAP7_75t_R u_first (.CLK(clk_core), .D(read_data[0]), .SE(scan_en), .SI(scan_in), .QN(first));
  SDFHx1_ASAP7_75t_SL u_second (.CLK(clk_core), .D(read_data[1]), .SE(scan_en), .SI(first), .QN(scan_out));
endmodule
