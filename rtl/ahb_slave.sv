// ----------------------------------------------------------------------------
// ahb_slave.sv : AHB-Lite configuration slave
// ----------------------------------------------------------------------------

module ahb_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_warn,
  input  logic        test_mode,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Configuration link
  output logic        link_load,
  output logic        link_write,
  output logic [15:2] link_addr,
  output logic [31:0] link_wdata,
  input  logic        link_idle,
  input  logic        core_ready,
  input  logic        link_done,
  input  logic        link_error,
  input  logic [31:0] link_rdata
);

  localparam logic [31:0] ID_VALUE     = 32'h4354_4D01;
  localparam logic [2:0]  SIZE_WORD    = 3'b010;
  localparam logic [1:0]  TRANS_NONSEQ = 2'b10;
  localparam logic [1:0]  TRANS_SEQ    = 2'b11;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_START,
    PHASE_WAIT,
    PHASE_ERROR
  } phase_t;

  phase_t      phase;
  logic        access_write;
  logic [15:2] access_addr;
  logic        address_phase;
  logic        bad_access;
  logic        local_access;
  logic        read_load;
  logic [31:0] read_value;
  logic        read_clk;
  logic        hresp_q;
  logic        reset_cut;

  // ---------------------------------------------------------------------------
  // Address phase decode
  // ---------------------------------------------------------------------------

  // IDLE and BUSY transfers get the zero-wait OKAY of the idle phase
  assign address_phase = ahb_hsel && ahb_hready && (ahb_htrans == TRANS_NONSEQ || ahb_htrans == TRANS_SEQ);
  assign bad_access    = (ahb_hsize != SIZE_WORD) || (ahb_haddr[1:0] != 2'b00);
  assign local_access  = ahb_haddr[15:4] == 12'h000;

  // ---------------------------------------------------------------------------
  // Data phase
  // ---------------------------------------------------------------------------

  // PHASE_IDLE is also the last cycle of every data phase, in which the next
  // address phase is decoded straight into the response registers.
  //
  // The synchronized reset is released three cycles after the port reset. A
  // transfer started in that window gets the two-cycle ERROR, so that no
  // access is taken with an OKAY while the link is still held in reset. A
  // data phase still open when the domain enters reset ends the same way,
  // since the reset clears the crossing and the read data, and the access
  // may or may not have reached the core.
  //
  // The reset decodes the response on the port, not the phase, because the
  // phase can power up in a state that the port does not show. A data phase
  // is open only while hreadyout is low, and hresp high with it is the first
  // ERROR cycle.
  //
  // A wait state is cut short by a coming reset: from the second edge that
  // samples the port reset low (reset_warn), a data phase in its wait states
  // shows the first ERROR cycle at once and the second at the next edge, so
  // that the two-cycle ERROR is over by the edge at which the domain enters
  // reset and the slave is idle and OKAY from then on, whatever state it
  // powered up in. A wait that the link completes in that cycle completes
  // as the link says. The cut is decoded from the port as well.
  assign reset_cut = reset_warn && !ahb_hreadyout && !hresp_q && !(phase == PHASE_WAIT && link_done);
  assign ahb_hresp = hresp_q || reset_cut;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_write <= 1'b0;
      access_addr  <= '0;
      if (!ahb_hreadyout && ahb_hresp) begin
        phase         <= PHASE_IDLE;
        ahb_hreadyout <= 1'b1;
        hresp_q       <= 1'b1;
      end else if (address_phase || !ahb_hreadyout) begin
        phase         <= PHASE_ERROR;
        ahb_hreadyout <= 1'b0;
        hresp_q       <= 1'b1;
      end else begin
        phase         <= PHASE_IDLE;
        ahb_hreadyout <= 1'b1;
        hresp_q       <= 1'b0;
      end
    end else if (reset_cut) begin
      phase         <= PHASE_IDLE;
      ahb_hreadyout <= 1'b1;
      hresp_q       <= 1'b1;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          ahb_hreadyout <= 1'b1;
          hresp_q       <= 1'b0;
          if (address_phase) begin
            access_write <= ahb_hwrite;
            access_addr  <= ahb_haddr[15:2];
            if (bad_access || (!local_access && !core_ready)) begin
              phase         <= PHASE_ERROR;
              ahb_hreadyout <= 1'b0;
              hresp_q       <= 1'b1;
            end else if (!local_access) begin
              phase         <= PHASE_START;
              ahb_hreadyout <= 1'b0;
            end
          end
        end

        PHASE_START: begin
          if (!core_ready) begin
            phase     <= PHASE_ERROR;
            hresp_q   <= 1'b1;
          end else if (link_idle) begin
            phase <= PHASE_WAIT;
          end
        end

        PHASE_WAIT: begin
          if (link_done && link_error) begin
            phase     <= PHASE_ERROR;
            hresp_q   <= 1'b1;
          end else if (link_done) begin
            phase         <= PHASE_IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end

        default: begin
          phase         <= PHASE_IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Request to the core
  // ---------------------------------------------------------------------------

  // Loaded in a data-phase cycle, where the write data is valid and held.
  assign link_load  = (phase == PHASE_START) && core_ready && link_idle && !reset_warn;
  assign link_write = access_write;
  assign link_addr  = access_addr;
  assign link_wdata = ahb_hwdata;

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_comb begin
    read_load  = 1'b0;
    read_value = link_rdata;
    if (!reset && phase == PHASE_IDLE && address_phase && !bad_access && local_access && !ahb_hwrite) begin
      read_load = 1'b1;
      case (ahb_haddr[3:2])
        2'd0:    read_value = ID_VALUE;
        2'd1:    read_value = {31'd0, core_ready};
        default: read_value = '0;
      endcase
    end else if (phase == PHASE_WAIT && link_done && !link_error && !access_write) begin
      read_load = 1'b1;
    end
  end

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_load || reset),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset) begin
      ahb_hrdata <= '0;
    end else begin
      ahb_hrdata <= read_value;
    end
  end

endmodule
