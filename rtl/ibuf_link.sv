module ibuf_link
  import ibuf_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,

  input  logic                    head_read,
  input  logic [9:0]              head_cell,
  output logic [19:0]             head_entry,

  input  logic [NUM_BANKS-1:0]    refill_request,
  input  logic [NUM_BANKS*8-1:0]  refill_index,
  output logic [NUM_BANKS-1:0]    refill_issue,
  output logic [NUM_BANKS-1:0]    refill_return,
  output logic [NUM_BANKS*8-1:0]  refill_next,

  input  logic                    append_write,
  input  logic [9:0]              append_cell,
  input  logic [19:0]             append_entry,
  input  logic                    chain_write,
  input  logic [9:0]              chain_cell,
  input  logic [19:0]             chain_entry,
  input  logic [NUM_BANKS-1:0]    push_write,
  input  logic [NUM_BANKS*8-1:0]  push_index,
  input  logic [NUM_BANKS*8-1:0]  push_next,

  output logic                    stall,

  output logic [NUM_BANKS-1:0]    link_enable,
  output logic [NUM_BANKS-1:0]    link_write,
  output logic [NUM_BANKS*8-1:0]  link_index,
  output logic [NUM_BANKS*20-1:0] link_write_entry,
  input  logic [NUM_BANKS-1:0]    link_read_valid,
  input  logic [NUM_BANKS*20-1:0] link_read_entry
);

  localparam int SLOTS = 16;
  localparam int STALL_LEVEL = 3;
  localparam int URGENT_LEVEL = 3;

  logic [NUM_BANKS-1:0]    bank_stall;
  logic [NUM_BANKS*20-1:0] bank_entry;
  logic                    append_pending;
  logic [9:0]              append_pending_cell;
  logic [19:0]             append_pending_entry;
  logic                    chain_pending;
  logic [9:0]              chain_pending_cell;
  logic [19:0]             chain_pending_entry;
  logic [NUM_BANKS-1:0]    push_pending;
  logic [NUM_BANKS*8-1:0]  push_pending_index;
  logic [NUM_BANKS*8-1:0]  push_pending_next;

  // write requests are registered before they enter the buffer, and the forwarding looks at this stage too
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      append_pending <= 1'b0;
      chain_pending <= 1'b0;
      push_pending <= '0;
    end else begin
      append_pending <= append_write;
      chain_pending <= chain_write;
      push_pending <= push_write;
    end
  end

  always_ff @(posedge core_clk) begin
    append_pending_cell <= append_cell;
    append_pending_entry <= append_entry;
    chain_pending_cell <= chain_cell;
    chain_pending_entry <= chain_entry;
    push_pending_index <= push_index;
    push_pending_next <= push_next;
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [SLOTS-1:0] slot_valid;
    logic [7:0]       slot_index [SLOTS];
    logic [19:0]      slot_entry [SLOTS];
    logic [SLOTS-1:0] slot_valid_next;
    logic [SLOTS-1:0] drain_select;
    logic [SLOTS-1:0] low_free;
    logic [SLOTS-1:0] high_free;
    logic [SLOTS-1:0] next_free;
    logic             forward_hit;
    logic [19:0]      forward_entry;
    logic             forward_valid;
    logic [19:0]      forward_value;
    logic [4:0]       occupancy;
    logic             urgent;
    logic             any_valid;
    logic [7:0]       drain_index;
    logic [19:0]      drain_entry;
    logic             head_here;
    logic             drain_now;
    logic             refill_now;
    logic             insert_append;
    logic             insert_chain;
    logic             insert_push;
    logic [19:0]      push_entry;
    logic             head_stage1;
    logic             head_stage2;
    logic             refill_stage1;
    logic             refill_stage2;
    logic [7:0]       stage1_index;
    logic [19:0]      entry;

    // the append takes the lowest free slot, the chain write the highest and the push the next lowest
    assign insert_append = append_pending & (append_pending_cell[9:8] == 2'(b));
    assign insert_chain = chain_pending & (chain_pending_cell[9:8] == 2'(b));
    assign insert_push = push_pending[b];
    assign push_entry = {10'd0, 2'(b), push_pending_next[8*b +: 8]};

    always_comb begin
      drain_select = '0;
      low_free = '0;
      next_free = '0;
      high_free = '0;
      for (int i = SLOTS - 1; i >= 0; i--) begin
        if (slot_valid[i]) begin
          drain_select = '0;
          drain_select[i] = 1'b1;
        end
        if (!slot_valid[i]) begin
          next_free = low_free;
          low_free = '0;
          low_free[i] = 1'b1;
        end
      end
      for (int i = 0; i < SLOTS; i++) begin
        if (!slot_valid[i]) begin
          high_free = '0;
          high_free[i] = 1'b1;
        end
      end
    end

    always_comb begin
      drain_index = '0;
      drain_entry = '0;
      for (int i = 0; i < SLOTS; i++) begin
        drain_index = drain_index | (slot_index[i] & {8{drain_select[i]}});
        drain_entry = drain_entry | (slot_entry[i] & {20{drain_select[i]}});
      end
    end

    assign any_valid = |slot_valid;

    // port priority: head read, an urgent write, the refill read, then any write
    assign head_here = head_read & (head_cell[9:8] == 2'(b));
    assign refill_now = ~head_here & refill_request[b] & ~(any_valid & urgent);
    assign drain_now = ~head_here & ~refill_now & any_valid;
    assign refill_issue[b] = refill_now;

    assign link_enable[b] = head_here | refill_now | drain_now;
    assign link_write[b] = drain_now;
    assign link_write_entry[20*b +: 20] = drain_entry;

    always_comb begin
      if (head_here) begin
        link_index[8*b +: 8] = head_cell[7:0];
      end else if (refill_now) begin
        link_index[8*b +: 8] = refill_index[8*b +: 8];
      end else begin
        link_index[8*b +: 8] = drain_index;
      end
    end

    // a new write to an address replaces a pending one, so each address has one pending value
    always_comb begin
      for (int i = 0; i < SLOTS; i++) begin
        slot_valid_next[i] = slot_valid[i] & ~(drain_now & drain_select[i]);
        if ((insert_append & (slot_index[i] == append_pending_cell[7:0])) | (insert_chain & (slot_index[i] == chain_pending_cell[7:0])) | (insert_push & (slot_index[i] == push_pending_index[8*b +: 8]))) begin
          slot_valid_next[i] = 1'b0;
        end
        if ((insert_append & low_free[i]) | (insert_chain & high_free[i]) | (insert_push & next_free[i])) begin
          slot_valid_next[i] = 1'b1;
        end
      end
    end

    // the levels are judged on the registered occupancy, one cycle late. the five events still in the update pipeline
    // when the stall takes effect add at most eleven writes, which leaves three slots free for the last insert.
    always_comb begin
      occupancy = '0;
      for (int i = 0; i < SLOTS; i++) begin
        occupancy = occupancy + 5'(slot_valid[i]);
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        slot_valid <= '0;
        urgent <= 1'b0;
        bank_stall[b] <= 1'b0;
        head_stage1 <= 1'b0;
        head_stage2 <= 1'b0;
        refill_stage1 <= 1'b0;
        refill_stage2 <= 1'b0;
      end else begin
        slot_valid <= slot_valid_next;
        urgent <= occupancy >= 5'(URGENT_LEVEL);
        bank_stall[b] <= occupancy >= 5'(STALL_LEVEL);
        head_stage1 <= head_here;
        head_stage2 <= head_stage1;
        refill_stage1 <= refill_now;
        refill_stage2 <= refill_stage1;
      end
    end

    always_ff @(posedge core_clk) begin
      stage1_index <= link_index[8*b +: 8];
    end

    // Each slot has its own gate, since a slot is written in a few cycles of a hundred at most. The push wins over the
    // chain write and the chain write over the append where two pick one slot.
    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      logic        take_append;
      logic        take_chain;
      logic        take_push;
      logic        slot_clock;
      logic [7:0]  cell_index;
      logic [19:0] entry_value;

      assign take_append = insert_append & low_free[i];
      assign take_chain = insert_chain & high_free[i];
      assign take_push = insert_push & next_free[i];

      ibuf_clock_gate u_gate_slot (
        .clk       (core_clk),
        .enable    (take_append | take_chain | take_push),
        .scan_en   (scan_en),
        .gated_clk (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        if (take_push) begin
          cell_index <= push_pending_index[8*b +: 8];
          entry_value <= push_entry;
        end else if (take_chain) begin
          cell_index <= chain_pending_cell[7:0];
          entry_value <= chain_pending_entry;
        end else begin
          cell_index <= append_pending_cell[7:0];
          entry_value <= append_pending_entry;
        end
      end

      assign slot_index[i] = cell_index;
      assign slot_entry[i] = entry_value;
    end

    // the forwarding match is taken in the cycle after the macro read, against the buffer as it will stand at the
    // next edge: the slots that stay, and the writes that enter. a slot that drains in this cycle missed the read too.
    always_comb begin
      forward_hit = 1'b0;
      forward_entry = '0;
      for (int i = 0; i < SLOTS; i++) begin
        if (slot_valid[i] & (slot_index[i] == stage1_index)) begin
          forward_hit = 1'b1;
          forward_entry = slot_entry[i];
        end
      end
      if (insert_push & (push_pending_index[8*b +: 8] == stage1_index)) begin
        forward_hit = 1'b1;
        forward_entry = push_entry;
      end
      if (insert_chain & (chain_pending_cell[7:0] == stage1_index)) begin
        forward_hit = 1'b1;
        forward_entry = chain_pending_entry;
      end
      if (insert_append & (append_pending_cell[7:0] == stage1_index)) begin
        forward_hit = 1'b1;
        forward_entry = append_pending_entry;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        forward_valid <= 1'b0;
      end else begin
        forward_valid <= forward_hit & (head_stage1 | refill_stage1);
      end
    end

    always_ff @(posedge core_clk) begin
      forward_value <= forward_entry;
    end

    assign entry = forward_valid ? forward_value : link_read_entry[20*b +: 20];

    assign refill_return[b] = refill_stage2;
    assign refill_next[8*b +: 8] = entry[7:0];
    assign bank_entry[20*b +: 20] = entry & {20{head_stage2}};

    assert property (@(posedge core_clk) disable iff (!core_rst_n) (head_stage2 | refill_stage2) |-> link_read_valid[b]);
    assert property (@(posedge core_clk) disable iff (!core_rst_n) occupancy <= 5'(SLOTS - 3));
  end

  always_comb begin
    head_entry = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      head_entry = head_entry | bank_entry[20*b +: 20];
    end
  end

  assign stall = |bank_stall;

endmodule
