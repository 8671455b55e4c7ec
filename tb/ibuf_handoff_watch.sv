// bound into ibuf_queue: on each class queue, the dequeues of a tail cell that egress read while it was still the tail
// and that a commit to the queue passed before they reached it. Such a dequeue takes the queue's next head from the
// commit's handoff, either from the capture register or in the cycle of the capture.
module ibuf_handoff_watch #(
  parameter int NUM_CLASSES = 8
)
(
  input logic       core_clk,
  input logic       core_rst_n,
  input logic       passed,
  input logic       from_register,
  input logic [4:0] queue
);

  int register_count [32];
  int bypass_count [32];

  initial begin
    for (int q = 0; q < 32; q++) begin
      register_count[q] = 0;
      bypass_count[q] = 0;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && passed === 1'b1) begin
      if (from_register === 1'b1) begin
        register_count[queue]++;
      end else begin
        bypass_count[queue]++;
      end
    end
  end

  final begin
    for (int q = 0; q < 32; q++) begin
      if ((q % 8) < NUM_CLASSES) begin
        $display("HANDOFF WATCH queue %0d port %0d class %0d passed %0d from_register %0d in_capture_cycle %0d", q, q / 8,
                 q % 8, register_count[q] + bypass_count[q], register_count[q], bypass_count[q]);
      end
    end
  end

endmodule
