diff -ruN a/rtl/dalkeith_ibuf.sv b/rtl/dalkeith_ibuf.sv
--- a/rtl/dalkeith_ibuf.sv
+++ b/rtl/dalkeith_ibuf.sv
@@ -171,6 +171,8 @@
   logic [NUM_PORTS*3-1:0] cell_class;
   logic [NUM_PORTS-1:0] cell_gnt;
   logic [NUM_PORTS-1:0] frame_refused;
+  logic [NUM_PORTS-1:0] cell_cut;
+  logic [NUM_PORTS-1:0] frame_lost;
 
   for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
     ibuf_port #(
@@ -198,8 +200,10 @@
       .cell_last       (cell_last[p]),
       .cell_error      (cell_error[p]),
       .cell_class      (cell_class[3*p +: 3]),
+      .cell_cut        (cell_cut[p]),
       .cell_gnt        (cell_gnt[p]),
-      .frame_refused   (frame_refused[p])
+      .frame_refused   (frame_refused[p]),
+      .frame_lost      (frame_lost[p])
     );
   end
 
@@ -217,8 +221,10 @@
     .cell_last           (cell_last),
     .cell_error          (cell_error),
     .cell_class          (cell_class),
+    .cell_cut            (cell_cut),
     .cell_gnt            (cell_gnt),
     .frame_refused       (frame_refused),
+    .frame_lost          (frame_lost),
     .pool_limit          (pool_limit),
     .port_quota          (port_quota),
     .lossless_mask       (lossless_mask),
diff -ruN a/rtl/ibuf_admit.sv b/rtl/ibuf_admit.sv
--- a/rtl/ibuf_admit.sv
+++ b/rtl/ibuf_admit.sv
@@ -13,6 +13,7 @@
   input  logic                    enqueue_first,
   input  logic                    enqueue_last,
   input  logic                    enqueue_error,
+  input  logic                    enqueue_cut,
   input  logic [9:0]              enqueue_cell,
   input  logic [6:0]              enqueue_bytes,
 
@@ -49,6 +50,7 @@
   output logic                    event_stale,
 
   output logic [NUM_PORTS-1:0]    frame_refused,
+  input  logic [NUM_PORTS-1:0]    frame_lost,
   output logic [31:0]             xoff_state,
 
   input  logic                    stat_read,
@@ -100,6 +102,7 @@
   logic        read_first;
   logic        read_last;
   logic        read_error;
+  logic        read_cut;
   logic        read_pooled;
   logic [9:0]  read_next;
   logic        read_end;
@@ -136,6 +139,7 @@
     read_first <= enqueue_first;
     read_last <= enqueue_last;
     read_error <= enqueue_error;
+    read_cut <= enqueue_cut;
     read_pooled <= dequeue_pooled;
     read_next <= dequeue_next;
     read_end <= dequeue_end;
@@ -261,6 +265,7 @@
   logic [10:0] event_xoff;
   logic [10:0] event_xon;
   logic        event_lossless;
+  logic        event_cut;
 
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
@@ -288,6 +293,7 @@
     event_first <= read_first;
     event_last <= read_last;
     event_error <= read_error;
+    event_cut <= read_cut;
     event_pooled <= pooled;
     event_next <= read_next;
     event_end <= read_end;
@@ -319,7 +325,7 @@
     end
   end
 
-  // drop counters: a clear and a count in one cycle leave 1
+  // drop counters: a clear and a count in one cycle leave the count
   logic [31:0]          clear_class;
   logic [NUM_PORTS-1:0] clear_port;
   logic [31:0]          class_drops [32];
@@ -363,20 +369,36 @@
     end
   end
 
+  // A frame that the packer cut reaches the pipeline as an admitted cell with its cut flag, and one that admission
+  // refuses is counted as a refusal instead, so each frame counts once. The cut is counted a cycle after the
+  // commit, because the event registers sit far from the counters, so it can meet a refusal of the next event and
+  // a whole frame lost in the packer in one cycle.
+  logic [NUM_PORTS-1:0] cut_port;
+
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      cut_port <= '0;
+    end else begin
+      for (int p = 0; p < NUM_PORTS; p++) begin
+        cut_port[p] <= event_valid & ~event_dequeue & event_admit & event_cut & (event_port == 2'(p));
+      end
+    end
+  end
+
   for (genvar p = 0; p < NUM_PORTS; p++) begin : g_frame_drops
     logic        clear_here;
-    logic        count_here;
-    logic [31:0] base;
+    logic [1:0]  step;
+    logic [32:0] sum;
 
     assign clear_here = clear_port[p];
-    assign count_here = drop_port[p];
-    assign base = (frame_drops[p] == 32'hFFFF_FFFF) ? frame_drops[p] : frame_drops[p] + 32'd1;
+    assign step = 2'(drop_port[p]) + 2'(cut_port[p]) + 2'(frame_lost[p]);
+    assign sum = {1'b0, frame_drops[p]} + {31'd0, step};
 
     always_ff @(posedge core_clk) begin
       if (!core_rst_n) begin
         frame_drops[p] <= '0;
-      end else if (count_here) begin
-        frame_drops[p] <= clear_here ? 32'd1 : base;
+      end else if (step != 2'd0) begin
+        frame_drops[p] <= clear_here ? 32'(step) : (sum[32] ? 32'hFFFF_FFFF : sum[31:0]);
       end else if (clear_here) begin
         frame_drops[p] <= '0;
       end
diff -ruN a/rtl/ibuf_buffer.sv b/rtl/ibuf_buffer.sv
--- a/rtl/ibuf_buffer.sv
+++ b/rtl/ibuf_buffer.sv
@@ -15,8 +15,10 @@
   input  logic [NUM_PORTS-1:0]       cell_last,
   input  logic [NUM_PORTS-1:0]       cell_error,
   input  logic [NUM_PORTS*3-1:0]     cell_class,
+  input  logic [NUM_PORTS-1:0]       cell_cut,
   output logic [NUM_PORTS-1:0]       cell_gnt,
   output logic [NUM_PORTS-1:0]       frame_refused,
+  input  logic [NUM_PORTS-1:0]       frame_lost,
 
   // configuration
   input  logic [10:0]                pool_limit,
@@ -65,6 +67,7 @@
   logic                     enqueue_first;
   logic                     enqueue_last;
   logic                     enqueue_error;
+  logic                     enqueue_cut;
   logic [9:0]               enqueue_cell;
   logic [6:0]               enqueue_bytes;
 
@@ -79,6 +82,7 @@
     .cell_last     (cell_last),
     .cell_error    (cell_error),
     .cell_class    (cell_class),
+    .cell_cut      (cell_cut),
     .cell_gnt      (cell_gnt),
     .stall         (stall),
     .read_valid    (read_valid),
@@ -94,6 +98,7 @@
     .enqueue_first (enqueue_first),
     .enqueue_last  (enqueue_last),
     .enqueue_error (enqueue_error),
+    .enqueue_cut   (enqueue_cut),
     .enqueue_cell  (enqueue_cell),
     .enqueue_bytes (enqueue_bytes)
   );
@@ -135,6 +140,7 @@
     .enqueue_first  (enqueue_first),
     .enqueue_last   (enqueue_last),
     .enqueue_error  (enqueue_error),
+    .enqueue_cut    (enqueue_cut),
     .enqueue_cell   (enqueue_cell),
     .enqueue_bytes  (enqueue_bytes),
     .dequeue_valid  (dequeue_valid),
@@ -167,6 +173,7 @@
     .event_end      (event_end),
     .event_stale    (event_stale),
     .frame_refused  (frame_refused),
+    .frame_lost     (frame_lost),
     .xoff_state     (xoff_state),
     .stat_read      (stat_read),
     .stat_clear     (stat_clear),
diff -ruN a/rtl/ibuf_cell_write.sv b/rtl/ibuf_cell_write.sv
--- a/rtl/ibuf_cell_write.sv
+++ b/rtl/ibuf_cell_write.sv
@@ -12,6 +12,7 @@
   input  logic [NUM_PORTS-1:0]     cell_last,
   input  logic [NUM_PORTS-1:0]     cell_error,
   input  logic [NUM_PORTS*3-1:0]   cell_class,
+  input  logic [NUM_PORTS-1:0]     cell_cut,
   output logic [NUM_PORTS-1:0]     cell_gnt,
 
   input  logic                     stall,
@@ -31,6 +32,7 @@
   output logic                     enqueue_first,
   output logic                     enqueue_last,
   output logic                     enqueue_error,
+  output logic                     enqueue_cut,
   output logic [9:0]               enqueue_cell,
   output logic [6:0]               enqueue_bytes
 );
@@ -43,6 +45,7 @@
   logic                 bus_first;
   logic                 bus_last;
   logic                 bus_error;
+  logic                 bus_cut;
   logic [6:0]           bus_bytes;
   logic [NUM_BANKS-1:0] bank_free;
   logic [NUM_BANKS-1:0] bank_pick;
@@ -133,6 +136,7 @@
       bus_first <= cell_first[port_choice];
       bus_last <= cell_last[port_choice];
       bus_error <= cell_error[port_choice];
+      bus_cut <= cell_cut[port_choice];
       bus_bytes <= cell_bytes[7*port_choice +: 7];
     end
   end
@@ -164,6 +168,7 @@
       enqueue_first <= bus_first;
       enqueue_last <= bus_last;
       enqueue_error <= bus_error;
+      enqueue_cut <= bus_cut;
       enqueue_bytes <= bus_bytes;
       enqueue_cell <= {bank_choice, cache_index[8*bank_choice +: 8]};
     end
diff -ruN a/rtl/ibuf_packer.sv b/rtl/ibuf_packer.sv
--- a/rtl/ibuf_packer.sv
+++ b/rtl/ibuf_packer.sv
@@ -20,8 +20,10 @@
   output logic         cell_last,
   output logic         cell_error,
   output logic [2:0]   cell_class,
+  output logic         cell_cut,
   input  logic         cell_gnt,
-  input  logic         frame_refused
+  input  logic         frame_refused,
+  output logic         frame_lost
 );
 
   // a requested cell can wait 16 words for its write, about 36 core cycles at line rate, before a word
@@ -71,6 +73,7 @@
   logic        entry_first [CELLS];
   logic        entry_last [CELLS];
   logic        entry_error [CELLS];
+  logic        entry_cut [CELLS];
   logic [2:0]  entry_class [CELLS];
   logic [1:0]  entry_frame [CELLS];
   logic [CELLS*512-1:0] stored;
@@ -153,6 +156,8 @@
   logic        release_held;
   logic        suppress;
   logic        giant_spill;
+  logic        cut_loss;
+  logic        whole_loss;
 
   assign new_frame = word_q & sof_q;
   assign word_frame = new_frame ? frame_id + 2'd1 : frame_id;
@@ -172,6 +177,11 @@
   assign cut_held = (take && !zero_bytes && need_entry && no_room && has_held && !new_frame) || giant_spill;
   assign release_held = write_word && need_entry && has_held && !new_frame;
 
+  // losses of the packer itself. a giant ends on its held cell by its length, not for want of room, and a frame
+  // with no bytes is dropped whole whatever the room
+  assign cut_loss = take && !zero_bytes && need_entry && no_room && has_held && !new_frame && !giant;
+  assign whole_loss = take && new_frame && (zero_bytes ? eof_q : no_room);
+
   // a word of a frame refused in this cycle is placed as usual and then undone, which keeps the refusal
   // out of the placement logic and its timing
   assign suppress = refuse_open && !new_frame;
@@ -291,6 +301,7 @@
         entry_first[c] <= 1'b0;
         entry_last[c] <= 1'b0;
         entry_error[c] <= 1'b0;
+        entry_cut[c] <= 1'b0;
         entry_class[c] <= 3'd0;
         entry_frame[c] <= 2'd0;
       end
@@ -314,6 +325,7 @@
               entry_state[c] <= READY;
               entry_last[c] <= 1'b1;
               entry_error[c] <= 1'b1;
+              entry_cut[c] <= cut_loss;
             end
             if (write_word && (target == 2'(c))) begin
               entry_class[c] <= frame_class;
@@ -323,6 +335,7 @@
                 entry_first[c] <= !frame_has_cell || new_frame;
                 entry_last[c] <= 1'b0;
                 entry_error[c] <= 1'b0;
+                entry_cut[c] <= 1'b0;
                 entry_frame[c] <= word_frame;
               end else begin
                 entry_bytes[c] <= entry_bytes[c] + {3'd0, nbytes_q};
@@ -347,6 +360,15 @@
     end
   end
 
+  // whole-frame loss, registered for the run to the drop counter
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      frame_lost <= 1'b0;
+    end else begin
+      frame_lost <= whole_loss;
+    end
+  end
+
   // ring and request pacing
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -416,6 +438,7 @@
     cell_last = 1'b0;
     cell_error = 1'b0;
     cell_class = '0;
+    cell_cut = 1'b0;
     for (int c = 0; c < CELLS; c++) begin
       cell_data = cell_data | (stored[512*c +: 512] & {512{head_select[c]}});
       cell_bytes = cell_bytes | (entry_bytes[c] & {7{head_select[c]}});
@@ -423,6 +446,7 @@
       cell_last = cell_last | (entry_last[c] & head_select[c]);
       cell_error = cell_error | (entry_error[c] & head_select[c]);
       cell_class = cell_class | (entry_class[c] & {3{head_select[c]}});
+      cell_cut = cell_cut | (entry_cut[c] & head_select[c]);
     end
   end
 
diff -ruN a/rtl/ibuf_port.sv b/rtl/ibuf_port.sv
--- a/rtl/ibuf_port.sv
+++ b/rtl/ibuf_port.sv
@@ -29,8 +29,10 @@
   output logic         cell_last,
   output logic         cell_error,
   output logic [2:0]   cell_class,
+  output logic         cell_cut,
   input  logic         cell_gnt,
-  input  logic         frame_refused
+  input  logic         frame_refused,
+  output logic         frame_lost
 );
 
   logic        deskew_valid;
@@ -151,8 +153,10 @@
     .cell_last     (cell_last),
     .cell_error    (cell_error),
     .cell_class    (cell_class),
+    .cell_cut      (cell_cut),
     .cell_gnt      (cell_gnt),
-    .frame_refused (frame_refused)
+    .frame_refused (frame_refused),
+    .frame_lost    (frame_lost)
   );
 
 endmodule
diff -ruN a/tb/dalkeith_ibuf_tb.sv b/tb/dalkeith_ibuf_tb.sv
--- a/tb/dalkeith_ibuf_tb.sv
+++ b/tb/dalkeith_ibuf_tb.sv
@@ -19,6 +19,15 @@
   localparam int MARKER_SPACING = 128;
   localparam real MARKER_PERIOD_NS = MARKER_SPACING * LANE_PERIOD_NS;
   localparam int AHB_TIMEOUT_CYCLES = 400;
+  // packer-loss sweeps of the admission run. they run a fixed number of attempts, the fewest in which every port
+  // met both coincidences, and +loss_attempts can only lower it
+  localparam int REFUSAL_ATTEMPTS = 7;
+  localparam int CLEAR_ATTEMPTS = 9;
+  // the clear sweep starts at a fixed simulation time, because the lane slips follow the bench's clocks from time 0
+  localparam real CLEAR_START_NS = 47882.5;
+  localparam real CLEAR_ATTEMPT_NS = 1000.0;
+  localparam real CLEAR_SLOT_NS = 150.0;
+  localparam real CLEAR_DELAY_NS [4] = '{10.0, 11.0, 12.25, 14.25};
 
   localparam int PHASE_START = 0;
   localparam int PHASE_UNCONGESTED = 1;
@@ -307,12 +316,19 @@
     logic [63:0] payload;
     logic [1:0] sync;
     int remaining;
+    int idle_left;
     ended = null;
     frame = tx_frame[port];
 
-    // idle or start
+    // idle or start. the queue head is read in an if of its own, since Verilator may evaluate both sides of &&
     if (frame == null) begin
-      if (tx_debt[port] <= 3 && tx_enable[port] && !(partner_pause[port] && partner_obeys) && tx_queue[port].size() > 0
+      idle_left = 0;
+      if (tx_debt[port] <= 3 && tx_enable[port] && tx_queue[port].size() > 0) begin
+        idle_left = tx_queue[port][0].idle_blocks;
+      end
+      if (idle_left > 0) begin
+        tx_queue[port][0].idle_blocks--;
+      end else if (tx_debt[port] <= 3 && tx_enable[port] && !(partner_pause[port] && partner_obeys) && tx_queue[port].size() > 0
           && (tx_queue[port][0].start_lane < 0 || tx_queue[port][0].start_lane == tx_block_count[port] % 4)) begin
         frame = tx_queue[port].pop_front();
         tx_frame[port] = frame;
@@ -721,6 +737,9 @@
     ahb_transfer_here(write, address, wdata, size, rdata, error);
   endtask
 
+  // frames lost before the last clear of a port's FRAME_DROPS are left out of the end check
+  real drops_counted_from [NUM_PORTS] = '{0.0, 0.0, 0.0, 0.0};
+
   task automatic reg_write(int address, int unsigned data);
     int unsigned unused;
     bit error;
@@ -729,6 +748,11 @@
       fail($sformatf("write of 0x%08x to 0x%03x got ERROR", data, address));
     end else if (!ahb_aborted) begin
       model.write_register(address, data);
+      for (int port = 0; port < NUM_PORTS; port++) begin
+        if (address == port_address(port, PORT_FRAME_DROPS)) begin
+          drops_counted_from[port] = $realtime;
+        end
+      end
     end
   endtask
 
@@ -858,6 +882,19 @@
     return frame;
   endfunction
 
+  // a start block followed at once by a terminate block with no data
+  function automatic ibuf_frame send_empty(int port, int idle_blocks);
+    ibuf_frame frame;
+    frame = new();
+    frame.id = next_frame_id;
+    next_frame_id++;
+    frame.port = port;
+    frame.pcp = -1;
+    frame.idle_blocks = idle_blocks;
+    send(frame);
+    return frame;
+  endfunction
+
   function automatic int pcp_for_class(int port, int class_index);
     for (int pcp = 0; pcp < 8; pcp++) begin
       if (model.effective_class((model.pcp_map[port] >> (3 * pcp)) & 7) == class_index) begin
@@ -974,19 +1011,21 @@
     end
   endtask
 
-  // outcomes of every frame against what the run allows, and the drop counters against the missing frames
+  // outcomes of every frame against what the run allows, and the drop counters against the lost frames. CLASS_DROPS
+  // counts admission losses only, so a loss that admission or the packer may have made widens its range. FRAME_DROPS
+  // counts every frame that arrived with a start and did not leave whole, so it is exact.
   int lossless_drops = 0;
 
   task automatic check_outcomes(bit lossy_may_drop, bit lossless_may_drop, bit compare_counters);
     int dropped [NUM_PORTS][MAX_CLASSES];
     int slack [NUM_PORTS][MAX_CLASSES];
+    int lost [NUM_PORTS];
     bit port_uncertain [NUM_PORTS];
     int unsigned value;
-    int port_total;
-    int port_slack;
     model.close_queues();
     for (int port = 0; port < NUM_PORTS; port++) begin
       port_uncertain[port] = 0;
+      lost[port] = 0;
       for (int class_index = 0; class_index < MAX_CLASSES; class_index++) begin
         dropped[port][class_index] = 0;
         slack[port][class_index] = 0;
@@ -995,18 +1034,29 @@
     foreach (model.frames[i]) begin
       ibuf_frame frame;
       bit may_drop;
+      bit counted;
       frame = model.frames[i];
       if (frame.uncertain) begin
         port_uncertain[frame.port] = 1;
         continue;
       end
       may_drop = frame.may_drop || (frame.lossless ? lossless_may_drop : lossy_may_drop);
+      counted = frame.t_start > drops_counted_from[frame.port];
       if (!frame.sent) begin
         fail($sformatf("frame %0d was never transmitted", frame.id));
       end
-      if (frame.outcome == FRAME_MISSING && frame.expect_error && frame.min_length == 0) begin
+
+      // a frame without bytes never reaches admission
+      if (frame.no_bytes) begin
+        if (frame.outcome != FRAME_MISSING) begin
+          fail($sformatf("frame %0d without bytes left the block as %s", frame.id, frame.outcome.name()));
+        end
+        if (counted) begin
+          lost[frame.port]++;
+        end
         continue;
       end
+
       if (frame.predicted_cells >= 0) begin
         may_drop = 1;
         if (frame.predicted_cells == 0 && frame.outcome != FRAME_MISSING) begin
@@ -1025,13 +1075,23 @@
                          frame.id, frame.port, frame.class_index, frame.outcome.name()));
         end
       end
-      if ((frame.outcome == FRAME_MISSING || frame.outcome == FRAME_CUT) && frame.may_drop) begin
+      if (frame.outcome != FRAME_MISSING && frame.outcome != FRAME_CUT) begin
+        continue;
+      end
+
+      // a frame whose start block the port may have skipped is not counted when it is missing
+      if (counted && !(frame.may_lose_start && frame.outcome == FRAME_MISSING)) begin
+        lost[frame.port]++;
+      end
+      if (frame.lossless && !frame.may_drop) begin
+        lossless_drops++;
+      end
+      if (frame.refused) begin
+        dropped[frame.port][frame.class_index]++;
+      end else if (frame.may_drop) begin
         slack[frame.port][frame.class_index]++;
-      end else if (frame.outcome == FRAME_MISSING || frame.outcome == FRAME_CUT) begin
+      end else if (frame.predicted_cells < 0) begin
         dropped[frame.port][frame.class_index]++;
-        if (frame.lossless) begin
-          lossless_drops++;
-        end
         if (!may_drop) begin
           fail($sformatf("frame %0d (port %0d class %0d, %0s, %0d bytes) %s",
                          frame.id, frame.port, frame.class_index, frame.lossless ? "lossless" : "lossy",
@@ -1047,23 +1107,63 @@
       if (port_uncertain[port]) begin
         continue;
       end
-      port_total = 0;
-      port_slack = 0;
       for (int class_index = 0; class_index < num_classes; class_index++) begin
         reg_read(class_address(port, class_index, CLASS_DROPS), value);
-        port_total += dropped[port][class_index];
-        port_slack += slack[port][class_index];
         if (value < dropped[port][class_index] || value > dropped[port][class_index] + slack[port][class_index]) begin
-          fail($sformatf("CLASS_DROPS of port %0d class %0d reads %0d, %0d frames were dropped (%0d more may count)",
+          fail($sformatf("CLASS_DROPS of port %0d class %0d reads %0d, %0d frames were refused by admission (%0d more may count)",
                          port, class_index, value, dropped[port][class_index], slack[port][class_index]));
         end
       end
       reg_read(port_address(port, PORT_FRAME_DROPS), value);
-      if (value < port_total || value > port_total + port_slack) begin
-        fail($sformatf("FRAME_DROPS of port %0d reads %0d, %0d frames were dropped (%0d more may count)",
-                       port, value, port_total, port_slack));
+      if (value != lost[port]) begin
+        fail($sformatf("FRAME_DROPS of port %0d reads %0d, %0d frames were lost", port, value, lost[port]));
+      end
+    end
+  endtask
+
+  // the clears and checks of the drop counters run in a process of their own and are called by event. Verilator
+  // inlines every task that the run thread calls, and these accesses are called from many places
+  event drop_counter_request;
+  bit drop_counter_busy = 0;
+  bit drop_counter_clear;
+  string drop_counter_step;
+
+  initial begin
+    forever begin
+      @(drop_counter_request);
+      for (int port = 0; port < NUM_PORTS; port++) begin
+        if (drop_counter_clear) begin
+          reg_write(port_address(port, PORT_FRAME_DROPS), 0);
+        end else begin
+          for (int class_index = 0; class_index < num_classes; class_index++) begin
+            reg_expect(class_address(port, class_index, CLASS_DROPS), model.class_drops[port][class_index],
+                       $sformatf("%s, CLASS_DROPS of port %0d class %0d", drop_counter_step, port, class_index));
+          end
+          reg_expect(port_address(port, PORT_FRAME_DROPS), model.frame_drops[port],
+                     $sformatf("%s, FRAME_DROPS of port %0d", drop_counter_step, port));
+        end
       end
+      drop_counter_busy = 0;
     end
+  end
+
+  task automatic drop_counter_access(bit clear, string step);
+    drop_counter_clear = clear;
+    drop_counter_step = step;
+    drop_counter_busy = 1;
+    -> drop_counter_request;
+    wait (!drop_counter_busy);
+  endtask
+
+  // a block that the descrambler garbles while a port aligns can decode as a start, and the frame without bytes that
+  // follows counts, so the check of FRAME_DROPS starts again once the ports are aligned and quiet
+  task automatic restart_frame_drops();
+    drop_counter_access(1, "");
+  endtask
+
+  // drop counters of every port and class against the model
+  task automatic expect_drop_counters(string step);
+    drop_counter_access(0, step);
   endtask
 
   function automatic void summary(string what);
@@ -1229,6 +1329,7 @@
     configure_headroom();
     reg_write(REG_POOL_LIMIT, 256);
     wait_aligned(4'hF, 12000.0);
+    restart_frame_drops();
 
     // line rate, no congestion
     note("line rate, no congestion");
@@ -1690,6 +1791,7 @@
     lane_period[11] = LANE_PERIOD_NS * (1.0 + 100.0e-6);
     bring_up();
     wait_aligned(4'hF, 12000.0);
+    restart_frame_drops();
     reg_expect(REG_LANE_LOCK, 16'hFFFF, "marker lock on every lane");
 
     // the search may restart with a skew error before it pairs the right markers, but not once aligned
@@ -1737,6 +1839,7 @@
       end
     join
     wait_aligned(4'hF, 12000.0);
+    restart_frame_drops();
     reg_write(REG_PORT_STATUS, 32'h800);
     reg_read(REG_PORT_STATUS, data);
     if (data[11]) begin
@@ -1792,6 +1895,7 @@
       end
     join
     wait_aligned(4'hF, 12000.0);
+    restart_frame_drops();
     reg_write(REG_PORT_STATUS, 32'hF00);
 
     // realignment after a lane reset at several phases of the marker period
@@ -1807,6 +1911,7 @@
       lane_reset(lane, 6, 0);
       mark_port_uncertain(lane / 4, 120.0);
       wait_aligned(4'hF, 12000.0);
+      restart_frame_drops();
       tx_enable[lane / 4] = 1;
       send_and_check(lane / 4, 10, 64);
       drain();
@@ -1824,6 +1929,7 @@
     ibuf_frame long_frame;
     bring_up();
     wait_aligned(4'hF, 12000.0);
+    restart_frame_drops();
     ready_mode = READY_HIGH;
 
     // fcs, runts, giants and bad blocks, each followed by a good frame
@@ -1893,6 +1999,7 @@
     tx_enable[2] = 0;
     lane_reset(9, 10, 0);
     wait_aligned(4'hF, 12000.0);
+    restart_frame_drops();
     tx_enable[2] = 1;
     for (int i = 0; i < 8; i++) begin
       void'(send_new(2, random_range(64, 600), random_below(8)));
@@ -1955,6 +2062,7 @@
     int held [NUM_PORTS];
     bring_up();
     wait_aligned(4'hF, 12000.0);
+    restart_frame_drops();
     lossless_class = num_classes - 1;
 
     // thresholds, with nothing leaving and the partner ignoring pause
@@ -2139,6 +2247,10 @@
       reg_expect(port_address(port, PORT_FRAME_DROPS), 0, "FRAME_DROPS after a write");
     end
     check_empty("after the admission drain");
+
+    // packer losses from a new start, with the frames so far judged
+    model.forget_frames();
+    packer_losses();
   endtask
 
   task automatic store_full_refusal();
@@ -2212,6 +2324,7 @@
     real release_time;
     bring_up();
     wait_aligned(4'hF, 12000.0);
+    restart_frame_drops();
 
     // a commit to a queue in the cycle its tail cell leaves, swept over the cycle of the release
     note("a commit to a queue in the cycle its tail cell leaves, swept over the cycle of the release");
@@ -2449,6 +2562,7 @@
     bring_up();
     configure_headroom();
     wait_aligned(4'hF, 12000.0);
+    restart_frame_drops();
     modes = '{READY_RANDOM, READY_TOGGLE, READY_BURST, READY_RANDOM, READY_LOW, READY_RANDOM};
     start_feeding(64, 1518, 45);
     foreach (modes[i]) begin
@@ -2470,6 +2584,7 @@
     ibuf_frame ahead;
     bring_up();
     wait_aligned(4'hF, 12000.0);
+    restart_frame_drops();
     for (int n = 0; n < NUM_LANES; n++) begin
       lane_skew[n] = 0.0;
     end
@@ -2570,6 +2685,7 @@
     int spoiled;
     bring_up();
     wait_aligned(4'hF, 12000.0);
+    restart_frame_drops();
     ready_mode = READY_HIGH;
     for (int port = 0; port < NUM_PORTS; port++) begin
       send_and_check(port, 4, 64);
@@ -2619,6 +2735,7 @@
       fail($sformatf("ports kept alignment through markers out of turn (dropped 0x%0x)", alignment_dropped));
     end
     wait_aligned(4'hF, 12000.0);
+    restart_frame_drops();
     reg_expect(REG_LANE_LOCK, 16'hFFFF, "lock after the link faults");
     reg_read(REG_PORT_STATUS, data);
     if (!data[10]) begin
@@ -2681,6 +2798,7 @@
       marker_pattern[port][2] = 2;
     end
     wait_aligned(4'hF, 12000.0);
+    restart_frame_drops();
     reg_write(REG_PORT_STATUS, 32'hF00);
 
     // each lane reset alone drops that lane's lock
@@ -2698,6 +2816,7 @@
       join
     end
     wait_aligned(4'hF, 12000.0);
+    restart_frame_drops();
     reg_expect(REG_LANE_LOCK, 16'hFFFF, "lock after the lane resets");
 
     ready_mode = READY_RANDOM;
@@ -2719,11 +2838,13 @@
     int unsigned data;
     bring_up();
     wait_aligned(4'hF, 12000.0);
+    restart_frame_drops();
     ready_mode = READY_HIGH;
     marker_spoil[lane_of(1, 2)] = 1;
     wait_ns(3.0 * MARKER_PERIOD_NS);
     reg_expect(REG_LANE_OVERFLOW, 0, "one spoiled marker on port 1");
     wait_aligned(4'hF, 12000.0);
+    restart_frame_drops();
     for (int port = 0; port < NUM_PORTS; port++) begin
       send_and_check(port, 6, 64);
     end
@@ -2749,6 +2870,7 @@
     for (int port = 0; port < NUM_PORTS; port++) begin
       headless[port] = send_new(port, 1518, random_below(8));
       headless[port].may_drop = 1;
+      headless[port].may_lose_start = 1;
     end
     while (tx_row[0] % MARKER_SPACING != 20) begin
       wait_ns(1.0);
@@ -2771,6 +2893,145 @@
     summary("marker_gap");
   endtask
 
+  // frames placed one after another, whole, in the order of their ports' commits
+  function automatic void admit_whole(ibuf_frame frames [$]);
+    foreach (frames[i]) begin
+      frames[i].predicted_cells = model.admit(frames[i]);
+      model.commit(frames[i], frames[i].predicted_cells);
+    end
+  endfunction
+
+  int refusal_attempts = REFUSAL_ATTEMPTS;
+  int clear_attempts = CLEAR_ATTEMPTS;
+
+  task automatic packer_losses();
+    ibuf_frame filler [$];
+    ibuf_frame long_frame;
+    ibuf_frame cut [NUM_PORTS];
+    ibuf_frame lost [$];
+    ibuf_frame refused;
+    ibuf_frame empty;
+    int lossless_class;
+    real slot;
+    bring_up();
+    wait_aligned(4'hF, 12000.0);
+    restart_frame_drops();
+    lossless_class = num_classes - 1;
+    ready_mode = READY_LOW;
+    pause_allowed = 0;
+    model_tracks_counts = 1;
+
+    // admission never refuses lossy class 0, and the lossless class of port 3 refuses its third cell
+    note("thresholds out of the way of class 0, LIMIT 2 on the lossless class of port 3");
+    reg_write(REG_POOL_LIMIT, 'h7FF);
+    for (int port = 0; port < NUM_PORTS; port++) begin
+      reg_write(port_address(port, PORT_QUOTA), 'h7FF);
+    end
+    reg_write(class_address(3, lossless_class, CLASS_LIMIT), 2);
+
+    // 255 cells a port leave the store 8 cells short, since egress frees the 4 cells it takes into its places. after
+    // a core reset every cell is handed out before the free lists, but those 4 cells can stay parked in them
+    note("store filled to FREE_COUNT 8 with tready low");
+    for (int i = 0; i < 11; i++) begin
+      for (int port = 0; port < NUM_PORTS; port++) begin
+        filler.push_back(send_new(port, (i < 10) ? 1518 : 960, pcp_for_class(port, 0)));
+      end
+    end
+    drain_sources();
+    admit_whole(filler);
+    reg_expect(REG_FREE_COUNT, model.free_count, "store filled");
+    reg_expect(REG_POOL_COUNT, model.pool_count, "store filled");
+    model_tracks_counts = 0;
+
+    // a long frame on port 0 takes the last 4 to 8 free cells, fills its three cell registers and is cut
+    note("a long frame on port 0 takes the last cells and is cut");
+    long_frame = send_new(0, 1518, pcp_for_class(0, 0));
+    drain_sources();
+
+    // with no free cell, ports 1 to 3 cut a 5-cell frame on its third cell register, and every port drops the
+    // frames after it whole at their first word, the frame without bytes among them
+    note("every port cuts a frame and drops whole frames with the store full");
+    for (int port = 1; port < NUM_PORTS; port++) begin
+      cut[port] = send_new(port, 300, pcp_for_class(port, (port == 3) ? lossless_class : 0));
+    end
+    for (int port = 0; port < NUM_PORTS; port++) begin
+      lost.push_back(send_new(port, 100, pcp_for_class(port, 0)));
+      lost.push_back(send_empty(port, 0));
+      lost.push_back(send_new(port, 70, pcp_for_class(port, lossless_class)));
+    end
+    drain_sources();
+    foreach (lost[i]) begin
+      model.lose_whole(lost[i]);
+    end
+    expect_drop_counters("store full, before any cut cell is written");
+
+    // cut cells count as they are admitted, except that of port 3, which admission refuses at LIMIT
+    note("tready high, cut cells written");
+    ready_mode = READY_HIGH;
+    drain();
+    for (int port = 1; port < NUM_PORTS; port++) begin
+      cut[port].predicted_cells = model.admit_cut(cut[port], 3);
+    end
+    if (long_frame.outcome != FRAME_CUT || cells_of(long_frame.delivered_length) < 7
+        || cells_of(long_frame.delivered_length) > 11) begin
+      fail($sformatf("frame %0d on port 0 should have been cut after 7 to 11 cells, outcome %s with %0d bytes",
+                     long_frame.id, long_frame.outcome.name(), long_frame.delivered_length));
+    end
+    long_frame.predicted_cells = model.admit_cut(long_frame, cells_of(long_frame.delivered_length));
+    expect_drop_counters("after the cut cells");
+
+    // a refused lossless frame and a frame without bytes behind it, 0 to 5 idle blocks apart, on every port. the
+    // ports are granted in turn and the blocks drift against the core clock, so the attempts fall on different
+    // cycles, and both losses count whatever their order
+    note("refusals swept against frames without bytes");
+    for (int port = 0; port < NUM_PORTS; port++) begin
+      reg_write(class_address(port, lossless_class, CLASS_LIMIT), 0);
+    end
+    for (int attempt = 0; attempt < refusal_attempts; attempt++) begin
+      for (int port = 0; port < NUM_PORTS; port++) begin
+        refused = make_frame(port, 64, pcp_for_class(port, lossless_class));
+        refused.start_lane = (attempt / 6) % 4;
+        send(refused);
+        empty = send_empty(port, attempt % 6);
+        refused.predicted_cells = model.admit(refused);
+        model.lose_whole(empty);
+      end
+      drain_sources(150.0);
+      expect_drop_counters($sformatf("refusal attempt %0d", attempt));
+    end
+
+    // a clear of FRAME_DROPS on each port a little ahead of the loss of a frame without bytes. the lane blocks
+    // drift against rxclk, so the loss closes on the clear by about a core cycle in seven attempts and jumps back
+    // by a block at a slip. the attempts start at fixed times, and the delays of each port are set so that on this
+    // design no loss falls before its clear, which would read 0 where the model counts 1, and one reaches it
+    note("FRAME_DROPS clears swept against frames without bytes");
+    for (int attempt = 0; attempt < clear_attempts; attempt++) begin
+      for (int port = 0; port < NUM_PORTS; port++) begin
+        slot = CLEAR_START_NS + attempt * CLEAR_ATTEMPT_NS + port * CLEAR_SLOT_NS;
+        if (slot < $realtime) begin
+          fail($sformatf("clear attempt %0d on port %0d starts %0.1f ns late", attempt, port, $realtime - slot));
+        end else begin
+          wait_ns(slot - $realtime);
+        end
+        empty = send_empty(port, 0);
+        while (!empty.started) begin
+          wait_ns(0.1);
+        end
+        wait_ns(CLEAR_DELAY_NS[port]);
+        reg_write(port_address(port, PORT_FRAME_DROPS), 0);
+        wait_ns(100.0);
+        model.lose_whole(empty);
+      end
+      expect_drop_counters($sformatf("clear attempt %0d", attempt));
+    end
+
+    ready_mode = READY_HIGH;
+    drain();
+    check_outcomes(0, 0, 0);
+    summary("admission, packer losses");
+    check_empty("after the packer losses");
+  endtask
+
   // watchdog and run selection
   initial begin
     string text;
@@ -2787,6 +3048,10 @@
       max_failures = text.atoi();
     end
     limit_us = 200.0;
+    if ($value$plusargs("loss_attempts=%s", text)) begin
+      refusal_attempts = (text.atoi() < REFUSAL_ATTEMPTS) ? text.atoi() : REFUSAL_ATTEMPTS;
+      clear_attempts = (text.atoi() < CLEAR_ATTEMPTS) ? text.atoi() : CLEAR_ATTEMPTS;
+    end
     if ($value$plusargs("watchdog_us=%s", text)) begin
       limit_us = text.atoreal();
     end
diff -ruN a/tb/ibuf_loss_watch.sv b/tb/ibuf_loss_watch.sv
--- a/tb/ibuf_loss_watch.sv
+++ b/tb/ibuf_loss_watch.sv
@@ -0,0 +1,44 @@
+// bound into ibuf_admit, where the packer's frame_lost meets the refusal and clear registers of the port counters
+module ibuf_loss_watch
+  import ibuf_pkg::*;
+(
+  input logic                 core_clk,
+  input logic                 core_rst_n,
+  input logic [NUM_PORTS-1:0] frame_lost,
+  input logic [NUM_PORTS-1:0] drop_port,
+  input logic [NUM_PORTS-1:0] clear_port
+);
+
+  int refusal_met [NUM_PORTS];
+  int clear_met [NUM_PORTS];
+
+  initial begin
+    for (int port = 0; port < NUM_PORTS; port++) begin
+      refusal_met[port] = 0;
+      clear_met[port] = 0;
+    end
+  end
+
+  always @(posedge core_clk) begin
+    if (core_rst_n === 1'b1) begin
+      for (int port = 0; port < NUM_PORTS; port++) begin
+        if (frame_lost[port] === 1'b1 && drop_port[port] === 1'b1) begin
+          refusal_met[port]++;
+        end
+        if (frame_lost[port] === 1'b1 && clear_port[port] === 1'b1) begin
+          clear_met[port]++;
+        end
+      end
+    end
+  end
+
+  final begin
+    for (int port = 0; port < NUM_PORTS; port++) begin
+      $display("LOSS WATCH port %0d refusal %0d clear %0d", port, refusal_met[port], clear_met[port]);
+      if (refusal_met[port] == 0 || clear_met[port] == 0) begin
+        $error("LOSS WATCH port %0d missed a coincidence", port);
+      end
+    end
+  end
+
+endmodule
diff -ruN a/tb/ibuf_model.sv b/tb/ibuf_model.sv
--- a/tb/ibuf_model.sv
+++ b/tb/ibuf_model.sv
@@ -93,6 +93,7 @@
     int pcp;
     bit bad_fcs;
     int bad_block = -1;
+    int idle_blocks;
     int start_lane = -1;
     int last_word_lane = -1;
     int phase;
@@ -104,6 +105,9 @@
     int max_length;
     bit uncertain;
     bit may_drop;
+    bit may_lose_start;
+    bit no_bytes;
+    bit refused;
     int predicted_cells = -1;
 
     bit started;
@@ -183,6 +187,12 @@
       return value;
     endfunction
 
+    // a run that goes on from a new start drops the frames it has judged
+    function void forget_frames();
+      frames.delete();
+      by_id.delete();
+    endfunction
+
     // core reset: configuration and counters go back to reset values
     function void reset_state(int classes);
       num_classes = classes;
@@ -213,6 +223,19 @@
       end
     endfunction
 
+    // drop counters saturate at 0xFFFFFFFF
+    function void count_frame_drop(int port);
+      if (frame_drops[port] != 32'hFFFF_FFFF) begin
+        frame_drops[port]++;
+      end
+    endfunction
+
+    function void count_class_drop(int port, int class_index);
+      if (class_drops[port][class_index] != 32'hFFFF_FFFF) begin
+        class_drops[port][class_index]++;
+      end
+    endfunction
+
     function int effective_class(int value);
       return (value >= num_classes) ? num_classes - 1 : value;
     endfunction
@@ -404,6 +427,7 @@
       frame.min_length = length;
       frame.max_length = length;
       frame.expect_error = 0;
+      frame.no_bytes = (length == 0 || frame.bad_block == 0);
       if (frame.bad_fcs || length < 64) begin
         frame.expect_error = 1;
       end
@@ -435,44 +459,60 @@
       frames.push_back(frame);
     endfunction
 
-    // admission of a whole frame, cell by cell, in update pipeline order
+    // admission of a whole frame, cell by cell, in update pipeline order. admission never looks at the free count
     function int admit(ibuf_frame frame);
+      return admit_cells(frame, cells_of(frame.max_length), 0);
+    endfunction
+
+    // a frame that the packer cut on its held cell after the given number of cells. the cut counts once when its
+    // cut cell is admitted, and a refusal of any of its cells counts instead
+    function int admit_cut(ibuf_frame frame, int cells);
+      return admit_cells(frame, cells, 1);
+    endfunction
+
+    function int admit_cells(ibuf_frame frame, int cells, bit cut);
       int port = frame.port;
       int class_index = frame.class_index;
-      int cells = cells_of(frame.max_length);
       if (!frame.lossless) begin
         if (!(class_count[port][class_index] < guarantee[port][class_index]
               || (port_count[port] < port_quota[port] && pool_count < pool_limit))) begin
-          class_drops[port][class_index]++;
-          frame_drops[port]++;
+          count_class_drop(port, class_index);
+          count_frame_drop(port);
+          frame.refused = 1;
           return 0;
         end
         for (int cell_index = 0; cell_index < cells; cell_index++) begin
-          if (free_count == 0) begin
-            frame_drops[port]++;
+          class_count[port][class_index]++;
+          port_count[port]++;
+          pool_count++;
+          free_count--;
+        end
+      end else begin
+        for (int cell_index = 0; cell_index < cells; cell_index++) begin
+          if (class_count[port][class_index] >= limit[port][class_index]) begin
+            count_class_drop(port, class_index);
+            count_frame_drop(port);
+            frame.refused = 1;
             return cell_index;
           end
           class_count[port][class_index]++;
           port_count[port]++;
-          pool_count++;
           free_count--;
+          update_xoff(port, class_index);
         end
-        return cells;
       end
-      for (int cell_index = 0; cell_index < cells; cell_index++) begin
-        if (class_count[port][class_index] >= limit[port][class_index] || free_count == 0) begin
-          class_drops[port][class_index]++;
-          frame_drops[port]++;
-          return cell_index;
-        end
-        class_count[port][class_index]++;
-        port_count[port]++;
-        free_count--;
-        update_xoff(port, class_index);
+      if (cut) begin
+        count_frame_drop(port);
       end
       return cells;
     endfunction
 
+    // a frame dropped whole in the packer, or one without bytes, never reaches admission
+    function void lose_whole(ibuf_frame frame);
+      frame.predicted_cells = 0;
+      count_frame_drop(frame.port);
+    endfunction
+
     // frames admitted one at a time leave egress in the order of their commits
     function void commit(ibuf_frame frame, int cells);
       cell_ref_t entry;
