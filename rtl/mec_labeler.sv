module mec_labeler
  import mec_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic beam_valid,
  input  beam_t beam,
  output logic beam_credit,
  output logic out_valid,
  output labeled_t out_beam,
  output logic [1:0] out_union_valid,
  output union_t [1:0] out_union,
  output logic [11:0] out_union_column,
  input  logic out_ready,
  output logic close_valid,
  output label_t close_label,
  input  logic close_ready,
  input  logic free_valid,
  input  label_t free_label,
  output logic labeler_idle,
  output logic stall_cycle,
  output logic [1:0] label_exhausted,
  // no clock gate in this unit, so scan enable has no load
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  bist_op_t bist_op,
  output logic [3:0] bist_fail
);


  localparam int STORE_BEAMS = 16;
  localparam int STORE_BITS = $clog2(STORE_BEAMS);
  localparam logic [7:0] STORE_FIRST = 8'(BEAMS - STORE_BEAMS);
  localparam int QUERIES = 5;
  localparam int NEAR = 6;

  logic flush;

  // skid fifo
  beam_t [SKID_DEPTH-1:0] skid;
  logic [3:0] skid_head;
  logic [3:0] skid_tail;
  logic [4:0] skid_count;
  logic load;
  logic pop;
  logic bypass;
  logic [4:0] skid_more;
  logic [4:0] skid_less;

  // compare stage
  logic a_valid;
  beam_t a_beam;
  label_t [2:0][2:0] window;
  label_t [2:0] previous;
  label_t [NEAR-1:0][2:0] near;
  logic [2:0] near_count;
  label_t [7:0][2:0] near_base;
  label_t [NEAR-1:0][2:0] near_next;
  logic [1:0] near_used;
  logic [2:0] near_kept;
  logic [2:0] near_filled;
  logic left_valid;
  logic left_ok;
  label_t [11:0] candidate;
  logic [11:0] candidate_ok;
  logic [2:0] return_ok;
  label_t [2:0] label;
  logic [1:0] taken;
  logic [1:0] unlabeled;
  logic [11:0] loser;
  label_t [11:0] winner_of;
  label_t [5:0] renamed;
  label_t [8:0] renamed_entering;
  logic feed_ok;
  logic [1:0] feed_pull;
  logic fire;
  logic last_beam;
  logic next_to_last_beam;

  // union emission stage
  logic ev_valid;
  logic ev_first;
  logic [11:0] ev_mask;
  label_t [11:0] ev_loser;
  label_t [11:0] ev_winner;
  beam_t ev_beam;
  label_t [2:0] ev_label;
  logic ev_mark;
  logic ev_free;
  logic out_free;
  logic queue_ok;
  logic emit;
  logic emit_last;
  logic [11:0] below_first;
  logic [11:0] below_second;
  logic [11:0] first_pick;
  logic [11:0] second_pick;
  logic at_most_one;
  logic at_most_two;
  label_t first_loser;
  label_t first_winner;
  label_t second_loser;
  label_t second_winner;
  logic [11:0] remaining;
  logic [1:0] pick_valid;

  // unions in the output register are applied everywhere in the cycle after they leave
  logic [1:0] commit_valid;
  label_t [1:0] commit_loser;
  label_t [1:0] commit_winner;
  logic column_end;
  logic frame_end;

  // label slot writes
  logic write_valid;
  logic [7:0] write_beam;
  logic [33:0] write_data;
  logic [1:0] write_column;
  logic [8:0] write_next;
  logic [1:0] slot_busy;
  logic [1:0] slot_write;
  logic [1:0] slot_read;
  logic [7:0] slot_address;
  logic [1:0][33:0] slot_data;
  logic [STORE_BEAMS-1:0][33:0] store_word;
  logic store_write;

  // finds
  label_t [QUERIES-1:0] root_query;
  logic [QUERIES-1:0] root_hit;
  label_t [QUERIES-1:0] redirect_query;
  logic [QUERIES-1:0] redirect_hit;
  label_t [QUERIES-1:0] redirect_value;
  logic insert_valid;
  label_t insert_key;
  label_t insert_value;
  logic [1:0] table_read;
  logic [1:0][6:0] table_address;
  logic [1:0][63:0] table_data;
  label_t [1:0] search_label;
  logic [1:0] search_hit;
  label_t [1:0] search_parent;
  logic [3:0] feed_count;
  label_t [1:0][2:0] feed_word;

  // tables and label state
  logic queue_room;
  logic queue_empty;
  logic table_write;
  logic [6:0] table_write_address;
  logic [63:0] table_write_data;
  logic [63:0] table_write_mask;
  logic [LABELS-1:0] label_free;
  logic [LABELS-1:0] label_closing;
  logic offer_valid;
  logic [6:0] offer_word;
  logic [3:0] offer_bits;
  logic take_valid;
  label_t take_label;
  label_t [2:0] fresh;
  logic [2:0] fresh_ok;
  logic close_pending;
  logic [LABEL_WIDTH:0] closes_out;
  logic labels_coming;
  logic column_end_late;
  logic closes_ahead;
  logic label_wait;

  assign flush = bist_op.active;

  // input skid fifo, one credit back per pop; an empty fifo passes the beam straight on
  assign load = !a_valid || fire;
  assign pop = skid_count != '0 && load;
  assign bypass = skid_count == '0 && beam_valid && load;

  // both counts are ready before the late load decision
  assign skid_more = skid_count + 5'(beam_valid);
  assign skid_less = skid_count == '0 ? 5'd0 : skid_count + 5'(beam_valid) - 5'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_head <= '0;
      skid_tail <= '0;
      skid_count <= '0;
      beam_credit <= 1'b0;
    end else begin
      if (beam_valid && !bypass) begin
        skid_tail <= skid_tail + 4'd1;
      end
      if (pop) begin
        skid_head <= skid_head + 4'd1;
      end
      skid_count <= load ? skid_less : skid_more;
      beam_credit <= pop || bypass;
    end
  end

  // a bypassed beam is written too, and the tail does not move past it
  always_ff @(posedge clk) begin
    if (beam_valid) begin
      skid[skid_tail] <= beam;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a_valid <= 1'b0;
      a_beam <= '0;
    end else if (pop) begin
      a_valid <= 1'b1;
      a_beam <= skid[skid_head];
    end else if (bypass) begin
      a_valid <= 1'b1;
      a_beam <= beam;
    end else if (fire) begin
      a_valid <= 1'b0;
    end
  end

  // neighbour labels: left column at b-1, b, b+1, then this column at b-1
  assign left_ok = a_beam.beam == 8'd0 ? !a_beam.frame_first : left_valid;
  assign last_beam = a_beam.beam == 8'd255;
  assign next_to_last_beam = a_beam.beam == 8'd254;

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      candidate[q] = window[0][q];
      candidate[3 + q] = window[1][q];
      candidate[6 + q] = window[2][q];
      candidate[9 + q] = previous[q];
    end
    for (int k = 0; k < 12; k++) begin
      candidate_ok[k] = candidate[k] != LABEL_NONE && (k >= 9 || left_ok);
    end
    for (int p = 0; p < 3; p++) begin
      return_ok[p] = a_beam.class_code[p] == CLASS_SURFACE || a_beam.class_code[p] == CLASS_VEGETATION;
    end
  end

  mec_labeler_compare u_compare (
    .candidate(candidate),
    .candidate_ok(candidate_ok),
    .link(a_beam.link),
    .return_ok(return_ok),
    .entering(near[2:0]),
    .commit_valid(commit_valid),
    .commit_loser(commit_loser),
    .commit_winner(commit_winner),
    .fresh(fresh),
    .fresh_ok(fresh_ok),
    .label(label),
    .taken(taken),
    .unlabeled(unlabeled),
    .loser(loser),
    .winner_of(winner_of),
    .renamed(renamed),
    .renamed_entering(renamed_entering)
  );

  // a beam compares with three resolved words ahead of its window, so that every word
  // it takes has seen the unions of the beam before it; three more wait behind them
  assign feed_ok = near_count >= 3'd3;
  assign fire = a_valid && ev_free && feed_ok && !flush && !label_wait;
  assign feed_pull = near_count <= 3'd4 ? (feed_count >= 4'd2 ? 2'd2 : 2'(feed_count)) : 2'd0;
  assign near_filled = near_count + 3'(feed_pull);

  // near_base has two spare words, so that a shift by near_used stays in range
  always_comb begin
    if (!fire) begin
      near_used = 2'd0;
    end else if (next_to_last_beam) begin
      near_used = 2'd0;
    end else if (last_beam) begin
      near_used = 2'd2;
    end else begin
      near_used = 2'd1;
    end
    near_kept = near_count - 3'(near_used);
    near_base = {(3 * 8){LABEL_NONE}};
    for (int w = 0; w < NEAR; w++) begin
      for (int q = 0; q < 3; q++) begin
        near_base[w][q] = near[w][q];
        for (int e = 0; e < 2; e++) begin
          if (commit_valid[e] && near[w][q] == commit_loser[e]) begin
            near_base[w][q] = commit_winner[e];
          end
        end
      end
    end
    if (fire) begin
      near_base[2:0] = renamed_entering;
    end
    near_next = near;
    for (int w = 0; w < NEAR; w++) begin
      if (3'(w) < near_kept) begin
        near_next[w] = near_base[3'(w) + 3'(near_used)];
      end else if (3'(w) < near_kept + 3'(feed_pull)) begin
        near_next[w] = feed_word[1'(3'(w) - near_kept)];
      end
    end
  end

  // window shift with this beam's renames
  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      window <= {9{LABEL_NONE}};
      previous <= {3{LABEL_NONE}};
      near <= {(3 * NEAR){LABEL_NONE}};
      near_count <= '0;
      left_valid <= 1'b0;
    end else begin
      near <= near_next;
      near_count <= near_filled - 3'(near_used);
      if (fire) begin
        left_valid <= left_ok;
        if (last_beam) begin
          window[0] <= {3{LABEL_NONE}};
          window[1] <= renamed_entering[2:0];
          window[2] <= renamed_entering[5:3];
          previous <= {3{LABEL_NONE}};
        end else begin
          window[0] <= renamed[2:0];
          window[1] <= renamed[5:3];
          window[2] <= next_to_last_beam ? {3{LABEL_NONE}} : renamed_entering[2:0];
          previous <= label;
        end
      end
    end
  end

  // union emission: two in the first cycle, then one a cycle, the beam with the last
  assign out_free = !(out_valid || out_union_valid != '0) || out_ready;
  assign queue_ok = ev_mask == '0 || queue_room;
  assign emit = ev_valid && out_free && queue_ok;

  // first two losers as one-hot masks, from prefix ors
  always_comb begin
    below_first = '0;
    below_second = '0;
    for (int k = 1; k < 12; k++) begin
      below_first[k] = (ev_mask & ((12'd1 << k) - 12'd1)) != '0;
      for (int j = 0; j < k; j++) begin
        for (int i = 0; i < j; i++) begin
          below_second[k] = below_second[k] | (ev_mask[i] & ev_mask[j]);
        end
      end
    end
    first_pick = ev_mask & ~below_first;
    second_pick = ev_mask & below_first & ~below_second;
    pick_valid = {ev_first && second_pick != '0, ev_mask != '0};
    remaining = ev_mask & ~first_pick & ~(ev_first ? second_pick : 12'd0);
    at_most_one = ev_mask == first_pick;
    at_most_two = (ev_mask & below_second) == '0;
    first_loser = '0;
    first_winner = '0;
    second_loser = '0;
    second_winner = '0;
    for (int k = 0; k < 12; k++) begin
      first_loser = first_loser | (ev_loser[k] & {LABEL_WIDTH{first_pick[k]}});
      first_winner = first_winner | (ev_winner[k] & {LABEL_WIDTH{first_pick[k]}});
      second_loser = second_loser | (ev_loser[k] & {LABEL_WIDTH{second_pick[k]}});
      second_winner = second_winner | (ev_winner[k] & {LABEL_WIDTH{second_pick[k]}});
    end
  end

  assign emit_last = emit && (ev_first ? at_most_two : at_most_one);
  assign ev_free = !ev_valid || emit_last;

  // new roots and column members are recorded from the emission stage, off the compare path
  assign ev_mark = ev_valid && ev_first;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ev_valid <= 1'b0;
      ev_first <= 1'b0;
      ev_mask <= '0;
      ev_loser <= '0;
      ev_winner <= '0;
      ev_beam <= '0;
      ev_label <= '0;
    end else begin
      if (fire) begin
        ev_valid <= 1'b1;
        ev_first <= 1'b1;
        ev_mask <= loser;
        ev_loser <= candidate;
        ev_winner <= winner_of;
        ev_beam <= a_beam;
        ev_label <= label;
      end else if (emit_last) begin
        ev_valid <= 1'b0;
      end else if (emit) begin
        ev_first <= 1'b0;
        ev_mask <= remaining;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_beam <= '0;
      out_union_valid <= '0;
      out_union <= '0;
      out_union_column <= '0;
      commit_valid <= '0;
      column_end <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      commit_valid <= emit ? pick_valid : 2'b00;
      column_end <= emit_last && ev_beam.beam == 8'd255;
      frame_end <= emit_last && ev_beam.beam == 8'd255 && ev_beam.frame_last;
      if (out_free) begin
        out_valid <= emit_last;
        out_union_valid <= emit ? pick_valid : 2'b00;
        if (emit) begin
          out_beam <= {ev_beam, ev_label};
          out_union_column <= ev_beam.column;
          out_union[0].winner <= first_winner;
          out_union[0].loser <= first_loser;
          out_union[1].winner <= second_winner;
          out_union[1].loser <= second_loser;
        end
      end
    end
  end

  assign commit_loser = {out_union[1].loser, out_union[0].loser};
  assign commit_winner = {out_union[1].winner, out_union[0].winner};

  // label slot write one cycle after the beam leaves
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      write_beam <= '0;
      write_data <= '0;
      write_column <= '0;
      write_next <= '0;
    end else begin
      write_valid <= emit_last;
      if (emit_last) begin
        write_beam <= ev_beam.beam;
        write_data <= {1'b0, ev_beam.class_code[2], ev_label[2], ev_beam.class_code[1], ev_label[1],
                       ev_beam.class_code[0], ev_label[0]};
      end
      if (write_valid) begin
        if (write_beam == 8'd255) begin
          write_column <= write_column + 2'd1;
          write_next <= '0;
        end else begin
          write_next <= {1'b0, write_beam} + 9'd1;
        end
      end
    end
  end

  always_comb begin
    slot_write = '0;
    if (write_valid && write_beam < STORE_FIRST) begin
      slot_write[write_column[0]] = 1'b1;
    end
  end

  assign slot_busy = slot_write;
  assign store_write = write_valid && write_beam >= STORE_FIRST;

  mec_sram_1rw #(
    .BITS(34)
  ) u_label_slot_0 (
    .clk(clk),
    .reset_n(reset_n),
    .ce(slot_write[0] || slot_read[0]),
    .we(slot_write[0]),
    .address(slot_write[0] ? write_beam : slot_address),
    .write_data(write_data),
    .read_data(slot_data[0]),
    .bist_op(bist_op),
    .bist_fail(bist_fail[0])
  );

  mec_sram_1rw #(
    .BITS(34)
  ) u_label_slot_1 (
    .clk(clk),
    .reset_n(reset_n),
    .ce(slot_write[1] || slot_read[1]),
    .we(slot_write[1]),
    .address(slot_write[1] ? write_beam : slot_address),
    .write_data(write_data),
    .read_data(slot_data[1]),
    .bist_op(bist_op),
    .bist_fail(bist_fail[1])
  );

  mec_label_store #(
    .BEAMS(STORE_BEAMS)
  ) u_label_store (
    .clk(clk),
    .reset_n(reset_n),
    .write_enable(store_write),
    .write_index(write_beam[STORE_BITS-1:0]),
    .write_data(write_data),
    .word(store_word)
  );

  // roots of the left column, resolved ahead of the beams
  mec_labeler_resolve #(
    .STORE_BEAMS(STORE_BEAMS)
  ) u_resolve (
    .clk(clk),
    .reset_n(reset_n),
    .flush(flush),
    .union_valid(commit_valid),
    .union_loser(commit_loser),
    .union_winner(commit_winner),
    .write_column(write_column),
    .write_next(write_next),
    .slot_busy(slot_busy),
    .slot_read(slot_read),
    .slot_address(slot_address),
    .slot_data(slot_data),
    .store_word(store_word),
    .root_query(root_query),
    .root_hit(root_hit),
    .redirect_query(redirect_query),
    .redirect_hit(redirect_hit),
    .redirect_value(redirect_value),
    .insert_valid(insert_valid),
    .insert_key(insert_key),
    .insert_value(insert_value),
    .table_read(table_read),
    .table_address(table_address),
    .table_data(table_data),
    .search_label(search_label),
    .search_hit(search_hit),
    .search_parent(search_parent),
    .feed_count(feed_count),
    .feed_word(feed_word),
    .feed_pull(feed_pull)
  );

  mec_root_map #(
    .QUERIES(QUERIES)
  ) u_root_map (
    .clk(clk),
    .reset_n(reset_n),
    .query(root_query),
    .hit(root_hit),
    .mark_valid({3{ev_mark}} & {ev_label[2] != LABEL_NONE, ev_label[1] != LABEL_NONE, ev_label[0] != LABEL_NONE}),
    .mark_label(ev_label),
    .loser_valid(commit_valid),
    .loser_label(commit_loser),
    .column_end(column_end),
    .frame_end(frame_end),
    .free_valid(free_valid),
    .free_label(free_label),
    .offer_valid(offer_valid),
    .offer_word(offer_word),
    .offer_bits(offer_bits),
    .close_valid(take_valid),
    .close_label(take_label),
    .free(label_free),
    .closing(label_closing)
  );

  mec_redirect_list #(
    .QUERIES(QUERIES)
  ) u_redirect_list (
    .clk(clk),
    .reset_n(reset_n),
    .flush(flush),
    .query(redirect_query),
    .hit(redirect_hit),
    .value(redirect_value),
    .union_valid(commit_valid),
    .union_loser(commit_loser),
    .union_winner(commit_winner),
    .insert_valid(insert_valid),
    .insert_key(insert_key),
    .insert_value(insert_value)
  );

  mec_union_queue u_union_queue (
    .clk(clk),
    .reset_n(reset_n),
    .hold(flush),
    .push_valid(commit_valid),
    .push_loser(commit_loser),
    .push_winner(commit_winner),
    .room(queue_room),
    .empty(queue_empty),
    .search_label(search_label),
    .search_hit(search_hit),
    .search_parent(search_parent),
    .write_enable(table_write),
    .write_address(table_write_address),
    .write_data(table_write_data),
    .write_mask(table_write_mask)
  );

  // both copies take every write, each serves one find a cycle
  mec_regfile_1r1w u_table_0 (
    .clk(clk),
    .reset_n(reset_n),
    .read_enable(table_read[0]),
    .read_address(table_address[0]),
    .read_data(table_data[0]),
    .write_enable(table_write),
    .write_address(table_write_address),
    .write_data(table_write_data),
    .write_mask(table_write_mask),
    .bist_op(bist_op),
    .bist_fail(bist_fail[2])
  );

  mec_regfile_1r1w u_table_1 (
    .clk(clk),
    .reset_n(reset_n),
    .read_enable(table_read[1]),
    .read_address(table_address[1]),
    .read_data(table_data[1]),
    .write_enable(table_write),
    .write_address(table_write_address),
    .write_data(table_write_data),
    .write_mask(table_write_mask),
    .bist_op(bist_op),
    .bist_fail(bist_fail[3])
  );

  mec_free_list u_free_list (
    .clk(clk),
    .reset_n(reset_n),
    .free(label_free),
    .offer_valid(offer_valid),
    .offer_word(offer_word),
    .offer_bits(offer_bits),
    .taken(fire ? taken : 2'd0),
    .fresh(fresh),
    .fresh_ok(fresh_ok)
  );

  mec_label_close u_close (
    .clk(clk),
    .reset_n(reset_n),
    .closing(label_closing),
    .take_valid(take_valid),
    .take_label(take_label),
    .close_valid(close_valid),
    .close_label(close_label),
    .close_ready(close_ready),
    .pending_any(close_pending)
  );

  // a beam with a return to label waits for a third fresh label while the free map or an unfinished
  // close still holds one, because the fifo refills one word a cycle and a close frees its label only
  // after its record. The closes and frees of an ended column reach labels_coming three cycles after
  // its last beam leaves the emission stage, so the wait is held over that gap.
  assign closes_ahead = (ev_valid && ev_beam.beam == 8'd255) || column_end || column_end_late;
  assign label_wait = !fresh_ok[2] && return_ok != '0 && (labels_coming || closes_ahead);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      closes_out <= '0;
      labels_coming <= 1'b0;
      column_end_late <= 1'b0;
    end else begin
      closes_out <= closes_out + (LABEL_WIDTH+1)'(take_valid) - (LABEL_WIDTH+1)'(free_valid);
      labels_coming <= label_free != '0 || label_closing != '0 || closes_out != '0 || take_valid;
      column_end_late <= column_end;
    end
  end

  // a return takes 511 for want of a label only when no label is free, closing or in flight
  assert property (@(posedge clk) disable iff (!reset_n)
                   !(fire && unlabeled != '0) || (label_free == '0 && label_closing == '0 && closes_out == '0
                   && !take_valid && !column_end && !(ev_valid && ev_beam.beam == 8'd255)))
    else $error("return given label 511 while a label is on its way");

  // counters and status
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stall_cycle <= 1'b0;
      label_exhausted <= '0;
      labeler_idle <= 1'b0;
    end else begin
      stall_cycle <= (ev_valid && out_free && (!queue_ok || !emit_last)) || (a_valid && ev_free && !flush && (!feed_ok || label_wait));
      label_exhausted <= fire ? unlabeled : 2'd0;
      labeler_idle <= skid_count == '0 && !a_valid && !ev_valid && !out_valid && out_union_valid == '0
                      && commit_valid == '0 && !column_end && !write_valid && queue_empty && !close_pending
                      && !close_valid;
    end
  end

endmodule
