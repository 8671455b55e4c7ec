module ibuf_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         word_valid,
  input  logic [63:0]  data,
  input  logic [3:0]   nbytes,
  input  logic         sof,
  input  logic         eof,
  input  logic         err,
  input  logic [2:0]   frame_class,
  input  logic         giant,
  input  logic         runt,
  input  logic         fcs_valid,
  input  logic         fcs_good,
  output logic         cell_req,
  output logic [511:0] cell_data,
  output logic [6:0]   cell_bytes,
  output logic         cell_first,
  output logic         cell_last,
  output logic         cell_error,
  output logic [2:0]   cell_class,
  output logic         cell_cut,
  input  logic         cell_gnt,
  input  logic         frame_refused,
  input  logic         cell_decided,
  output logic         frame_lost
);

  // a requested cell can wait 16 words for its write, about 36 core cycles at line rate, before a word
  // finds all three registers taken
  localparam int CELLS = 3;

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] FILL = 3'd1;
  localparam logic [2:0] HELD = 3'd2;
  localparam logic [2:0] WAIT = 3'd3;
  localparam logic [2:0] READY = 3'd4;

  // input stage, in step with the class and length flags
  logic        word_q;
  logic [63:0] data_q;
  logic [3:0]  nbytes_q;
  logic        sof_q;
  logic        eof_q;
  logic        err_q;
  logic        input_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_q <= 1'b0;
    end else begin
      word_q <= word_valid;
    end
  end

  ibuf_clock_gate u_gate_input (
    .clk       (clk),
    .enable    (rst | word_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clock)
  );

  always_ff @(posedge input_clock) begin
    if (rst) begin
      data_q <= '0;
      nbytes_q <= 4'd0;
      sof_q <= 1'b0;
      eof_q <= 1'b0;
      err_q <= 1'b0;
    end else begin
      data_q <= data;
      nbytes_q <= nbytes;
      sof_q <= sof;
      eof_q <= eof;
      err_q <= err;
    end
  end

  // cell registers
  logic [2:0]  entry_state [CELLS];
  logic [6:0]  entry_bytes [CELLS];
  logic        entry_first [CELLS];
  logic        entry_last [CELLS];
  logic        entry_error [CELLS];
  logic        entry_cut [CELLS];
  logic [2:0]  entry_class [CELLS];
  logic [1:0]  entry_frame [CELLS];
  logic [CELLS*512-1:0] stored;

  logic [1:0]  head;
  logic [1:0]  count;
  logic [1:0]  tail;
  logic [1:0]  frame_id;
  logic [1:0]  granted_frame;
  logic [1:0]  undecided;
  logic        dropping;
  logic        frame_has_cell;
  logic        has_fill;
  logic [1:0]  fill_index;
  logic [2:0]  fill_word;
  logic        has_held;
  logic [1:0]  held_index;
  logic        record_valid [2];
  logic [1:0]  record_index [2];
  logic [CELLS-1:0] head_select;
  logic        head_ready;
  logic [1:0]  head_frame;

  function automatic logic [1:0] ring(input logic [1:0] base, input logic [1:0] offset);
    logic [2:0] sum;
    sum = {1'b0, base} + {1'b0, offset};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // refusal removes the refused frame's cells from the head
  logic [1:0] ring_index [CELLS];
  logic [1:0] ring_frame [CELLS];
  logic [2:0] kill_position;
  logic [CELLS-1:0] kill;
  logic [1:0] kill_count;
  logic        refuse_open;
  logic        head_killed;
  logic        grant;
  logic [1:0]  removed;

  always_comb begin
    for (int k = 0; k < CELLS; k++) begin
      ring_index[k] = ring(head, 2'(k));
      ring_frame[k] = 2'd0;
      for (int c = 0; c < CELLS; c++) begin
        ring_frame[k] = ring_frame[k] | (entry_frame[c] & {2{ring_index[k] == 2'(c)}});
      end
    end
    kill_position[0] = frame_refused && (count > 2'd0) && (ring_frame[0] == granted_frame);
    kill_position[1] = kill_position[0] && (count > 2'd1) && (ring_frame[1] == granted_frame);
    kill_position[2] = kill_position[1] && (count > 2'd2) && (ring_frame[2] == granted_frame);
    kill = '0;
    for (int k = 0; k < CELLS; k++) begin
      if (kill_position[k]) begin
        kill[ring_index[k]] = 1'b1;
      end
    end
    kill_count = 2'(kill_position[0]) + 2'(kill_position[1]) + 2'(kill_position[2]);
  end

  assign refuse_open = frame_refused && (frame_id == granted_frame) && (has_fill || has_held || (frame_has_cell && !dropping));
  // a grant that follows the kill of its head belongs to the killed cell, which admission refuses in turn
  assign grant = cell_req & cell_gnt & !head_killed;
  assign removed = kill_position[0] ? kill_count : {1'b0, grant};
  assign tail = ring(head, count);

  // word placement
  logic        take;
  logic        new_frame;
  logic [1:0]  word_frame;
  logic        zero_bytes;
  logic        need_entry;
  logic        no_room;
  logic        write_word;
  logic [1:0]  target;
  logic [2:0]  target_word;
  logic        known_error;
  logic        close_giant;
  logic        close_end;
  logic        close_full;
  logic        cut_held;
  logic        release_held;
  logic        suppress;
  logic        giant_spill;
  logic        cut_loss;
  logic        whole_loss;

  assign new_frame = word_q & sof_q;
  // the identity advances when a frame places its first cell. the frame awaiting decisions and the frames in the
  // three registers are then at most four, which two bits tell apart
  assign word_frame = (new_frame || !frame_has_cell) ? frame_id + 2'd1 : frame_id;
  assign take = word_q && (new_frame || !dropping);
  assign zero_bytes = (nbytes_q == 4'd0);
  assign need_entry = !has_fill || new_frame;
  assign no_room = (count == 2'd3);
  // a giant whose passing word would open a new cell ends on the held full cell, so it never takes a 25th cell
  assign giant_spill = take && giant && !zero_bytes && need_entry && has_held && !new_frame;
  assign write_word = take && !zero_bytes && !(need_entry && no_room) && !giant_spill;
  assign target = need_entry ? tail : fill_index;
  assign target_word = need_entry ? 3'd0 : fill_word;
  assign known_error = err_q | runt | giant;
  assign close_giant = write_word && giant;
  assign close_end = take && eof_q;
  assign close_full = write_word && (target_word == 3'd7);
  assign cut_held = (take && !zero_bytes && need_entry && no_room && has_held && !new_frame) || giant_spill;
  assign release_held = write_word && need_entry && has_held && !new_frame;

  // losses of the packer itself. a giant ends on its held cell by its length, not for want of room, and a frame
  // with no bytes is dropped whole whatever the room
  assign cut_loss = take && !zero_bytes && need_entry && no_room && has_held && !new_frame && !giant;
  assign whole_loss = take && new_frame && (zero_bytes ? eof_q : no_room);

  // a word of a frame refused in this cycle is placed as usual and then undone, which keeps the refusal
  // out of the placement logic and its timing
  assign suppress = refuse_open && !new_frame;

  // frame state
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_id <= 2'd0;
      dropping <= 1'b0;
      frame_has_cell <= 1'b0;
      has_fill <= 1'b0;
      fill_index <= 2'd0;
      fill_word <= 3'd0;
      has_held <= 1'b0;
      held_index <= 2'd0;
    end else begin
      if (new_frame) begin
        frame_has_cell <= 1'b0;
        dropping <= 1'b0;
      end
      if (word_q && !take && eof_q) begin
        dropping <= 1'b0;
      end
      if (take) begin
        if (write_word) begin
          frame_id <= word_frame;
          frame_has_cell <= 1'b1;
          if (close_giant) begin
            has_fill <= 1'b0;
            has_held <= 1'b0;
            dropping <= !eof_q;
          end else if (close_end) begin
            has_fill <= 1'b0;
            has_held <= 1'b0;
          end else if (close_full) begin
            has_fill <= 1'b0;
            has_held <= 1'b1;
            held_index <= target;
          end else begin
            has_fill <= 1'b1;
            fill_index <= target;
            fill_word <= target_word + 3'd1;
            if (release_held) begin
              has_held <= 1'b0;
            end
          end
        end else if (zero_bytes) begin
          has_fill <= 1'b0;
          has_held <= 1'b0;
        end else begin
          has_fill <= 1'b0;
          has_held <= 1'b0;
          dropping <= !eof_q;
        end
      end
      if (suppress) begin
        has_fill <= 1'b0;
        has_held <= 1'b0;
        dropping <= !(word_q && eof_q);
      end
    end
  end

  // the end word closes the cell it lands in, or the cell before it when it carries no bytes
  logic        end_here;
  logic [1:0]  end_index;
  logic        end_to_wait;

  always_comb begin
    end_here = 1'b0;
    end_index = target;
    if (close_end && !close_giant) begin
      if (write_word) begin
        end_here = 1'b1;
        end_index = target;
      end else if (zero_bytes && has_fill && !new_frame) begin
        end_here = 1'b1;
        end_index = fill_index;
      end else if (zero_bytes && has_held && !new_frame) begin
        end_here = 1'b1;
        end_index = held_index;
      end
    end
  end

  assign end_to_wait = end_here && !known_error;

  logic [CELLS-1:0] record_select;

  always_comb begin
    for (int c = 0; c < CELLS; c++) begin
      record_select[c] = (record_index[0] == 2'(c));
    end
  end

  // verdict timing: the frame check answers two cycles after the end word reaches this stage
  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid[0] <= 1'b0;
      record_valid[1] <= 1'b0;
      record_index[0] <= 2'd0;
      record_index[1] <= 2'd0;
    end else begin
      record_valid[0] <= end_to_wait && !suppress;
      record_index[0] <= end_index;
      record_valid[1] <= record_valid[0] && !(|(kill & record_select));
      record_index[1] <= record_index[0];
    end
  end

  // entry updates
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < CELLS; c++) begin
        entry_state[c] <= FREE;
        entry_bytes[c] <= 7'd0;
        entry_first[c] <= 1'b0;
        entry_last[c] <= 1'b0;
        entry_error[c] <= 1'b0;
        entry_cut[c] <= 1'b0;
        entry_class[c] <= 3'd0;
        entry_frame[c] <= 2'd0;
      end
    end else begin
      for (int c = 0; c < CELLS; c++) begin
        if (kill[c]) begin
          entry_state[c] <= FREE;
        end else begin
          if (grant && (head == 2'(c))) begin
            entry_state[c] <= FREE;
          end
          if (fcs_valid && record_valid[1] && (record_index[1] == 2'(c)) && (entry_state[c] == WAIT)) begin
            entry_state[c] <= READY;
            entry_error[c] <= entry_error[c] | !fcs_good;
          end
          if (!suppress) begin
            if (release_held && (held_index == 2'(c))) begin
              entry_state[c] <= READY;
            end
            if (cut_held && (held_index == 2'(c))) begin
              entry_state[c] <= READY;
              entry_last[c] <= 1'b1;
              entry_error[c] <= 1'b1;
              entry_cut[c] <= cut_loss;
            end
            if (write_word && (target == 2'(c))) begin
              entry_class[c] <= frame_class;
              if (need_entry) begin
                entry_state[c] <= FILL;
                entry_bytes[c] <= {3'd0, nbytes_q};
                entry_first[c] <= !frame_has_cell || new_frame;
                entry_last[c] <= 1'b0;
                entry_error[c] <= 1'b0;
                entry_cut[c] <= 1'b0;
                entry_frame[c] <= word_frame;
              end else begin
                entry_bytes[c] <= entry_bytes[c] + {3'd0, nbytes_q};
              end
              if (close_full && !close_end && !close_giant) begin
                entry_state[c] <= HELD;
              end
            end
            if (close_giant && (target == 2'(c))) begin
              entry_state[c] <= READY;
              entry_last[c] <= 1'b1;
              entry_error[c] <= 1'b1;
            end
            if (end_here && !close_giant && (end_index == 2'(c))) begin
              entry_state[c] <= known_error ? READY : WAIT;
              entry_last[c] <= 1'b1;
              entry_error[c] <= known_error | (write_word ? 1'b0 : entry_error[c]);
            end
          end
        end
      end
    end
  end

  // whole-frame loss, registered for the run to the drop counter
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_lost <= 1'b0;
    end else begin
      frame_lost <= whole_loss;
    end
  end

  // ring and request pacing
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 2'd0;
      count <= 2'd0;
      granted_frame <= 2'd0;
      undecided <= 2'd0;
      head_killed <= 1'b0;
    end else begin
      head <= ring(head, removed);
      count <= count - removed + 2'(write_word && need_entry && !suppress);
      if (grant) begin
        granted_frame <= head_frame;
      end
      undecided <= undecided + 2'(cell_gnt) - 2'(cell_decided);
      head_killed <= kill_position[0];
    end
  end

  // one frame at most has cells between grant and decision, so a refusal always names the last granted frame
  assert property (@(posedge clk) disable iff (rst) frame_refused |-> (undecided != 2'd0));
  assert property (@(posedge clk) disable iff (rst) cell_decided |-> (undecided != 2'd0));
  assert property (@(posedge clk) disable iff (rst) (cell_gnt & !cell_decided) |-> (undecided != 2'd3));

  // cell data, one gated register per word
  for (genvar c = 0; c < CELLS; c++) begin : g_cell
    for (genvar w = 0; w < 8; w++) begin : g_word
      logic        word_clock;
      logic [63:0] word_value;

      // open during reset, so that every word starts from the zeroed input stage
      ibuf_clock_gate u_gate_word (
        .clk       (clk),
        .enable    (rst | (write_word && (target == 2'(c)) && (target_word == 3'(w)))),
        .scan_en   (scan_en),
        .gated_clk (word_clock)
      );

      always_ff @(posedge word_clock) begin
        word_value <= data_q;
      end

      assign stored[512*c + 64*w +: 64] = word_value;
    end
  end

  // request

  always_comb begin
    for (int c = 0; c < CELLS; c++) begin
      head_select[c] = (head == 2'(c));
    end
  end

  assign cell_req = (count != 2'd0) && head_ready && !(cell_first && (undecided != 2'd0));

  always_comb begin
    head_ready = 1'b0;
    head_frame = 2'd0;
    for (int c = 0; c < CELLS; c++) begin
      head_ready = head_ready | ((entry_state[c] == READY) & head_select[c]);
      head_frame = head_frame | (entry_frame[c] & {2{head_select[c]}});
    end
  end

  always_comb begin
    cell_data = '0;
    cell_bytes = '0;
    cell_first = 1'b0;
    cell_last = 1'b0;
    cell_error = 1'b0;
    cell_class = '0;
    cell_cut = 1'b0;
    for (int c = 0; c < CELLS; c++) begin
      cell_data = cell_data | (stored[512*c +: 512] & {512{head_select[c]}});
      cell_bytes = cell_bytes | (entry_bytes[c] & {7{head_select[c]}});
      cell_first = cell_first | (entry_first[c] & head_select[c]);
      cell_last = cell_last | (entry_last[c] & head_select[c]);
      cell_error = cell_error | (entry_error[c] & head_select[c]);
      cell_class = cell_class | (entry_class[c] & {3{head_select[c]}});
      cell_cut = cell_cut | (entry_cut[c] & head_select[c]);
    end
  end

endmodule
