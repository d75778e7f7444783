// ----------------------------------------------------------------------------
// se_tied_low.v : eight short chains, one flop deaf to scan_en
// ----------------------------------------------------------------------------

module corridor_tm (clk_core, clk_fabric, rst_core_n, rst_fabric_n,
    pdcp_valid, pdcp_ready, pdcp_handle, pdcp_length, pdcp_bearer,
    discard_valid, discard_ready, discard_handle, discard_bearer,
    rlc_valid, rlc_ready, rlc_handle, rlc_length, rlc_bearer, rlc_cell,
    mac_grant_valid, mac_grant_cell, mac_grant_bytes,
    ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready,
    ahb_hreadyout, ahb_hresp, ahb_hrdata,
    scan_en, scan_in, test_mode, scan_out);
  input clk_core;
  input clk_fabric;
  input rst_core_n;
  input rst_fabric_n;
  input pdcp_valid;
  output pdcp_ready;
  input [23:0] pdcp_handle;
  input [13:0] pdcp_length;
  input [8:0] pdcp_bearer;
  output discard_valid;
  input discard_ready;
  output [23:0] discard_handle;
  output [8:0] discard_bearer;
  output rlc_valid;
  input rlc_ready;
  output [23:0] rlc_handle;
  output [13:0] rlc_length;
  output [8:0] rlc_bearer;
  output [2:0] rlc_cell;
  input mac_grant_valid;
  input [2:0] mac_grant_cell;
  input [23:0] mac_grant_bytes;
  input ahb_hsel;
  input [15:0] ahb_haddr;
  input [1:0] ahb_htrans;
  input ahb_hwrite;
  input [2:0] ahb_hsize;
  input [31:0] ahb_hwdata;
  input ahb_hready;
  output ahb_hreadyout;
  output ahb_hresp;
  output [31:0] ahb_hrdata;
  input scan_en;
  input [7:0] scan_in;
  input test_mode;
  output [7:0] scan_out;
  wire [7:0] middle;

  SDFHx1_ASAP7_75t_R chain0_first (.CLK(clk_core), .D(pdcp_valid), .SE(scan_en), .SI(scan_in[0]), .QN(middle[0]));
  SDFHx1_ASAP7_75t_R chain0_second (.CLK(clk_core), .D(pdcp_valid), .SE(scan_en), .SI(middle[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R chain1_first (.CLK(clk_core), .D(pdcp_valid), .SE(scan_en), .SI(scan_in[1]), .QN(middle[1]));
  SDFHx1_ASAP7_75t_R chain1_second (.CLK(clk_core), .D(pdcp_valid), .SE(scan_en), .SI(middle[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R chain2_first (.CLK(clk_core), .D(pdcp_valid), .SE(scan_en), .SI(scan_in[2]), .QN(middle[2]));
  SDFHx1_ASAP7_75t_R chain2_second (.CLK(clk_core), .D(pdcp_valid), .SE(scan_en), .SI(middle[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_R chain3_first (.CLK(clk_core), .D(pdcp_valid), .SE(scan_en), .SI(scan_in[3]), .QN(middle[3]));
  // Scan enable tied low: this flop loads D during the shift
  SDFHx1_ASAP7_75t_R chain3_second (.CLK(clk_core), .D(1'b0), .SE(1'b0), .SI(middle[3]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_R chain4_first (.CLK(clk_core), .D(pdcp_valid), .SE(scan_en), .SI(scan_in[4]), .QN(middle[4]));
  SDFHx1_ASAP7_75t_R chain4_second (.CLK(clk_core), .D(pdcp_valid), .SE(scan_en), .SI(middle[4]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_R chain5_first (.CLK(clk_core), .D(pdcp_valid), .SE(scan_en), .SI(scan_in[5]), .QN(middle[5]));
  SDFHx1_ASAP7_75t_R chain5_second (.CLK(clk_core), .D(pdcp_valid), .SE(scan_en), .SI(middle[5]), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_R chain6_first (.CLK(clk_core), .D(pdcp_valid), .SE(scan_en), .SI(scan_in[6]), .QN(middle[6]));
  SDFHx1_ASAP7_75t_R chain6_second (.CLK(clk_core), .D(pdcp_valid), .SE(scan_en), .SI(middle[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_R chain7_first (.CLK(clk_fabric), .D(pdcp_valid), .SE(scan_en), .SI(scan_in[7]), .QN(middle[7]));
  SDFHx1_ASAP7_75t_R chain7_second (.CLK(clk_fabric), .D(pdcp_valid), .SE(scan_en), .SI(middle[7]), .QN(scan_out[7]));
endmodule
