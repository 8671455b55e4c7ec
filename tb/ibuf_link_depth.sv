// bound into ibuf_link: the deepest occupancy of each bank's link write buffer, the cycles in which the bank stalls
// the cell writes and dequeues, and the slots that each kind of write took. The bench cannot reach inside the design,
// so this trace runs in a simulation of its own.
module ibuf_link_depth
  import ibuf_pkg::*;
#(
  parameter int SLOTS = 16
)
(
  input logic                       core_clk,
  input logic                       core_rst_n,
  input logic [NUM_BANKS*SLOTS-1:0] slot_valid,
  input logic [NUM_BANKS*SLOTS-1:0] append_slot,
  input logic [NUM_BANKS*SLOTS-1:0] chain_slot,
  input logic [NUM_BANKS*SLOTS-1:0] push_slot,
  input logic [NUM_BANKS-1:0]       bank_stall
);

  int deepest [NUM_BANKS];
  int stall_cycles [NUM_BANKS];
  int cycles_at [NUM_BANKS][SLOTS+1];
  logic [SLOTS-1:0] appended [NUM_BANKS];
  logic [SLOTS-1:0] chained [NUM_BANKS];
  logic [SLOTS-1:0] pushed [NUM_BANKS];

  function automatic int count_ones(logic [SLOTS-1:0] bits);
    int count;
    count = 0;
    for (int i = 0; i < SLOTS; i++) begin
      count = count + int'(bits[i]);
    end
    return count;
  endfunction

  // the slots as a list of numbers, or "none"
  function automatic string slot_list(logic [SLOTS-1:0] bits);
    string text;
    text = "";
    for (int i = 0; i < SLOTS; i++) begin
      if (bits[i]) begin
        text = (text == "") ? $sformatf("%0d", i) : $sformatf("%s,%0d", text, i);
      end
    end
    return (text == "") ? "none" : text;
  endfunction

  initial begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      deepest[b] = 0;
      stall_cycles[b] = 0;
      appended[b] = '0;
      chained[b] = '0;
      pushed[b] = '0;
      for (int level = 0; level <= SLOTS; level++) begin
        cycles_at[b][level] = 0;
      end
    end
  end

  always @(posedge core_clk) begin
    int level;
    if (core_rst_n === 1'b1) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        level = count_ones(slot_valid[SLOTS*b +: SLOTS]);
        cycles_at[b][level]++;
        if (level > deepest[b]) begin
          deepest[b] = level;
        end
        if (bank_stall[b] === 1'b1) begin
          stall_cycles[b]++;
        end
        appended[b] = appended[b] | append_slot[SLOTS*b +: SLOTS];
        chained[b] = chained[b] | chain_slot[SLOTS*b +: SLOTS];
        pushed[b] = pushed[b] | push_slot[SLOTS*b +: SLOTS];
      end
    end
  end

  final begin
    string levels;
    for (int b = 0; b < NUM_BANKS; b++) begin
      levels = "";
      for (int level = 1; level <= SLOTS; level++) begin
        if (cycles_at[b][level] > 0) begin
          levels = $sformatf("%s %0d:%0d", levels, level, cycles_at[b][level]);
        end
      end
      $display("LINK DEPTH bank %0d deepest %0d stall_cycles %0d appended %s pushed %s chained %s cycles_at_level%s",
               b, deepest[b], stall_cycles[b], slot_list(appended[b]), slot_list(pushed[b]), slot_list(chained[b]),
               (levels == "") ? " none" : levels);
    end
  end

endmodule
