// ----------------------------------------------------------------------------
// ahb_checker.sv : AHB-Lite protocol rules at the configuration port
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module ahb_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  input  logic [31:0] ahb_hrdata
);

  localparam int WAIT_LIMIT_CYCLES = 400;
  localparam int RESET_SETTLE      = 4;

  int          errors = 0;
  string       first_error = "";

  bit          data_phase = 0;
  bit          data_write = 0;
  logic [15:0] data_address = '0;
  logic [1:0]  held_trans = '0;
  logic [15:0] held_address = '0;
  logic        held_write = 0;
  bit          address_waiting = 0;
  bit          error_first = 0;
  bit          error_before = 0;
  int          wait_cycles = 0;
  int          reset_cycles = 0;
  bit          after_reset = 0;
  bit          reset_open = 0;
  int          error_due = 0;

  function automatic void fail(string text);
    errors++;
    if (errors == 1) first_error = text;
    if (errors <= 20) $display("ERROR: AHB %s at %0t", text, $realtime);
  endfunction

  // The two cycles of the ERROR that ends a transfer met by the fabric reset
  function automatic void check_reset_error();
    if (error_due == 2 && active && (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b1))
      fail("transfer open at a fabric reset not ended with the first ERROR cycle");
    if (error_due == 1 && active && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1))
      fail("transfer open at a fabric reset not ended with the second ERROR cycle");
    error_due--;
    if (rst_n) track_phase();
  endfunction

  function automatic void track_phase();
    if (ahb_hready === 1'b1) begin
      data_phase = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1;
      data_write = ahb_hwrite;
      data_address = ahb_haddr;
      address_waiting = 0;
    end
    else begin
      address_waiting = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1;
      held_trans = ahb_htrans;
      held_address = ahb_haddr;
      held_write = ahb_hwrite;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Slave response rules
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles++;

      // A transfer whose data phase is still open at the edge at which the
      // domain enters reset ends with the two-cycle ERROR
      if (reset_cycles == 1) reset_open = data_phase;
      if (reset_cycles <= RESET_SETTLE && ahb_hready === 1'b1)
        reset_open = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1;

      data_phase = 0;
      address_waiting = 0;
      error_first = 0;
      wait_cycles = 0;
      after_reset = 1;
      if (error_due > 0) check_reset_error();
      else if (active && reset_cycles > RESET_SETTLE && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail("slave not idle OKAY while the fabric domain is in reset");
      if (reset_cycles == RESET_SETTLE && reset_open)
        error_due = (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0) ? 1 : 2;
    end
    else if (error_due > 0) begin
      reset_cycles = 0;
      after_reset = 0;
      check_reset_error();
    end
    else begin
      reset_cycles = 0;
      if (active) begin

        // First cycle after reset release
        if (after_reset && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
          fail("slave not ready in the first cycle after reset");
        after_reset = 0;

        // No transfer in its data phase
        if (!data_phase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
          fail($sformatf("response hreadyout=%b hresp=%b with no transfer in its data phase", ahb_hreadyout, ahb_hresp));

        // Two-cycle ERROR
        error_before = error_first;
        if (error_first && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1))
          fail("ERROR response not completed in its second cycle");
        if (data_phase && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1 && !error_first)
          fail("ERROR response without its first cycle");
        error_first = data_phase && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;

        // Unknown values
        if ($isunknown({ahb_hreadyout, ahb_hresp}))
          fail("hreadyout or hresp unknown");
        if (data_phase && !data_write && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0 && $isunknown(ahb_hrdata))
          fail($sformatf("read of %04h returned unknown data", data_address));

        // Bounded wait states
        if (data_phase && ahb_hreadyout !== 1'b1) begin
          wait_cycles++;
          if (wait_cycles == WAIT_LIMIT_CYCLES)
            fail($sformatf("access to %04h waited %0d cycles", data_address, WAIT_LIMIT_CYCLES));
        end
        else wait_cycles = 0;

        // Master holds its address phase through wait states
        if (address_waiting && (ahb_htrans !== held_trans || ahb_haddr !== held_address || ahb_hwrite !== held_write) && !error_before)
          fail("master changed an address phase during a wait state");
      end

      track_phase();
    end
  end

endmodule
