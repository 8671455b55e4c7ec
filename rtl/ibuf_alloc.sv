module ibuf_alloc
  import ibuf_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic [NUM_BANKS-1:0]   cache_pop,
  output logic [NUM_BANKS-1:0]   cache_ready,
  output logic [NUM_BANKS*8-1:0] cache_index,

  input  logic                   free_valid,
  input  logic [9:0]             free_cell,

  output logic [NUM_BANKS-1:0]   refill_request,
  output logic [NUM_BANKS*8-1:0] refill_index,
  input  logic [NUM_BANKS-1:0]   refill_issue,
  input  logic [NUM_BANKS-1:0]   refill_return,
  input  logic [NUM_BANKS*8-1:0] refill_next,

  output logic [NUM_BANKS-1:0]   push_write,
  output logic [NUM_BANKS*8-1:0] push_index,
  output logic [NUM_BANKS*8-1:0] push_next
);

  localparam int CACHE_DEPTH = 4;

  logic       freed;
  logic [9:0] freed_cell;

  // freed cells are registered once more, off the commit stage
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      freed <= 1'b0;
    end else begin
      freed <= free_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    freed_cell <= free_cell;
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [7:0] cache [CACHE_DEPTH];
    logic [2:0] cache_count;
    logic [8:0] fresh;
    logic [7:0] list_head;
    logic [7:0] list_tail;
    logic [8:0] list_count;
    logic       refill_busy;
    logic       free_here;
    logic [2:0] room;
    logic       free_to_cache;
    logic       free_to_list;
    logic       fresh_to_cache;
    logic       insert;
    logic [7:0] insert_index;
    logic [2:0] base;

    // the slot of a refill in flight stays reserved, so its cell always finds room on return. room leaves out a pop
    // in the same cycle, which keeps the write side's bank choice off this path.
    assign free_here = freed & (freed_cell[9:8] == 2'(b));
    assign room = 3'(CACHE_DEPTH) - cache_count - 3'(refill_busy);
    assign free_to_cache = free_here & ~refill_return[b] & (room != 3'd0);
    assign free_to_list = free_here & ~free_to_cache;
    assign fresh_to_cache = ~fresh[8] & ~refill_return[b] & ~free_here & (room != 3'd0);
    assign insert = refill_return[b] | free_to_cache | fresh_to_cache;

    always_comb begin
      if (refill_return[b]) begin
        insert_index = list_head;
      end else if (free_here) begin
        insert_index = freed_cell[7:0];
      end else begin
        insert_index = fresh[7:0];
      end
    end

    assign cache_ready[b] = cache_count != 3'd0;
    assign cache_index[8*b +: 8] = cache[2'(cache_count - 3'd1)];
    assign base = cache_count - 3'(cache_pop[b]);

    // a pop needs two cells in the list, so that the head has a written next pointer
    assign refill_request[b] = fresh[8] & ~refill_busy & (list_count >= 9'd2) & (cache_count <= 3'(CACHE_DEPTH - 2));
    assign refill_index[8*b +: 8] = list_head;

    assign push_write[b] = free_to_list & (list_count != 9'd0);
    assign push_index[8*b +: 8] = list_tail;
    assign push_next[8*b +: 8] = freed_cell[7:0];

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        cache_count <= '0;
        fresh <= '0;
        list_count <= '0;
        refill_busy <= 1'b0;
      end else begin
        cache_count <= cache_count - 3'(cache_pop[b]) + 3'(insert);
        if (fresh_to_cache) begin
          fresh <= fresh + 9'd1;
        end
        list_count <= list_count + 9'(free_to_list) - 9'(refill_return[b]);
        if (refill_issue[b]) begin
          refill_busy <= 1'b1;
        end else if (refill_return[b]) begin
          refill_busy <= 1'b0;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (insert) begin
        cache[2'(base)] <= insert_index;
      end
      if (refill_return[b]) begin
        list_head <= refill_next[8*b +: 8];
      end
      if (free_to_list) begin
        list_tail <= freed_cell[7:0];
        if (list_count == 9'd0) begin
          list_head <= freed_cell[7:0];
        end
      end
    end
  end

endmodule
