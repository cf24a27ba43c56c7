diff -ru a/rtl/scc.sv b/rtl/scc.sv
--- a/rtl/scc.sv	2026-12-22 06:28:27.331773215 +0000
+++ b/rtl/scc.sv	2026-12-22 06:28:36.057276524 +0000
@@ -87,6 +87,7 @@
 
   logic        ctrl_parity_en;
   logic        ctrl_ecc_en;
+  logic [5:0]  ctrl_wb_limit;
 
   logic        match_valid;
   logic [7:0]  match_set;
@@ -311,6 +312,7 @@
     .core_rst(core_rst),
     .core_drain(core_drain),
     .scan_en(scan_en),
+    .wb_limit(ctrl_wb_limit),
     .match_valid(match_valid),
     .match_set(match_set),
     .match_tag(match_tag),
@@ -440,6 +442,7 @@
     .scan_en(scan_en),
     .ctrl_parity_en(ctrl_parity_en),
     .ctrl_ecc_en(ctrl_ecc_en),
+    .ctrl_wb_limit(ctrl_wb_limit),
     .fence_busy(fence_busy),
     .fence_release(fence_done_release),
     .fence_scope(fence_done_scope),
diff -ru a/rtl/scc_lookup.sv b/rtl/scc_lookup.sv
--- a/rtl/scc_lookup.sv	2026-12-22 06:28:27.331980413 +0000
+++ b/rtl/scc_lookup.sv	2026-12-22 06:29:12.080764391 +0000
@@ -654,8 +654,10 @@
   // entry reservation
   logic crossbar_refused;
   logic crossbar_served;
+  logic crossbar_completed;
   logic walker_refused;
   logic walker_finished;
+  logic [16:0] refused_line;
 
   assign crossbar_refused = live & ((write_writeback & ~write_blocked) | evict_wanted) & ~crossbar_entry;
   assign crossbar_served = alloc_now & crossbar;
@@ -664,13 +666,23 @@
   // a walker op with nothing left to write back gives up the walker's claim as if served
   assign walker_finished = live & u_walker & (walk_allocate | (walk_dirty_ways == 8'd0));
 
+  // The crossbar's claim also ends when a FILL or WRITE of the refused line completes
+  // without an entry, for a refused op may need none on its replay. Only the set and the
+  // low nine tag bits are kept, so another line can end the claim early.
+  always_ff @(posedge clk) begin
+    if (crossbar_refused)
+      refused_line <= {u_tag[8:0], u_set};
+  end
+
+  assign crossbar_completed = live & (is_write | is_fill) & ({u_tag[8:0], u_set} == refused_line) & ~result_retry;
+
   always_ff @(posedge clk) begin
     if (core_rst) begin
       reserved_crossbar <= 1'b0;
       reserved_walker <= 1'b0;
       reserve_waiting <= 1'b0;
     end else if (reserved_crossbar) begin
-      if (crossbar_served) begin
+      if (crossbar_served | crossbar_completed) begin
         reserved_crossbar <= 1'b0;
         reserved_walker <= reserve_waiting;
         reserve_waiting <= 1'b0;
@@ -686,7 +698,7 @@
         reserve_waiting <= 1'b0;
       end else if (crossbar_refused) begin
         reserve_waiting <= 1'b1;
-      end else if (crossbar_served) begin
+      end else if (crossbar_served | crossbar_completed) begin
         reserve_waiting <= 1'b0;
       end
     end else begin
@@ -737,5 +749,9 @@
     !(live && install) || ((victim != 8'd0) && ((victim & (victim - 8'd1)) == 8'd0)));
   victim_clean: assert property (@(posedge clk) disable iff (core_rst || scc.power_on_reset)
     !(live && install) || ((victim & ((way_valid & way_dirty_any) | busy)) == 8'd0));
+  one_holder: assert property (@(posedge clk) disable iff (core_rst || scc.power_on_reset)
+    !(reserved_crossbar && reserved_walker));
+  completed_not_refused: assert property (@(posedge clk) disable iff (core_rst || scc.power_on_reset)
+    !(crossbar_completed && crossbar_refused));
 
 endmodule
diff -ru a/rtl/scc_regs.sv b/rtl/scc_regs.sv
--- a/rtl/scc_regs.sv	2026-12-22 06:28:27.332041698 +0000
+++ b/rtl/scc_regs.sv	2026-12-22 06:28:32.931700642 +0000
@@ -18,6 +18,7 @@
   input  logic        scan_en,
   output logic        ctrl_parity_en,
   output logic        ctrl_ecc_en,
+  output logic [5:0]  ctrl_wb_limit,
 
   input  logic        fence_busy,
   input  logic        fence_release,
@@ -62,6 +63,7 @@
   logic        write_q;
   logic [11:0] address_q;
   logic [4:0]  wdata_q;
+  logic [5:0]  limit_wdata_q;
   logic        setup;
   logic        mapped;
   logic        pending;
@@ -71,6 +73,7 @@
   logic [4:0]  hold_index;
   logic        hold_write;
   logic [4:0]  hold_wdata;
+  logic [5:0]  hold_limit;
   logic        prdata_clk;
   logic        acknowledge_sync;
 
@@ -102,6 +105,7 @@
     write_q <= apb_pwrite;
     address_q <= apb_paddr;
     wdata_q <= apb_pwdata[4:0];
+    limit_wdata_q <= apb_pwdata[13:8];
   end
 
   assign setup = select_q && !enable_q;
@@ -111,11 +115,14 @@
   // apb side of the handshake
   // a new request waits until the clk side has dropped the acknowledge of the last one,
   // which can still be up after an APB reset
+  // The hold registers have no reset. After an APB reset the clk side may still carry
+  // out the write from them, so they must keep it whole until the request has dropped.
   always_ff @(posedge pclk) begin
     if (setup && !pending) begin
       hold_index <= address_q[6:2];
       hold_write <= write_q;
       hold_wdata <= wdata_q[4:0];
+      hold_limit <= limit_wdata_q;
       unmapped <= !mapped;
     end
   end
@@ -187,7 +194,7 @@
     read_value = 32'd0;
     case (hold_index)
       ID: read_value = ID_VALUE;
-      CTRL: read_value = {30'd0, ctrl_ecc_en, ctrl_parity_en};
+      CTRL: read_value = {18'd0, ctrl_wb_limit, 6'd0, ctrl_ecc_en, ctrl_parity_en};
       STATUS: read_value = {10'd0, 6'(TRACKER_ENTRIES), 2'd0, tracker_used, 2'd0, clearing, walk_active,
         fence_scope, fence_release, fence_busy};
       ERR_STATUS: read_value = {27'd0, err_status};
@@ -218,10 +225,12 @@
     if (core_rst) begin
       ctrl_parity_en <= 1'b1;
       ctrl_ecc_en <= 1'b1;
+      ctrl_wb_limit <= 6'd0;
     end
     else if (write && hold_index == CTRL) begin
       ctrl_parity_en <= hold_wdata[0];
       ctrl_ecc_en <= hold_wdata[1];
+      ctrl_wb_limit <= hold_limit;
     end
   end
 
diff -ru a/rtl/scc_tracker.sv b/rtl/scc_tracker.sv
--- a/rtl/scc_tracker.sv	2026-12-22 06:28:27.332287780 +0000
+++ b/rtl/scc_tracker.sv	2026-12-22 06:28:52.187738447 +0000
@@ -5,6 +5,7 @@
   input  logic        core_rst,
   input  logic        core_drain,
   input  logic        scan_en,
+  input  logic [5:0]  wb_limit,
 
   input  logic        match_valid,
   input  logic [7:0]  match_set,
@@ -60,6 +61,7 @@
   localparam int INDEX_WIDTH = $clog2(TRACKER_ENTRIES);
   localparam int COUNT_WIDTH = $clog2(TRACKER_ENTRIES + 1);
   localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(TRACKER_ENTRIES - 1);
+  localparam logic [5:0] LIMIT_NONE = 6'd48;
 
   function automatic logic [1:0] first_sector(input logic [2:0] mask);
     if (mask[0])
@@ -107,6 +109,8 @@
   logic [INDEX_WIDTH-1:0]     offer_index;
   logic                       candidate_valid;
   logic                       candidate_many;
+  logic                       spare_valid;
+  logic                       spare_many;
   logic [INDEX_WIDTH-1:0]     candidate_index;
   logic                       take_candidate;
   logic [INDEX_WIDTH-1:0]     free_slot;
@@ -150,6 +154,13 @@
   logic                       b_clk;
 
   logic [COUNT_WIDTH-1:0]     used_count;
+  logic [COUNT_WIDTH-1:0]     used_next;
+  logic [5:0]                 limit;
+  logic                       limit_room_one;
+  logic                       limit_room_two;
+  logic                       limit_room_three;
+  logic                       limit_one;
+  logic                       limit_two;
   logic [COUNT_WIDTH-1:0]     outstanding_count;
   logic [COUNT_WIDTH-1:0]     outstanding_kept;
 
@@ -220,7 +231,7 @@
   always_comb begin
     logic below;
     offered = '0;
-    if (free_valid)
+    if (spare_valid)
       offered[free_slot] = 1'b1;
     available = ~entry_valid_next & ~offered;
     below = 1'b0;
@@ -240,7 +251,7 @@
       candidate_valid <= 1'b0;
     end
     else begin
-      offer_valid <= free_valid;
+      offer_valid <= spare_valid;
       candidate_valid <= |available;
     end
     offer_index <= free_slot;
@@ -252,8 +263,10 @@
   assign take_candidate = alloc_valid || !offer_valid;
   assign free_slot = take_candidate ? candidate_index : offer_index;
   assign free_index = 6'(free_slot);
-  assign free_valid = take_candidate ? candidate_valid : 1'b1;
-  assign free_many = take_candidate ? candidate_many : candidate_valid;
+  assign spare_valid = take_candidate ? candidate_valid : 1'b1;
+  assign spare_many = take_candidate ? candidate_many : candidate_valid;
+  assign free_valid = spare_valid & limit_one;
+  assign free_many = spare_many & limit_two;
 
   // allocation order
   always_ff @(posedge clk) begin
@@ -420,6 +433,7 @@
 
   // occupancy
   assign outstanding_kept = outstanding_count - COUNT_WIDTH'(b_known);
+  assign used_next = used_count + COUNT_WIDTH'(alloc_valid) - COUNT_WIDTH'(b_known);
 
   always_ff @(posedge clk) begin
     if (core_rst) begin
@@ -427,11 +441,34 @@
       outstanding_count <= '0;
     end
     else begin
-      used_count <= used_count + COUNT_WIDTH'(alloc_valid) - COUNT_WIDTH'(b_known);
+      used_count <= used_next;
       outstanding_count <= aw_handshake ? outstanding_kept + 1'b1 : outstanding_kept;
     end
   end
 
+  // writeback limit
+  // 1 acts as 2, because the reservation needs two entries to serve both sides
+  always_comb begin
+    if (wb_limit == 6'd0 || wb_limit > LIMIT_NONE)
+      limit = LIMIT_NONE;
+    else if (wb_limit == 6'd1)
+      limit = 6'd2;
+    else
+      limit = wb_limit;
+  end
+
+  // The terms are registered for both outcomes of the op now in U, and its allocation
+  // flop selects between them in the next cycle, so that U adds nothing after its own
+  // allocation decision.
+  always_ff @(posedge clk) begin
+    limit_room_one <= 6'(used_next) < limit;
+    limit_room_two <= 6'(used_next) < limit - 6'd1;
+    limit_room_three <= 6'(used_next) < limit - 6'd2;
+  end
+
+  assign limit_one = alloc_valid ? limit_room_two : limit_room_one;
+  assign limit_two = alloc_valid ? limit_room_three : limit_room_two;
+
   assign tracker_used = 6'(used_count);
   assign tracker_idle = !axi_awvalid && outstanding_count == '0;
 
@@ -450,4 +487,13 @@
     end
   end
 
+  // the limit holds for every allocation unless it was lowered in the last two cycles
+  limit_kept: assert property (@(posedge clk) disable iff (core_rst || scc.power_on_reset)
+    (alloc_valid && limit >= $past(limit) && $past(limit) >= $past(limit, 2))
+      |-> 7'(used_count) + 7'd1 <= 7'(limit));
+  limit_free: assert property (@(posedge clk) disable iff (core_rst || scc.power_on_reset)
+    (free_valid && limit >= $past(limit)) |-> 7'(used_count) + 7'(alloc_valid) < 7'(limit));
+  limit_free_two: assert property (@(posedge clk) disable iff (core_rst || scc.power_on_reset)
+    (free_many && limit >= $past(limit)) |-> 7'(used_count) + 7'(alloc_valid) + 7'd1 < 7'(limit));
+
 endmodule
