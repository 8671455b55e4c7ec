diff -ruN a/rtl/dalkeith_ibuf.sv b/rtl/dalkeith_ibuf.sv
--- a/rtl/dalkeith_ibuf.sv
+++ b/rtl/dalkeith_ibuf.sv
@@ -171,6 +171,7 @@
   logic [NUM_PORTS*3-1:0] cell_class;
   logic [NUM_PORTS-1:0] cell_gnt;
   logic [NUM_PORTS-1:0] frame_refused;
+  logic [NUM_PORTS-1:0] cell_decided;
   logic [NUM_PORTS-1:0] cell_cut;
   logic [NUM_PORTS-1:0] frame_lost;
 
@@ -203,6 +204,7 @@
       .cell_cut        (cell_cut[p]),
       .cell_gnt        (cell_gnt[p]),
       .frame_refused   (frame_refused[p]),
+      .cell_decided    (cell_decided[p]),
       .frame_lost      (frame_lost[p])
     );
   end
@@ -224,6 +226,7 @@
     .cell_cut            (cell_cut),
     .cell_gnt            (cell_gnt),
     .frame_refused       (frame_refused),
+    .cell_decided        (cell_decided),
     .frame_lost          (frame_lost),
     .pool_limit          (pool_limit),
     .port_quota          (port_quota),
diff -ruN a/rtl/ibuf_admit.sv b/rtl/ibuf_admit.sv
--- a/rtl/ibuf_admit.sv
+++ b/rtl/ibuf_admit.sv
@@ -50,6 +50,7 @@
   output logic                    event_stale,
 
   output logic [NUM_PORTS-1:0]    frame_refused,
+  output logic [NUM_PORTS-1:0]    cell_decided,
   input  logic [NUM_PORTS-1:0]    frame_lost,
   output logic [31:0]             xoff_state,
 
@@ -261,6 +262,7 @@
   // commit stage
   logic [31:0]          drop_class;
   logic [NUM_PORTS-1:0] drop_port;
+  logic [NUM_PORTS-1:0] decided_port;
   logic [11:0] event_class_count;
   logic [10:0] event_xoff;
   logic [10:0] event_xon;
@@ -272,6 +274,7 @@
       event_valid <= 1'b0;
       drop_class <= '0;
       drop_port <= '0;
+      decided_port <= '0;
     end else begin
       event_valid <= read_valid;
       for (int q = 0; q < 32; q++) begin
@@ -279,6 +282,7 @@
       end
       for (int p = 0; p < NUM_PORTS; p++) begin
         drop_port[p] <= drop & (read_port == 2'(p));
+        decided_port[p] <= read_valid & ~read_dequeue & (read_port == 2'(p));
       end
     end
   end
@@ -305,6 +309,7 @@
   end
 
   assign frame_refused = drop_port;
+  assign cell_decided = decided_port;
 
   // pause state
   always_ff @(posedge core_clk) begin
diff -ruN a/rtl/ibuf_buffer.sv b/rtl/ibuf_buffer.sv
--- a/rtl/ibuf_buffer.sv
+++ b/rtl/ibuf_buffer.sv
@@ -18,6 +18,7 @@
   input  logic [NUM_PORTS-1:0]       cell_cut,
   output logic [NUM_PORTS-1:0]       cell_gnt,
   output logic [NUM_PORTS-1:0]       frame_refused,
+  output logic [NUM_PORTS-1:0]       cell_decided,
   input  logic [NUM_PORTS-1:0]       frame_lost,
 
   // configuration
@@ -173,6 +174,7 @@
     .event_end      (event_end),
     .event_stale    (event_stale),
     .frame_refused  (frame_refused),
+    .cell_decided   (cell_decided),
     .frame_lost     (frame_lost),
     .xoff_state     (xoff_state),
     .stat_read      (stat_read),
diff -ruN a/rtl/ibuf_packer.sv b/rtl/ibuf_packer.sv
--- a/rtl/ibuf_packer.sv
+++ b/rtl/ibuf_packer.sv
@@ -23,6 +23,7 @@
   output logic         cell_cut,
   input  logic         cell_gnt,
   input  logic         frame_refused,
+  input  logic         cell_decided,
   output logic         frame_lost
 );
 
@@ -30,9 +31,6 @@
   // finds all three registers taken
   localparam int CELLS = 3;
 
-  // a refusal must arrive within this many cycles of the grant it answers
-  localparam logic [2:0] REFUSE_WINDOW = 3'd4;
-
   localparam logic [2:0] FREE = 3'd0;
   localparam logic [2:0] FILL = 3'd1;
   localparam logic [2:0] HELD = 3'd2;
@@ -83,7 +81,7 @@
   logic [1:0]  tail;
   logic [1:0]  frame_id;
   logic [1:0]  granted_frame;
-  logic [2:0]  gap;
+  logic [1:0]  undecided;
   logic        dropping;
   logic        frame_has_cell;
   logic        has_fill;
@@ -110,6 +108,7 @@
   logic [CELLS-1:0] kill;
   logic [1:0] kill_count;
   logic        refuse_open;
+  logic        head_killed;
   logic        grant;
   logic [1:0]  removed;
 
@@ -134,7 +133,8 @@
   end
 
   assign refuse_open = frame_refused && (frame_id == granted_frame) && (has_fill || has_held || (frame_has_cell && !dropping));
-  assign grant = cell_req & cell_gnt;
+  // a grant that follows the kill of its head belongs to the killed cell, which admission refuses in turn
+  assign grant = cell_req & cell_gnt & !head_killed;
   assign removed = kill_position[0] ? kill_count : {1'b0, grant};
   assign tail = ring(head, count);
 
@@ -160,7 +160,9 @@
   logic        whole_loss;
 
   assign new_frame = word_q & sof_q;
-  assign word_frame = new_frame ? frame_id + 2'd1 : frame_id;
+  // the identity advances when a frame places its first cell. the frame awaiting decisions and the frames in the
+  // three registers are then at most four, which two bits tell apart
+  assign word_frame = (new_frame || !frame_has_cell) ? frame_id + 2'd1 : frame_id;
   assign take = word_q && (new_frame || !dropping);
   assign zero_bytes = (nbytes_q == 4'd0);
   assign need_entry = !has_fill || new_frame;
@@ -199,7 +201,6 @@
       held_index <= 2'd0;
     end else begin
       if (new_frame) begin
-        frame_id <= word_frame;
         frame_has_cell <= 1'b0;
         dropping <= 1'b0;
       end
@@ -208,6 +209,7 @@
       end
       if (take) begin
         if (write_word) begin
+          frame_id <= word_frame;
           frame_has_cell <= 1'b1;
           if (close_giant) begin
             has_fill <= 1'b0;
@@ -375,21 +377,24 @@
       head <= 2'd0;
       count <= 2'd0;
       granted_frame <= 2'd0;
-      gap <= 3'd0;
+      undecided <= 2'd0;
+      head_killed <= 1'b0;
     end else begin
       head <= ring(head, removed);
       count <= count - removed + 2'(write_word && need_entry && !suppress);
       if (grant) begin
         granted_frame <= head_frame;
       end
-      if (grant && cell_last) begin
-        gap <= REFUSE_WINDOW;
-      end else if (gap != 3'd0) begin
-        gap <= gap - 3'd1;
-      end
+      undecided <= undecided + 2'(cell_gnt) - 2'(cell_decided);
+      head_killed <= kill_position[0];
     end
   end
 
+  // one frame at most has cells between grant and decision, so a refusal always names the last granted frame
+  assert property (@(posedge clk) disable iff (rst) frame_refused |-> (undecided != 2'd0));
+  assert property (@(posedge clk) disable iff (rst) cell_decided |-> (undecided != 2'd0));
+  assert property (@(posedge clk) disable iff (rst) (cell_gnt & !cell_decided) |-> (undecided != 2'd3));
+
   // cell data, one gated register per word
   for (genvar c = 0; c < CELLS; c++) begin : g_cell
     for (genvar w = 0; w < 8; w++) begin : g_word
@@ -420,7 +425,7 @@
     end
   end
 
-  assign cell_req = (count != 2'd0) && head_ready && !(cell_first && (gap != 3'd0));
+  assign cell_req = (count != 2'd0) && head_ready && !(cell_first && (undecided != 2'd0));
 
   always_comb begin
     head_ready = 1'b0;
diff -ruN a/rtl/ibuf_port.sv b/rtl/ibuf_port.sv
--- a/rtl/ibuf_port.sv
+++ b/rtl/ibuf_port.sv
@@ -32,6 +32,7 @@
   output logic         cell_cut,
   input  logic         cell_gnt,
   input  logic         frame_refused,
+  input  logic         cell_decided,
   output logic         frame_lost
 );
 
@@ -156,6 +157,7 @@
     .cell_cut      (cell_cut),
     .cell_gnt      (cell_gnt),
     .frame_refused (frame_refused),
+    .cell_decided  (cell_decided),
     .frame_lost    (frame_lost)
   );
 
diff -ruN a/tb/dalkeith_ibuf_tb.sv b/tb/dalkeith_ibuf_tb.sv
--- a/tb/dalkeith_ibuf_tb.sv
+++ b/tb/dalkeith_ibuf_tb.sv
@@ -471,11 +471,20 @@
     end
   end
 
+  // core cycles at which tready rises for one beat while it is otherwise low
+  longint ready_pulses [$];
+
   // tready for the next rising edge, set on the falling one
   function automatic void drive_ready();
     case (ready_mode)
       READY_HIGH: m_axis_tready = 1'b1;
-      READY_LOW: m_axis_tready = 1'b0;
+      READY_LOW: begin
+        m_axis_tready = 1'b0;
+        if (ready_pulses.size() > 0 && ready_pulses[0] <= core_cycles) begin
+          m_axis_tready = 1'b1;
+          void'(ready_pulses.pop_front());
+        end
+      end
       READY_TOGGLE: m_axis_tready = ~m_axis_tready;
       READY_RANDOM: m_axis_tready = (random_below(100) < ready_percent);
       default: begin
@@ -731,10 +740,37 @@
     rdata = data;
   endtask
 
+  // every other access goes through one process, so that the simulator builds the transfer once rather than
+  // inlining it at each of the run's calls
+  event ahb_request;
+  bit ahb_busy = 0;
+  bit request_write;
+  int request_address;
+  int unsigned request_wdata;
+  int request_size;
+  int unsigned reply_data;
+  bit reply_error;
+
+  initial begin
+    forever begin
+      @(ahb_request);
+      @(negedge hclk);
+      ahb_transfer_here(request_write, request_address, request_wdata, request_size, reply_data, reply_error);
+      ahb_busy = 0;
+    end
+  end
+
   task automatic ahb_transfer(bit write, int address, int unsigned wdata, int size,
                               output int unsigned rdata, output bit error);
-    @(negedge hclk);
-    ahb_transfer_here(write, address, wdata, size, rdata, error);
+    request_write = write;
+    request_address = address;
+    request_wdata = wdata;
+    request_size = size;
+    ahb_busy = 1;
+    -> ahb_request;
+    wait (!ahb_busy);
+    rdata = reply_data;
+    error = reply_error;
   endtask
 
   // frames lost before the last clear of a port's FRAME_DROPS are left out of the end check
@@ -2891,6 +2927,7 @@
     end
     check_outcomes(0, 0, 1);
     summary("marker_gap");
+    check_empty("after the marker gaps");
   endtask
 
   // frames placed one after another, whole, in the order of their ports' commits
@@ -3032,6 +3069,383 @@
     check_empty("after the packer losses");
   endtask
 
+  function automatic string fate(ibuf_frame frame);
+    return (frame.outcome == FRAME_PENDING || frame.outcome == FRAME_MISSING) ? "never delivered" : frame.outcome.name();
+  endfunction
+
+  // a frame's cells are in the packer, the last with its end verdict
+  task automatic wait_in_packer(ibuf_frame frame);
+    while (!frame.sent || frame.t_terminate == 0.0) begin
+      wait_ns(2.0);
+    end
+    wait_ns(80.0);
+  endtask
+
+  // tready high for one beat at each pulse, so that egress frees one cell a pulse
+  task automatic ready_pulse(int spacing = 0, int count = 1);
+    for (int i = 0; i < count; i++) begin
+      ready_pulses.push_back(core_cycles + 2 + i * spacing);
+    end
+    while (ready_pulses.size() > 0) begin
+      @(posedge core_clk);
+    end
+    wait_ns(40.0);
+  endtask
+
+  // tready low and 255 cells a port of lossy class 0 leave 4 to 8 cells free. one-cell frames on port 1 then take
+  // the rest, and the one that waits on the write bus is written with one beat, so the store is full and the write
+  // bus idle
+  task automatic fill_store();
+    ibuf_frame filler [$];
+    ready_mode = READY_LOW;
+    reg_write(REG_POOL_LIMIT, 'h7FF);
+    for (int port = 0; port < NUM_PORTS; port++) begin
+      reg_write(port_address(port, PORT_QUOTA), 'h7FF);
+    end
+    for (int i = 0; i < 11; i++) begin
+      for (int port = 0; port < NUM_PORTS; port++) begin
+        filler.push_back(send_new(port, (i < 10) ? 1518 : 960, pcp_for_class(port, 0)));
+      end
+    end
+    drain_sources();
+    admit_whole(filler);
+    top_up_store();
+  endtask
+
+  task automatic top_up_store();
+    ibuf_frame probe;
+    int unsigned free_before;
+    int unsigned free_after;
+    reg_read(REG_FREE_COUNT, free_before);
+    for (int attempt = 0; attempt < 16; attempt++) begin
+      probe = send_new(1, 64, pcp_for_class(1, 0));
+      wait_in_packer(probe);
+      probe.predicted_cells = model.admit(probe);
+      reg_read(REG_FREE_COUNT, free_after);
+      if (free_after == free_before) begin
+        ready_pulse();
+        return;
+      end
+      free_before = free_after;
+    end
+    fail("store not full after 16 one-cell frames, each of which found a free cell");
+  endtask
+
+  // DR-21: the refused cell waits on the write bus while the next frame's cells are ready behind it, so that its
+  // refusal comes long after the first cell of that frame could have been granted
+  task automatic run_late_refusal();
+    ibuf_frame refused;
+    ibuf_frame behind;
+    ibuf_frame next;
+    ibuf_frame other;
+    int lossless_class;
+    bring_up();
+    wait_aligned(4'hF, 12000.0);
+    restart_frame_drops();
+    lossless_class = num_classes - 1;
+    note("store full with tready low, write bus idle");
+    fill_store();
+
+    note("a three-cell frame ready behind a refused cell that waits on the write bus");
+    reg_write(class_address(0, lossless_class, CLASS_LIMIT), 0);
+    refused = send_new(0, 64, pcp_for_class(0, lossless_class));
+    behind = send_new(0, 150, pcp_for_class(0, 0));
+    wait_in_packer(behind);
+    ready_pulse();
+    ready_mode = READY_HIGH;
+    next = send_new(0, 64, pcp_for_class(0, 0));
+    refused.predicted_cells = model.admit(refused);
+    behind.predicted_cells = model.admit(behind);
+    next.predicted_cells = model.admit(next);
+    drain();
+    if (behind.outcome != FRAME_GOOD || next.outcome != FRAME_GOOD) begin
+      fail($sformatf("DR-21: frames %0d and %0d, behind a refusal on port 0 that the waiting write bus delayed, were not both delivered whole (%s, %s)",
+                     behind.id, next.id, fate(behind), fate(next)));
+    end
+    expect_drop_counters("after the late refusal");
+    check_outcomes(0, 0, 1);
+    check_empty("after the late refusal");
+
+    // the second cell of a lossless frame meets LIMIT 1 after a long wait on the write bus, so the frame leaves cut
+    // after its first cell, and a frame behind it must not lose its cells to that refusal
+    note("a lossless frame cut at LIMIT on its last cell, which waits on the write bus, and a frame behind it");
+    reg_write(class_address(0, lossless_class, CLASS_DROPS), 0);
+    model.forget_frames();
+    model.store_drained();
+    restart_frame_drops();
+    fill_store();
+    reg_write(class_address(0, lossless_class, CLASS_LIMIT), 1);
+    refused = send_new(0, 100, pcp_for_class(0, lossless_class));
+    wait_in_packer(refused);
+    ready_pulse();
+    behind = send_new(0, 150, pcp_for_class(0, 0));
+    wait_in_packer(behind);
+    ready_pulse();
+    ready_mode = READY_HIGH;
+    next = send_new(0, 64, pcp_for_class(0, 0));
+    refused.predicted_cells = model.admit(refused);
+    behind.predicted_cells = model.admit(behind);
+    next.predicted_cells = model.admit(next);
+    drain();
+    if (behind.outcome != FRAME_GOOD || next.outcome != FRAME_GOOD) begin
+      fail($sformatf("DR-21: frames %0d and %0d, behind a lossless frame cut at LIMIT on port 0 by a refusal that the waiting write bus delayed, were not both delivered whole (%s, %s)",
+                     behind.id, next.id, fate(behind), fate(next)));
+    end
+    expect_drop_counters("after the late lossless refusal");
+    check_outcomes(0, 0, 1);
+    check_empty("after the late lossless refusal");
+
+    // the beat comes while the refused frame still arrives and before its words fill the three cell registers. a
+    // long frame of port 1 then takes the cells that the refusals return and holds the write bus, so only the
+    // discarded words of the refused frame leave room for the frame after it
+    note("a long frame refused on its first cell while it still arrives, with the write bus waiting");
+    reg_write(class_address(0, lossless_class, CLASS_DROPS), 0);
+    model.forget_frames();
+    model.store_drained();
+    restart_frame_drops();
+    fill_store();
+    reg_write(class_address(0, lossless_class, CLASS_LIMIT), 0);
+    refused = send_new(0, 1518, pcp_for_class(0, lossless_class));
+    next = send_new(0, 64, pcp_for_class(0, 0));
+    while (!refused.started) begin
+      wait_ns(1.0);
+    end
+    wait_ns(10.0);
+    other = send_new(1, 1518, pcp_for_class(1, 0));
+    wait_ns(refused.t_start + 65.0 - $realtime);
+    ready_pulse();
+    while (!next.sent || next.t_terminate == 0.0) begin
+      wait_ns(2.0);
+    end
+    wait_ns(100.0);
+    ready_mode = READY_HIGH;
+    refused.predicted_cells = model.admit(refused);
+    next.predicted_cells = model.admit(next);
+    drain();
+
+    // the long frame of port 1 runs out of cell registers while it waits, at a cell that the bench cannot tell
+    if (other.outcome == FRAME_CUT) begin
+      other.predicted_cells = model.admit_cut(other, cells_of(other.delivered_length));
+    end else begin
+      other.predicted_cells = model.admit(other);
+    end
+    if (next.outcome != FRAME_GOOD) begin
+      fail($sformatf("frame %0d, after a frame refused on port 0 while it still arrived, was not delivered whole (%s)",
+                     next.id, fate(next)));
+    end
+    expect_drop_counters("after the refusal of an arriving frame");
+    check_outcomes(0, 0, 1);
+    summary("late_refusal");
+    check_empty("after the refusal of an arriving frame");
+  endtask
+
+  // a core_clk rising edge follows the hclk falling edge closely, so that an access started now crosses in the
+  // same core cycle each time
+  task automatic align_clocks();
+    real since_rise;
+    do begin
+      @(negedge hclk);
+      since_rise = $realtime - core_half_ns;
+      since_rise = since_rise - 2.0 * core_half_ns * $floor(since_rise / (2.0 * core_half_ns));
+    end while (since_rise < 0.01 || since_rise > 0.15);
+  endtask
+
+  localparam int CLASS_CLEAR_BEAT = 2;
+  localparam int CLASS_CLEAR_ATTEMPTS = 4;
+
+  // beat spacings of the refusal_grant run, in core cycles. the second beat frees a cell 3 cycles after the
+  // first, with or without an enqueue between the two dequeues
+  int grant_spacing [] = '{2, 3, 4};
+
+  // DR-22: the refused frame's last cell is taken onto the write bus in the cycle in which the refusal reaches the
+  // packer, with the next frame's cell behind it
+  task automatic run_refusal_grant();
+    ibuf_frame refused [$];
+    ibuf_frame behind [$];
+    ibuf_frame frame;
+    int lossless_class;
+    bring_up();
+    wait_aligned(4'hF, 12000.0);
+    restart_frame_drops();
+    lossless_class = num_classes - 1;
+    note("store full with tready low, write bus idle");
+    fill_store();
+    reg_write(class_address(0, lossless_class, CLASS_LIMIT), 0);
+
+    // the first cell waits on the write bus and the other two behind it, then one beat writes it and takes the
+    // second, and the next beat takes the third as the refusal comes
+    note("a refused frame's last cell granted as its refusal comes, swept over the beat spacing");
+    foreach (grant_spacing[i]) begin
+      frame = send_new(0, 150, pcp_for_class(0, lossless_class));
+      refused.push_back(frame);
+      wait_in_packer(frame);
+      frame = send_new(0, 64, pcp_for_class(0, 0));
+      behind.push_back(frame);
+      wait_in_packer(frame);
+      ready_pulse(grant_spacing[i], 2);
+      refused[i].predicted_cells = model.admit(refused[i]);
+      behind[i].predicted_cells = model.admit(behind[i]);
+      wait_ns(60.0);
+      top_up_store();
+    end
+    ready_mode = READY_HIGH;
+    drain();
+    foreach (behind[i]) begin
+      if (behind[i].outcome != FRAME_GOOD) begin
+        fail($sformatf("DR-22: frame %0d, behind a refused frame whose last cell took the write bus as the refusal came (beats %0d cycles apart), was not delivered whole (%s)",
+                       behind[i].id, grant_spacing[i], fate(behind[i])));
+      end
+    end
+    expect_drop_counters("after the refused frames");
+    check_outcomes(0, 0, 1);
+    summary("refusal_grant");
+    check_empty("after the refused frames");
+
+    model.forget_frames();
+    model.store_drained();
+    fill_store();
+
+    // a refused cell waits on the write bus, and its beat comes a set number of core cycles after a CLASS_DROPS
+    // clear was launched at a fixed phase of hclk against core_clk. the count lands 3 cycles after the clear in the
+    // first attempt and in the cycle of the clear in the last, and never before it, which would read 0
+    note("CLASS_DROPS clears swept against refusals on port 0");
+    for (int attempt = 0; attempt < CLASS_CLEAR_ATTEMPTS; attempt++) begin
+      frame = send_new(0, 64, pcp_for_class(0, lossless_class));
+      wait_in_packer(frame);
+      align_clocks();
+      ready_pulses.push_back(core_cycles + CLASS_CLEAR_BEAT + CLASS_CLEAR_ATTEMPTS - 1 - attempt);
+      reg_write(class_address(0, lossless_class, CLASS_DROPS), 0);
+      wait_ns(60.0);
+      frame.predicted_cells = model.admit(frame);
+      expect_drop_counters($sformatf("CLASS_DROPS clear attempt %0d", attempt));
+      top_up_store();
+    end
+
+    ready_mode = READY_HIGH;
+    drain();
+    check_outcomes(0, 0, 0);
+    check_empty("after the CLASS_DROPS clears");
+  endtask
+
+  // the sweeps run in slots at fixed times, because the lane blocks drift against core_clk from time 0
+  localparam real SWEEP_START_NS = 16000.0;
+  localparam real SWEEP_SLOT_NS = 700.0;
+  localparam real SWEEP_EMPTY_NS = 300.0;
+  real sweep_slot_start;
+
+  task automatic wait_slot(int slot);
+    sweep_slot_start = SWEEP_START_NS + slot * SWEEP_SLOT_NS;
+    if ($realtime > sweep_slot_start) begin
+      fail($sformatf("sweep slot %0d starts %0.1f ns late", slot, $realtime - sweep_slot_start));
+    end else begin
+      wait_ns(sweep_slot_start - $realtime);
+    end
+  endtask
+
+  // beat that writes a cut cell, in core cycles after the start of a frame without bytes. the cut counts from 3
+  // cycles ahead of the whole-frame loss to 5 after it, and in its cycle in the fourth slot
+  localparam int CUT_BEAT_DELAY = 14;
+  localparam int CUT_BEAT_OFFSETS = 8;
+
+  // beat and FRAME_DROPS clear of the slots after those. the clear lands 1 or 2 cycles ahead of two losses of one
+  // cycle in the first and last slot and in their cycle in the three between. a clear after a loss would read less
+  // than the model counts
+  localparam int DOUBLE_CLEAR_OFFSETS = 5;
+  localparam int DOUBLE_CLEAR_BEAT [DOUBLE_CLEAR_OFFSETS] = '{16, 16, 17, 16, 16};
+  localparam real DOUBLE_CLEAR_NS [DOUBLE_CLEAR_OFFSETS] = '{12.5, 12.5, 12.5, 12.5, 12.5};
+
+  // DR-23: three frames that place no cell come between a refused frame and the next, while the refused cell waits
+  task automatic run_identity_wrap();
+    ibuf_frame refused;
+    ibuf_frame other;
+    ibuf_frame empty [$];
+    ibuf_frame next;
+    ibuf_frame cut;
+    int lossless_class;
+    bring_up();
+    wait_aligned(4'hF, 12000.0);
+    restart_frame_drops();
+    lossless_class = num_classes - 1;
+    note("store full with tready low, write bus idle");
+    fill_store();
+
+    // the beat writes the refused cell and gives the write bus to port 1, so the next frame of port 0 still holds
+    // its cell when the refusal comes
+    note("three frames without bytes between a refused frame and the next on port 0");
+    reg_write(class_address(0, lossless_class, CLASS_LIMIT), 0);
+    refused = send_new(0, 64, pcp_for_class(0, lossless_class));
+    wait_in_packer(refused);
+    other = send_new(1, 64, pcp_for_class(1, 0));
+    wait_in_packer(other);
+    for (int i = 0; i < 3; i++) begin
+      empty.push_back(send_empty(0, 0));
+    end
+    next = send_new(0, 64, pcp_for_class(0, 0));
+    wait_in_packer(next);
+    ready_pulse();
+    refused.predicted_cells = model.admit(refused);
+    other.predicted_cells = model.admit(other);
+    foreach (empty[i]) begin
+      model.lose_whole(empty[i]);
+    end
+    next.predicted_cells = model.admit(next);
+    ready_mode = READY_HIGH;
+    drain();
+    if (next.outcome != FRAME_GOOD) begin
+      fail($sformatf("DR-23: frame %0d, after a refused frame and three frames without bytes on port 0, was not delivered whole (%s)",
+                     next.id, fate(next)));
+    end
+    expect_drop_counters("after the frames without bytes");
+    check_outcomes(0, 0, 1);
+    check_empty("after the frames without bytes");
+
+    // the cut cell waits on the write bus, and a beat writes it at a swept offset from a frame without bytes, so
+    // that the cut and the whole-frame loss count in one cycle
+    note("a packer cut and a frame without bytes of port 0 counted together, swept over the beat");
+    reg_write(class_address(0, lossless_class, CLASS_LIMIT), 96);
+    reg_write(class_address(0, lossless_class, CLASS_DROPS), 0);
+    model.forget_frames();
+    model.store_drained();
+    restart_frame_drops();
+    fill_store();
+    for (int offset = 0; offset < CUT_BEAT_OFFSETS + DOUBLE_CLEAR_OFFSETS; offset++) begin
+      wait_slot(offset);
+      cut = send_new(0, 300, pcp_for_class(0, 0));
+      wait_in_packer(cut);
+      ready_pulse(4, 3);
+      wait_ns(sweep_slot_start + SWEEP_EMPTY_NS - $realtime);
+      other = send_empty(0, 0);
+      while (!other.started) begin
+        @(posedge core_clk);
+      end
+      if (offset < CUT_BEAT_OFFSETS) begin
+        repeat (CUT_BEAT_DELAY + offset) @(posedge core_clk);
+        ready_pulse();
+      end else begin
+        fork
+          begin
+            repeat (DOUBLE_CLEAR_BEAT[offset - CUT_BEAT_OFFSETS]) @(posedge core_clk);
+            ready_pulse();
+          end
+          begin
+            wait_ns(DOUBLE_CLEAR_NS[offset - CUT_BEAT_OFFSETS]);
+            reg_write(port_address(0, PORT_FRAME_DROPS), 0);
+          end
+        join
+      end
+      wait_ns(60.0);
+      cut.predicted_cells = model.admit_cut(cut, 4);
+      model.lose_whole(other);
+      expect_drop_counters($sformatf("cut and frame without bytes, attempt %0d", offset));
+    end
+
+    ready_mode = READY_HIGH;
+    drain();
+    check_outcomes(0, 0, 0);
+    summary("identity_wrap");
+    check_empty("after the cut sweep");
+  endtask
+
   // watchdog and run selection
   initial begin
     string text;
@@ -3065,21 +3479,19 @@
 
     #0.0005;
     case (test_name)
-      "workload": run_workload();
-      "resets": run_resets();
-      "reset_min": run_reset_min();
-      "align": run_align();
-      "errors": run_errors();
-      "admission": run_admission();
-      "race": run_race();
-      "regs": run_regs();
-      "backpressure": run_backpressure();
-      "latency": run_latency();
-      "lanes": run_lanes();
-      "marker_gap": run_marker_gap();
-      default: fail($sformatf("no run named %s", test_name));
+      "workload", "resets", "align", "errors", "admission", "race", "regs", "latency", "lanes", "late_refusal",
+      "refusal_grant", "identity_wrap": -> run_start;
+      default: begin
+        max_failures = failures + 1;
+        fail($sformatf("no run named %s", test_name));
+      end
     endcase
+  end
 
+  // every run ends with the store drained and every cell and count back where reset put them
+  task automatic finish_run();
+    drain();
+    check_empty("leak check at the end of the run");
     $display("FIGURE cycles %0d", core_cycles);
     if (failures > 0) begin
       $error("BENCH FAIL (%s) after %0d check(s) failed", test_name, failures);
@@ -3087,6 +3499,119 @@
       $display("BENCH PASS");
     end
     $finish;
+  endtask
+
+  // a run that goes on with the checks of another from a new bring-up
+  task automatic next_part();
+    model.forget_frames();
+    partner_obeys = 1;
+    pause_allowed = 1;
+    model_tracks_counts = 0;
+  endtask
+
+  // each run is a process of its own, so that the simulator compiles the runs apart
+  event run_start;
+
+  initial begin
+    @(run_start);
+    if (test_name == "workload") begin
+      run_workload();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(run_start);
+    if (test_name == "resets") begin
+      run_reset_min();
+      next_part();
+      run_resets();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(run_start);
+    if (test_name == "align") begin
+      run_align();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(run_start);
+    if (test_name == "errors") begin
+      run_errors();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(run_start);
+    if (test_name == "admission") begin
+      run_admission();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(run_start);
+    if (test_name == "race") begin
+      run_race();
+      next_part();
+      run_backpressure();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(run_start);
+    if (test_name == "regs") begin
+      run_regs();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(run_start);
+    if (test_name == "latency") begin
+      run_latency();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(run_start);
+    if (test_name == "lanes") begin
+      run_marker_gap();
+      next_part();
+      run_lanes();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(run_start);
+    if (test_name == "late_refusal") begin
+      run_late_refusal();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(run_start);
+    if (test_name == "refusal_grant") begin
+      run_refusal_grant();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(run_start);
+    if (test_name == "identity_wrap") begin
+      run_identity_wrap();
+      finish_run();
+    end
   end
 
 endmodule
diff -ruN a/tb/ibuf_model.sv b/tb/ibuf_model.sv
--- a/tb/ibuf_model.sv
+++ b/tb/ibuf_model.sv
@@ -223,6 +223,21 @@
       end
     endfunction
 
+    // occupancy after a drain that the registers have shown empty
+    function void store_drained();
+      pool_count = 0;
+      free_count = TOTAL_CELLS;
+      committed.delete();
+      egress_held = 0;
+      for (int port = 0; port < NUM_PORTS; port++) begin
+        port_count[port] = 0;
+        for (int class_index = 0; class_index < MAX_CLASSES; class_index++) begin
+          class_count[port][class_index] = 0;
+          xoff_state[port][class_index] = 0;
+        end
+      end
+    endfunction
+
     // drop counters saturate at 0xFFFFFFFF
     function void count_frame_drop(int port);
       if (frame_drops[port] != 32'hFFFF_FFFF) begin
diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -1,12 +1,12 @@
 +test=workload
 +test=resets
-+test=reset_min
 +test=align
 +test=errors
 +test=admission
 +test=race
 +test=regs
-+test=backpressure
 +test=latency
 +test=lanes
-+test=marker_gap
++test=late_refusal
++test=refusal_grant
++test=identity_wrap
