--- a/rtl/scheduler.sv
+++ b/rtl/scheduler.sv
@@ -690,15 +690,52 @@
   logic             charge_notified;
   logic             charge_cleared;
 
+  logic [LISTS-1:0] list_request;
+  logic [LISTS-1:0] rotate_request;
+  logic [LISTS-1:0] pop_choice;
+  logic             candidate_rotate;
+  logic             candidate_marked;
+  logic             any_stale_q;
+
+  // The pop path reads the stale flags a cycle late, to keep the 512-input
+  // reduction off the arbiter's inputs. The flagged lists are the same
+  // registers that time the offer of a refilled second.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      any_stale_q <= 1'b0;
+    end else begin
+      any_stale_q <= any_stale;
+    end
+  end
+
   // Pops are chosen a cycle before they are planned. A head that owes a
-  // turn is rotated by a pop, which takes no pick.
+  // turn is rotated by a pop, which takes no pick. While a bearer is stale,
+  // a flagged list of two or more bearers asks for a pop whatever its head,
+  // and the pop rotates a head that is not stale to the tail, so that stale
+  // bearers reach the front in every cell. A stale head leaves as before. A
+  // candidate that loses its slot to a mapping write or a rotation is held
+  // for the next slot (pop_held below), so that no list waits for more than
+  // one round of the others. While a bearer is stale, a mapping plan does
+  // not keep its list out of the choice, so that writes cannot keep a list
+  // from its turn.
   always_comb begin
     for (int list = 0; list < LISTS; list++) begin
-      skip_request[list] = skip_list[list] & list_multi[list] & ~head_stale[list];
-      pop_request[list]  = list_active[list] & (~head_ready[list] | skip_request[list])
-                         & ~(plan_valid & plan_select[list])
-                         & ~(candidate_valid & candidate_select[list]);
+      skip_request[list]   = skip_list[list] & list_multi[list] & ~head_stale[list];
+      rotate_request[list] = stale_list[list] & list_multi[list];
+      list_request[list]   = list_active[list]
+                           & (~head_ready[list] | skip_request[list] | rotate_request[list]);
+      pop_choice[list]     = list_request[list]
+                           & ~(plan_valid & plan_select[list] & ~(any_stale_q & plan_map))
+                           & ~(candidate_valid & candidate_select[list]);
     end
+    pop_request = pop_choice;
+  end
+
+  // A rotation chosen before its head was marked stale would carry the stale
+  // head to the tail of its new list. Such a candidate is planned as a plain
+  // pop, which lets a stale head leave and leaves any other head in place.
+  always_comb begin
+    candidate_marked = |(candidate_select & head_stale) | (mark & |(plan_select & candidate_select));
   end
 
   sched_rr_arbiter #(.WIDTH(LISTS)) u_pop_arbiter (
@@ -711,6 +748,7 @@
     if (reset) begin
       candidate_valid  <= 1'b0;
       candidate_skip   <= 1'b0;
+      candidate_rotate <= 1'b0;
       candidate_select <= '0;
       candidate_list   <= '0;
       candidate_bearer <= '0;
@@ -726,15 +764,18 @@
       end
       candidate_valid  <= |pop_request;
       candidate_skip   <= |(pop_grant & skip_request);
+      candidate_rotate <= |(pop_grant & rotate_request & ~head_stale);
       candidate_select <= pop_grant;
       candidate_list   <= list_number;
       candidate_bearer <= head;
       if (|pop_request) pop_pointer <= pop_grant;
 
-      // A candidate that loses its slot keeps it, and goes first next cycle
+      // A candidate that loses its slot keeps it, and goes first next cycle.
+      // Its rotation is kept while its list is flagged.
       if (pop_held) begin
         candidate_valid  <= 1'b1;
         candidate_skip   <= candidate_skip;
+        candidate_rotate <= candidate_rotate & |(candidate_select & stale_list);
         candidate_select <= candidate_select;
         candidate_list   <= candidate_list;
         candidate_bearer <= candidate_bearer;
@@ -910,9 +951,9 @@
         plan_cleared  <= charge_cleared;
       end else if (candidate_valid) begin
         plan_valid    <= 1'b1;
-        plan_rotate   <= candidate_skip;
+        plan_rotate   <= (candidate_rotate | candidate_skip) & ~candidate_marked;
         plan_turn     <= 1'b0;
-        plan_skip     <= candidate_skip;
+        plan_skip     <= candidate_skip & ~candidate_marked;
         plan_map      <= 1'b0;
         plan_target   <= read_enable;
         plan_list     <= candidate_list;
