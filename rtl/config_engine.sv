// ----------------------------------------------------------------------------
// config_engine.sv : core register decode and table access
// ----------------------------------------------------------------------------

module config_engine
  import corridor_tm_pkg::*;
#(
  parameter int SLICES_PER_CELL = 8
) (
  input  logic                         clk,
  input  logic                         reset,

  // Request from the handshake
  input  logic                         cfg_req_valid,
  input  logic                         cfg_req_write,
  input  logic [15:2]                  cfg_req_addr,
  input  logic [31:0]                  cfg_req_wdata,
  output logic                         cfg_done,
  output logic [31:0]                  cfg_rdata,
  output logic                         cfg_error,

  // Time base
  output logic [TICK_DIVIDER_BITS-1:0] tick_divider,

  // Scheduler registers
  output logic                         sched_cfg_valid,
  output logic                         sched_cfg_write,
  output logic                         sched_cfg_kind,
  output cell_t                        sched_cfg_cell,
  output slice_t                       sched_cfg_slice,
  output logic [31:0]                  sched_cfg_wdata,
  input  logic [31:0]                  sched_cfg_rdata,

  // Bearer tables
  output logic                         tbl_cfg_valid,
  output logic [1:0]                   tbl_cfg_op,
  output bearer_t                      tbl_cfg_bearer,
  output logic [31:0]                  tbl_cfg_wdata,
  input  logic                         tbl_cfg_done,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                  tbl_cfg_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // Mapping change to the scheduler
  output logic                         map_valid,
  output bearer_t                      map_bearer,
  output logic                         map_enable,
  output cell_t                        map_cell,
  output slice_t                       map_slice
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [TICK_DIVIDER_BITS-1:0] TICK_DIVIDER_RESET = 16'h032E;
  localparam logic [TICK_DIVIDER_BITS-1:0] TICK_DIVIDER_MIN   = 16'd3;
  localparam logic [13:0]                  TICK_DIVIDER_WORD  = 14'h0004;
  localparam logic [10:0]                  CREDIT_BLOCK       = 11'h018;
  localparam logic [2:0]                   BEARER_BLOCK       = 3'b001;
  localparam slice_t                       SLICE_LIMIT        = SLICE_BITS'(SLICES_PER_CELL);

  localparam logic [1:0] BEARER_CONFIG  = 2'd0;
  localparam logic [1:0] BEARER_QUANTUM = 2'd1;
  localparam logic [1:0] BEARER_TIMER   = 2'd2;
  localparam logic [1:0] BEARER_STATUS  = 2'd3;

  localparam logic [1:0] OP_STATUS_READ   = 2'd0;
  localparam logic [1:0] OP_WRITE_CONFIG  = 2'd1;
  localparam logic [1:0] OP_WRITE_QUANTUM = 2'd2;
  localparam logic [1:0] OP_WRITE_TIMER   = 2'd3;

  localparam logic KIND_SLICE_QUANTUM = 1'b0;
  localparam logic KIND_CELL_CREDIT   = 1'b1;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_TABLE,
    ENGINE_SCHED,
    ENGINE_SCHED_READ,
    ENGINE_DONE
  } engine_t;

  engine_t     state;
  logic [1:0]  bearer_register;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic   tick_access;
  logic   quantum_access;
  logic   credit_access;
  logic   bearer_access;
  cell_t  decoded_cell;
  slice_t decoded_slice;
  logic   config_slice_bad;

  // Slice quanta sit at 0x0100 + 4 * (16 * cell + slice), which puts the
  // cell number in address bits 9, 7 and 6.
  assign tick_access      = cfg_req_addr == TICK_DIVIDER_WORD;
  assign quantum_access   = (cfg_req_addr[15:10] == 6'd0) && (cfg_req_addr[9] != cfg_req_addr[8]);
  assign credit_access    = cfg_req_addr[15:5] == CREDIT_BLOCK;
  assign bearer_access    = cfg_req_addr[15:13] == BEARER_BLOCK;
  assign decoded_cell     = credit_access ? cfg_req_addr[4:2] : {cfg_req_addr[9], cfg_req_addr[7:6]};
  assign decoded_slice    = cfg_req_addr[5:2];
  assign config_slice_bad = cfg_req_wdata[11:8] >= SLICE_LIMIT;

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      state           <= ENGINE_IDLE;
      bearer_register <= BEARER_CONFIG;
      cfg_rdata       <= '0;
      cfg_error       <= 1'b0;
      tick_divider    <= TICK_DIVIDER_RESET;
      sched_cfg_write <= 1'b0;
      sched_cfg_kind  <= KIND_SLICE_QUANTUM;
      sched_cfg_cell  <= '0;
      sched_cfg_slice <= '0;
      sched_cfg_wdata <= '0;
      tbl_cfg_op      <= OP_STATUS_READ;
      tbl_cfg_bearer  <= '0;
      tbl_cfg_wdata   <= '0;
      map_valid       <= 1'b0;
      map_bearer      <= '0;
      map_enable      <= 1'b0;
      map_cell        <= '0;
      map_slice       <= '0;
    end else begin
      map_valid <= 1'b0;

      case (state)
        ENGINE_IDLE: begin
          if (cfg_req_valid) begin
            cfg_rdata       <= '0;
            cfg_error       <= 1'b0;
            state           <= ENGINE_DONE;
            bearer_register <= cfg_req_addr[3:2];
            sched_cfg_write <= cfg_req_write;
            sched_cfg_kind  <= credit_access ? KIND_CELL_CREDIT : KIND_SLICE_QUANTUM;
            sched_cfg_cell  <= decoded_cell;
            sched_cfg_slice <= decoded_slice;
            sched_cfg_wdata <= cfg_req_wdata;
            tbl_cfg_bearer  <= cfg_req_addr[12:4];
            tbl_cfg_wdata   <= cfg_req_wdata;

            if (tick_access) begin
              if (!cfg_req_write) begin
                cfg_rdata <= {16'd0, tick_divider};
              end else if (cfg_req_wdata[15:0] < TICK_DIVIDER_MIN) begin
                tick_divider <= TICK_DIVIDER_MIN;
              end else begin
                tick_divider <= cfg_req_wdata[15:0];
              end
            end else if (quantum_access) begin
              if (decoded_slice < SLICE_LIMIT) begin
                state <= ENGINE_SCHED;
              end
            end else if (credit_access) begin
              if (!cfg_req_write) begin
                state <= ENGINE_SCHED;
              end
            end else if (bearer_access) begin
              if (!cfg_req_write) begin
                tbl_cfg_op <= OP_STATUS_READ;
                state      <= ENGINE_TABLE;
              end else if (cfg_req_addr[3:2] == BEARER_CONFIG && config_slice_bad) begin
                cfg_error <= 1'b1;
              end else begin
                case (cfg_req_addr[3:2])
                  BEARER_CONFIG:  tbl_cfg_op <= OP_WRITE_CONFIG;
                  BEARER_QUANTUM: tbl_cfg_op <= OP_WRITE_QUANTUM;
                  default:        tbl_cfg_op <= OP_WRITE_TIMER;
                endcase
                if (cfg_req_addr[3:2] != BEARER_STATUS) begin
                  state <= ENGINE_TABLE;
                end
              end
            end
          end
        end

        ENGINE_TABLE: begin
          if (tbl_cfg_done) begin
            state <= ENGINE_DONE;
            if (tbl_cfg_op == OP_STATUS_READ) begin
              case (bearer_register)
                BEARER_CONFIG:  cfg_rdata <= {20'd0, tbl_cfg_rdata[19:16], 1'b0, tbl_cfg_rdata[15:13], 3'd0, tbl_cfg_rdata[12]};
                BEARER_QUANTUM: cfg_rdata <= {17'd0, tbl_cfg_rdata[34:20]};
                BEARER_TIMER:   cfg_rdata <= {19'd0, tbl_cfg_rdata[47:35]};
                default:        cfg_rdata <= {20'd0, tbl_cfg_rdata[11:0]};
              endcase
            end
            if (tbl_cfg_op == OP_WRITE_CONFIG) begin
              map_valid  <= 1'b1;
              map_bearer <= tbl_cfg_bearer;
              map_enable <= tbl_cfg_wdata[0];
              map_cell   <= tbl_cfg_wdata[6:4];
              map_slice  <= tbl_cfg_wdata[11:8];
            end
          end
        end

        ENGINE_SCHED: begin
          state <= ENGINE_SCHED_READ;
        end

        ENGINE_SCHED_READ: begin
          state <= ENGINE_DONE;
          if (!sched_cfg_write) begin
            cfg_rdata <= sched_cfg_rdata;
          end
        end

        default: begin
          state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  assign cfg_done        = state == ENGINE_DONE;
  assign sched_cfg_valid = state == ENGINE_SCHED;
  assign tbl_cfg_valid   = state == ENGINE_TABLE;

endmodule
