// ----------------------------------------------------------------------------
// store_quad.sv : read paths of one quad of four banks
// ----------------------------------------------------------------------------

// Selects are one-hot and registered in the address cycle, so the data
// cycle is AND-OR levels only. A quad whose selects are all low drives zero
// and the central level can OR the quads together.
module store_quad
  import corridor_tm_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic [3:0][WORD_BITS-1:0]   bank_data,
  input  logic [3:0]                  deq_select,
  input  logic [3:0]                  sweep_select,
  input  logic [3:0]                  upkeep_select,
  output logic [WORD_BITS-1:0]        deq_word,
  output logic [STAMP_BITS-1:0]       sweep_arrival,
  output logic [ENTRY_BITS-1:0]       upkeep_next
);

  // Select registers. The dequeue select is kept in one copy for each
  // 16-bit lane of the word, because a single copy drives 64 loads on the
  // bank-to-head-register loop.
  localparam int LANES     = 4;
  localparam int LANE_BITS = WORD_BITS / LANES;

  logic [LANES-1:0][3:0] deq_select_q;
  logic [3:0]            sweep_select_q;
  logic [3:0]            upkeep_select_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      deq_select_q    <= '0;
      sweep_select_q  <= '0;
      upkeep_select_q <= '0;
    end else begin
      deq_select_q    <= {LANES{deq_select}};
      sweep_select_q  <= sweep_select;
      upkeep_select_q <= upkeep_select;
    end
  end

  // Dequeue word, 64 bits
  always_comb begin
    deq_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < 4; i++) begin
        deq_word[lane*LANE_BITS +: LANE_BITS] = deq_word[lane*LANE_BITS +: LANE_BITS]
          | ({LANE_BITS{deq_select_q[lane][i]}} & bank_data[i][lane*LANE_BITS +: LANE_BITS]);
      end
    end
  end

  // Sweep arrival, 14 bits
  always_comb begin
    sweep_arrival = '0;
    for (int i = 0; i < 4; i++) begin
      sweep_arrival = sweep_arrival
                    | ({STAMP_BITS{sweep_select_q[i]}} & bank_data[i][STAMP_BITS-1:0]);
    end
  end

  // Free-list next pointer, 12 bits
  always_comb begin
    upkeep_next = '0;
    for (int i = 0; i < 4; i++) begin
      upkeep_next = upkeep_next
                  | ({ENTRY_BITS{upkeep_select_q[i]}} & bank_data[i][WORD_BITS-1 -: ENTRY_BITS]);
    end
  end

endmodule
