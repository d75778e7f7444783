// ----------------------------------------------------------------------------
// corridor_tm.sv : downlink traffic manager top level
// ----------------------------------------------------------------------------

module corridor_tm
  import corridor_tm_pkg::*;
#(
  parameter int SLICES_PER_CELL = 4
) (
  // Clocks and resets
  input  logic                   clk_core,
  input  logic                   clk_fabric,
  input  logic                   rst_core_n,
  input  logic                   rst_fabric_n,

  // PDCP enqueue
  input  logic                   pdcp_valid,
  output logic                   pdcp_ready,
  input  logic [HANDLE_BITS-1:0] pdcp_handle,
  input  logic [LENGTH_BITS-1:0] pdcp_length,
  input  logic [BEARER_BITS-1:0] pdcp_bearer,

  // Discard report
  output logic                   discard_valid,
  input  logic                   discard_ready,
  output logic [HANDLE_BITS-1:0] discard_handle,
  output logic [BEARER_BITS-1:0] discard_bearer,

  // RLC dequeue
  output logic                   rlc_valid,
  input  logic                   rlc_ready,
  output logic [HANDLE_BITS-1:0] rlc_handle,
  output logic [LENGTH_BITS-1:0] rlc_length,
  output logic [BEARER_BITS-1:0] rlc_bearer,
  output logic [CELL_BITS-1:0]   rlc_cell,

  // MAC grant
  input  logic                   mac_grant_valid,
  input  logic [CELL_BITS-1:0]   mac_grant_cell,
  input  logic [GRANT_BITS-1:0]  mac_grant_bytes,

  // AHB-Lite configuration
  input  logic                   ahb_hsel,
  input  logic [15:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,

  // Test
  // Scan enable and chain inputs are connected when the chains are stitched
  // in layout, so the RTL leaves them open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_en,
  input  logic [7:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   test_mode,
  output logic [7:0]             scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic reset_core;
  logic reset_fabric;
  logic reset_fabric_warn;

  reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .reset      (reset_core),
    .reset_warn ()
  );

  reset_sync #(.WARN(1'b1)) u_fabric_reset (
    .clk        (clk_fabric),
    .rst_n      (rst_fabric_n),
    .test_mode  (test_mode),
    .reset      (reset_fabric),
    .reset_warn (reset_fabric_warn)
  );

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Configuration path, fabric side
  // ---------------------------------------------------------------------------

  logic        link_load;
  logic        link_write;
  logic [15:2] link_addr;
  logic [31:0] link_wdata;
  logic        link_idle;
  logic        link_core_ready;
  logic        link_done;
  logic        link_error;
  logic [31:0] link_rdata;

  logic        cross_request;
  logic        cross_write;
  logic [15:2] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_busy;
  logic        cross_ack;
  logic        cross_ready;
  logic        cross_error;
  logic [31:0] cross_rdata;

  ahb_slave u_ahb (
    .clk           (clk_fabric),
    .reset         (reset_fabric),
    .reset_warn    (reset_fabric_warn),
    .test_mode     (test_mode),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .link_load     (link_load),
    .link_write    (link_write),
    .link_addr     (link_addr),
    .link_wdata    (link_wdata),
    .link_idle     (link_idle),
    .core_ready    (link_core_ready),
    .link_done     (link_done),
    .link_error    (link_error),
    .link_rdata    (link_rdata)
  );

  config_cdc_fabric u_cdc_fabric (
    .clk           (clk_fabric),
    .reset         (reset_fabric),
    .test_mode     (test_mode),
    .load          (link_load),
    .load_write    (link_write),
    .load_addr     (link_addr),
    .load_wdata    (link_wdata),
    .link_idle     (link_idle),
    .core_ready    (link_core_ready),
    .link_done     (link_done),
    .link_error    (link_error),
    .link_rdata    (link_rdata),
    .cross_request (cross_request),
    .cross_write   (cross_write),
    .cross_addr    (cross_addr),
    .cross_wdata   (cross_wdata),
    .cross_busy    (cross_busy),
    .cross_ack     (cross_ack),
    .cross_ready   (cross_ready),
    .cross_error   (cross_error),
    .cross_rdata   (cross_rdata)
  );

  // ---------------------------------------------------------------------------
  // Configuration path, core side
  // ---------------------------------------------------------------------------

  logic                         init_done;
  logic                         cfg_req_valid;
  logic                         cfg_req_write;
  logic [15:2]                  cfg_req_addr;
  logic [31:0]                  cfg_req_wdata;
  logic                         cfg_done;
  logic [31:0]                  cfg_rdata;
  logic                         cfg_error;
  logic [TICK_DIVIDER_BITS-1:0] tick_divider;
  logic [STAMP_BITS-1:0]        now;

  logic                         sched_cfg_valid;
  logic                         sched_cfg_write;
  logic                         sched_cfg_kind;
  cell_t                        sched_cfg_cell;
  slice_t                       sched_cfg_slice;
  logic [31:0]                  sched_cfg_wdata;
  logic [31:0]                  sched_cfg_rdata;

  logic                         tbl_cfg_valid;
  logic [1:0]                   tbl_cfg_op;
  bearer_t                      tbl_cfg_bearer;
  logic [31:0]                  tbl_cfg_wdata;
  logic                         tbl_cfg_done;
  logic [63:0]                  tbl_cfg_rdata;

  logic                         map_valid;
  bearer_t                      map_bearer;
  logic                         map_enable;
  cell_t                        map_cell;
  slice_t                       map_slice;

  config_cdc_core u_cdc_core (
    .clk           (clk_core),
    .reset         (reset_core),
    .test_mode     (test_mode),
    .init_done     (init_done),
    .cross_request (cross_request),
    .cross_write   (cross_write),
    .cross_addr    (cross_addr),
    .cross_wdata   (cross_wdata),
    .cross_busy    (cross_busy),
    .cross_ack     (cross_ack),
    .cross_ready   (cross_ready),
    .cross_error   (cross_error),
    .cross_rdata   (cross_rdata),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_done      (cfg_done),
    .cfg_rdata     (cfg_rdata),
    .cfg_error     (cfg_error)
  );

  config_engine #(
    .SLICES_PER_CELL (SLICES_PER_CELL)
  ) u_config (
    .clk             (clk_core),
    .reset           (reset_core),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req_write   (cfg_req_write),
    .cfg_req_addr    (cfg_req_addr),
    .cfg_req_wdata   (cfg_req_wdata),
    .cfg_done        (cfg_done),
    .cfg_rdata       (cfg_rdata),
    .cfg_error       (cfg_error),
    .tick_divider    (tick_divider),
    .sched_cfg_valid (sched_cfg_valid),
    .sched_cfg_write (sched_cfg_write),
    .sched_cfg_kind  (sched_cfg_kind),
    .sched_cfg_cell  (sched_cfg_cell),
    .sched_cfg_slice (sched_cfg_slice),
    .sched_cfg_wdata (sched_cfg_wdata),
    .sched_cfg_rdata (sched_cfg_rdata),
    .tbl_cfg_valid   (tbl_cfg_valid),
    .tbl_cfg_op      (tbl_cfg_op),
    .tbl_cfg_bearer  (tbl_cfg_bearer),
    .tbl_cfg_wdata   (tbl_cfg_wdata),
    .tbl_cfg_done    (tbl_cfg_done),
    .tbl_cfg_rdata   (tbl_cfg_rdata),
    .map_valid       (map_valid),
    .map_bearer      (map_bearer),
    .map_enable      (map_enable),
    .map_cell        (map_cell),
    .map_slice       (map_slice)
  );

  time_base u_time_base (
    .clk          (clk_core),
    .reset        (reset_core),
    .tick_divider (tick_divider),
    .now          (now)
  );

  // ---------------------------------------------------------------------------
  // Scheduler
  // ---------------------------------------------------------------------------

  logic                    stage0_valid;
  logic                    stage0_drop;
  bearer_t                 stage0_bearer;
  cell_t                   stage0_cell;
  slice_t                  stage0_slice;
  entry_t                  stage0_entry;
  logic [TIMER_BITS-1:0]   stage0_timer;
  logic [BEARERS-1:0]      bearer_nonempty;

  logic                    notify_valid;
  bearer_t                 notify_bearer;
  logic                    notify_enable;
  cell_t                   notify_cell;
  slice_t                  notify_slice;

  logic                    verdict_valid;
  bearer_t                 verdict_bearer;
  logic                    verdict_empty;
  logic                    charge_valid;
  bearer_t                 charge_bearer;
  cell_t                   charge_cell;
  slice_t                  charge_slice;
  logic [LENGTH_BITS-1:0]  charge_length;
  logic                    charge_turn_end;
  logic [2:0]              charge_owed;

  logic                    drop_req_valid;
  bearer_t                 drop_req_bearer;
  entry_t                  drop_req_entry;
  logic [TIMER_BITS-1:0]   drop_req_timer;
  logic                    drop_req_ready;

  logic                    pick_hold;
  logic                    sweep_pick_hold;
  logic                    table_pick_hold;
  logic                    store_pick_hold;
  logic                    rlc_room;

  // Each source is a register, so the scheduler still sees a registered hold
  assign pick_hold = sweep_pick_hold || table_pick_hold || store_pick_hold;

  scheduler #(
    .SLICES_PER_CELL (SLICES_PER_CELL)
  ) u_scheduler (
    .clk             (clk_core),
    .reset           (reset_core),
    .init_done       (init_done),
    .mac_grant_valid (mac_grant_valid),
    .mac_grant_cell  (mac_grant_cell),
    .mac_grant_bytes (mac_grant_bytes),
    .notify_valid    (notify_valid),
    .notify_bearer   (notify_bearer),
    .notify_enable   (notify_enable),
    .notify_cell     (notify_cell),
    .notify_slice    (notify_slice),
    .verdict_valid   (verdict_valid),
    .verdict_bearer  (verdict_bearer),
    .verdict_empty   (verdict_empty),
    .charge_valid    (charge_valid),
    .charge_bearer   (charge_bearer),
    .charge_cell     (charge_cell),
    .charge_slice    (charge_slice),
    .charge_length   (charge_length),
    .charge_turn_end (charge_turn_end),
    .charge_owed     (charge_owed),
    .drop_req_valid  (drop_req_valid),
    .drop_req_bearer (drop_req_bearer),
    .drop_req_entry  (drop_req_entry),
    .drop_req_timer  (drop_req_timer),
    .drop_req_ready  (drop_req_ready),
    .pick_hold       (pick_hold),
    .rlc_room        (rlc_room),
    .map_valid       (map_valid),
    .map_bearer      (map_bearer),
    .map_enable      (map_enable),
    .map_cell        (map_cell),
    .map_slice       (map_slice),
    .sched_cfg_valid (sched_cfg_valid),
    .sched_cfg_write (sched_cfg_write),
    .sched_cfg_kind  (sched_cfg_kind),
    .sched_cfg_cell  (sched_cfg_cell),
    .sched_cfg_slice (sched_cfg_slice),
    .sched_cfg_wdata (sched_cfg_wdata),
    .sched_cfg_rdata (sched_cfg_rdata),
    .stage0_valid    (stage0_valid),
    .stage0_drop     (stage0_drop),
    .stage0_bearer   (stage0_bearer),
    .stage0_cell     (stage0_cell),
    .stage0_slice    (stage0_slice),
    .stage0_entry    (stage0_entry),
    .stage0_timer    (stage0_timer),
    .bearer_nonempty (bearer_nonempty)
  );

  // ---------------------------------------------------------------------------
  // Bearer tables
  // ---------------------------------------------------------------------------

  entry_t                  deq_table_head;
  logic [COUNT_BITS-1:0]   deq_table_dequeue_count;
  logic [COUNT_BITS-1:0]   deq_table_enqueue_count;
  logic [QUANTUM_BITS-1:0] deq_table_quantum;
  logic [DEFICIT_BITS-1:0] deq_table_deficit;
  logic                    deq_table_write_valid;
  bearer_t                 deq_table_write_bearer;
  entry_t                  deq_table_write_head;
  logic [COUNT_BITS-1:0]   deq_table_write_count;
  logic                    deq_table_write_deficit_valid;
  logic [DEFICIT_BITS-1:0] deq_table_write_deficit;

  logic                    enq_table_read_valid;
  bearer_t                 enq_table_read_bearer;
  entry_t                  enq_table_tail;
  logic [COUNT_BITS-1:0]   enq_table_count;
  logic                    enq_table_enable;
  cell_t                   enq_table_cell;
  slice_t                  enq_table_slice;
  logic                    enq_table_write_valid;
  bearer_t                 enq_table_write_bearer;
  entry_t                  enq_table_write_tail;
  logic [COUNT_BITS-1:0]   enq_table_write_count;
  logic                    enq_hold;

  logic                    sweep_lookup_valid;
  bearer_t                 sweep_lookup_bearer;
  logic                    sweep_lookup_ready;
  entry_t                  sweep_lookup_head;
  logic [TIMER_BITS-1:0]   sweep_lookup_timer;

  bearer_tables u_tables (
    .clk                           (clk_core),
    .reset                         (reset_core),
    .test_mode                     (test_mode),
    .init_done                     (init_done),
    .stage0_valid                  (stage0_valid),
    .stage0_bearer                 (stage0_bearer),
    .deq_table_head                (deq_table_head),
    .deq_table_dequeue_count       (deq_table_dequeue_count),
    .deq_table_enqueue_count       (deq_table_enqueue_count),
    .deq_table_quantum             (deq_table_quantum),
    .deq_table_deficit             (deq_table_deficit),
    .deq_table_write_valid         (deq_table_write_valid),
    .deq_table_write_bearer        (deq_table_write_bearer),
    .deq_table_write_head          (deq_table_write_head),
    .deq_table_write_count         (deq_table_write_count),
    .deq_table_write_deficit_valid (deq_table_write_deficit_valid),
    .deq_table_write_deficit       (deq_table_write_deficit),
    .enq_table_read_valid          (enq_table_read_valid),
    .enq_table_read_bearer         (enq_table_read_bearer),
    .enq_table_tail                (enq_table_tail),
    .enq_table_count               (enq_table_count),
    .enq_table_enable              (enq_table_enable),
    .enq_table_cell                (enq_table_cell),
    .enq_table_slice               (enq_table_slice),
    .enq_table_write_valid         (enq_table_write_valid),
    .enq_table_write_bearer        (enq_table_write_bearer),
    .enq_table_write_tail          (enq_table_write_tail),
    .enq_table_write_count         (enq_table_write_count),
    .enq_hold                      (enq_hold),
    .sweep_lookup_valid            (sweep_lookup_valid),
    .sweep_lookup_bearer           (sweep_lookup_bearer),
    .sweep_lookup_ready            (sweep_lookup_ready),
    .sweep_lookup_head             (sweep_lookup_head),
    .sweep_lookup_timer            (sweep_lookup_timer),
    .tbl_cfg_valid                 (tbl_cfg_valid),
    .tbl_cfg_op                    (tbl_cfg_op),
    .tbl_cfg_bearer                (tbl_cfg_bearer),
    .tbl_cfg_wdata                 (tbl_cfg_wdata),
    .tbl_cfg_done                  (tbl_cfg_done),
    .tbl_cfg_rdata                 (tbl_cfg_rdata),
    .table_pick_hold               (table_pick_hold)
  );

  // ---------------------------------------------------------------------------
  // Enqueue
  // ---------------------------------------------------------------------------

  logic                    alloc_valid;
  entry_t                  alloc_entry;
  logic                    alloc_take;
  logic                    post_ready;
  logic                    post_valid;
  entry_t                  post_entry;
  logic [WORD_BITS-1:0]    post_word;

  enqueue u_enqueue (
    .clk                    (clk_core),
    .reset                  (reset_core),
    .init_done              (init_done),
    .enq_hold               (enq_hold),
    .pdcp_valid             (pdcp_valid),
    .pdcp_ready             (pdcp_ready),
    .pdcp_handle            (pdcp_handle),
    .pdcp_length            (pdcp_length),
    .pdcp_bearer            (pdcp_bearer),
    .enq_table_read_valid   (enq_table_read_valid),
    .enq_table_read_bearer  (enq_table_read_bearer),
    .enq_table_tail         (enq_table_tail),
    .enq_table_count        (enq_table_count),
    .enq_table_enable       (enq_table_enable),
    .enq_table_cell         (enq_table_cell),
    .enq_table_slice        (enq_table_slice),
    .enq_table_write_valid  (enq_table_write_valid),
    .enq_table_write_bearer (enq_table_write_bearer),
    .enq_table_write_tail   (enq_table_write_tail),
    .enq_table_write_count  (enq_table_write_count),
    .alloc_valid            (alloc_valid),
    .alloc_entry            (alloc_entry),
    .alloc_take             (alloc_take),
    .post_ready             (post_ready),
    .post_valid             (post_valid),
    .post_entry             (post_entry),
    .post_word              (post_word),
    .now                    (now),
    .notify_valid           (notify_valid),
    .notify_bearer          (notify_bearer),
    .notify_enable          (notify_enable),
    .notify_cell            (notify_cell),
    .notify_slice           (notify_slice)
  );

  // ---------------------------------------------------------------------------
  // Dequeue and output ports
  // ---------------------------------------------------------------------------

  logic                    deq_read_valid;
  entry_t                  deq_read_entry;
  logic [WORD_BITS-1:0]    deq_read_word;
  logic                    release_valid;
  entry_t                  release_entry;
  logic                    drop_done_valid;
  bearer_t                 drop_done_bearer;
  logic                    discard_room;

  dequeue u_dequeue (
    .clk                           (clk_core),
    .reset                         (reset_core),
    .stage0_valid                  (stage0_valid),
    .stage0_drop                   (stage0_drop),
    .stage0_bearer                 (stage0_bearer),
    .stage0_cell                   (stage0_cell),
    .stage0_slice                  (stage0_slice),
    .stage0_entry                  (stage0_entry),
    .stage0_timer                  (stage0_timer),
    .deq_table_head                (deq_table_head),
    .deq_table_dequeue_count       (deq_table_dequeue_count),
    .deq_table_enqueue_count       (deq_table_enqueue_count),
    .deq_table_quantum             (deq_table_quantum),
    .deq_table_deficit             (deq_table_deficit),
    .deq_table_write_valid         (deq_table_write_valid),
    .deq_table_write_bearer        (deq_table_write_bearer),
    .deq_table_write_head          (deq_table_write_head),
    .deq_table_write_count         (deq_table_write_count),
    .deq_table_write_deficit_valid (deq_table_write_deficit_valid),
    .deq_table_write_deficit       (deq_table_write_deficit),
    .notify_valid                  (notify_valid),
    .notify_bearer                 (notify_bearer),
    .deq_read_valid                (deq_read_valid),
    .deq_read_entry                (deq_read_entry),
    .deq_read_word                 (deq_read_word),
    .release_valid                 (release_valid),
    .release_entry                 (release_entry),
    .verdict_valid                 (verdict_valid),
    .verdict_bearer                (verdict_bearer),
    .verdict_empty                 (verdict_empty),
    .charge_valid                  (charge_valid),
    .charge_bearer                 (charge_bearer),
    .charge_cell                   (charge_cell),
    .charge_slice                  (charge_slice),
    .charge_length                 (charge_length),
    .charge_turn_end               (charge_turn_end),
    .charge_owed                   (charge_owed),
    .rlc_room                      (rlc_room),
    .now                           (now),
    .drop_done_valid               (drop_done_valid),
    .drop_done_bearer              (drop_done_bearer),
    .discard_room                  (discard_room),
    .rlc_valid                     (rlc_valid),
    .rlc_ready                     (rlc_ready),
    .rlc_handle                    (rlc_handle),
    .rlc_length                    (rlc_length),
    .rlc_bearer                    (rlc_bearer),
    .rlc_cell                      (rlc_cell),
    .discard_valid                 (discard_valid),
    .discard_ready                 (discard_ready),
    .discard_handle                (discard_handle),
    .discard_bearer                (discard_bearer)
  );

  // ---------------------------------------------------------------------------
  // Descriptor store
  // ---------------------------------------------------------------------------

  logic                    sweep_read_valid;
  entry_t                  sweep_read_entry;
  logic                    sweep_read_grant;
  logic [STAMP_BITS-1:0]   sweep_read_arrival;

  desc_store u_store (
    .clk                (clk_core),
    .reset              (reset_core),
    .test_mode          (test_mode),
    .deq_read_valid     (deq_read_valid),
    .deq_read_entry     (deq_read_entry),
    .deq_read_word      (deq_read_word),
    .sweep_read_valid   (sweep_read_valid),
    .sweep_read_entry   (sweep_read_entry),
    .sweep_read_grant   (sweep_read_grant),
    .sweep_read_arrival (sweep_read_arrival),
    .post_valid         (post_valid),
    .post_entry         (post_entry),
    .post_word          (post_word),
    .post_ready         (post_ready),
    .alloc_valid        (alloc_valid),
    .alloc_entry        (alloc_entry),
    .alloc_take         (alloc_take),
    .release_valid      (release_valid),
    .release_entry      (release_entry),
    .store_pick_hold    (store_pick_hold)
  );

  // ---------------------------------------------------------------------------
  // Discard sweep
  // ---------------------------------------------------------------------------

  discard_sweep u_sweep (
    .clk                 (clk_core),
    .reset               (reset_core),
    .init_done           (init_done),
    .now                 (now),
    .stage0_valid        (stage0_valid),
    .stage0_bearer       (stage0_bearer),
    .bearer_nonempty     (bearer_nonempty),
    .sweep_lookup_valid  (sweep_lookup_valid),
    .sweep_lookup_bearer (sweep_lookup_bearer),
    .sweep_lookup_ready  (sweep_lookup_ready),
    .sweep_lookup_head   (sweep_lookup_head),
    .sweep_lookup_timer  (sweep_lookup_timer),
    .sweep_read_valid    (sweep_read_valid),
    .sweep_read_entry    (sweep_read_entry),
    .sweep_read_grant    (sweep_read_grant),
    .sweep_read_arrival  (sweep_read_arrival),
    .drop_req_valid      (drop_req_valid),
    .drop_req_bearer     (drop_req_bearer),
    .drop_req_entry      (drop_req_entry),
    .drop_req_timer      (drop_req_timer),
    .drop_req_ready      (drop_req_ready),
    .discard_room        (discard_room),
    .drop_done_valid     (drop_done_valid),
    .drop_done_bearer    (drop_done_bearer),
    .sweep_pick_hold     (sweep_pick_hold)
  );

endmodule
