// ----------------------------------------------------------------------------
// remap_regrant_tb.sv : starve case with writes at the watched list's pops
// ----------------------------------------------------------------------------

module remap_regrant_tb;
  import corridor_tm_pkg::*;

  localparam int LISTS   = CELLS * 4;
  localparam int WATCHED = 21;
  localparam int MOVED   = 65;
  localparam int WRITTEN = 63;
  localparam int SPACING = 4;
  localparam int LIMIT   = 300;

  // The unit bench runs its starve case with its own writes turned off
  // (+writes=0) and checks the move bound of bearer 65.
  remap_sched_tb u_unit ();

  int writes = 0;
  int last_write = -1000;

  // Unchanged writes to a bearer of list 21, each in the cycle after that
  // list's pop is chosen, so that the candidate loses its planning slot
  initial begin
    wait (u_unit.u_scheduler.stale[MOVED]);
    repeat (4) @(negedge u_unit.clk);

    while (u_unit.u_scheduler.stale[MOVED] && writes < LIMIT) begin
      if (u_unit.u_scheduler.pop_grant == (LISTS'(1) << WATCHED) && u_unit.cycle - last_write >= SPACING) begin
        last_write        = u_unit.cycle;
        writes++;
        u_unit.map_valid  = 1'b1;
        u_unit.map_bearer = BEARER_BITS'(WRITTEN);
        u_unit.map_enable = 1'b1;
        u_unit.map_cell   = CELL_BITS'(u_unit.mapped_cell[WRITTEN]);
        u_unit.map_slice  = SLICE_BITS'(u_unit.mapped_slice[WRITTEN]);
        @(negedge u_unit.clk);
        u_unit.map_valid  = 1'b0;
      end else begin
        @(negedge u_unit.clk);
      end
    end
    $display("DENY %0d writes at pops of list %0d, bearer %0d stale %0b", writes, WATCHED, MOVED,
             u_unit.u_scheduler.stale[MOVED]);
  end

endmodule
