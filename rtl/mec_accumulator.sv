module mec_accumulator
  import mec_pkg::*;
#(
  parameter int TRANSFERS = 16,
  parameter int CLOSES = 4
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic beam_valid,
  input  labeled_t beam,
  input  logic [1:0] union_valid,
  input  union_t [1:0] union_pair,
  input  logic offer_valid,
  input  label_t [PLANES-1:0] offer_label,
  input  logic [1:0] offer_union_valid,
  input  union_t [1:0] offer_union,
  input  logic close_valid,
  input  label_t close_label,
  output logic close_ready,
  output logic free_valid,
  output label_t free_label,
  output logic close_request,
  output label_t close_request_label,
  output record_t close_request_record,
  input  logic close_accept,
  output logic room,
  output logic [1:0] bank_ce,
  output logic [1:0] bank_we,
  output logic [1:0][7:0] bank_address,
  output record_t [1:0] bank_write_data,
  input  record_t [1:0] bank_read_data,
  output logic idle
);

  localparam int INDEX = $clog2(TRANSFERS);
  localparam int CLOSE_INDEX = $clog2(CLOSES);
  localparam int WRITE_DEPTH = 8;
  localparam int READ_DEPTH = 16;

  // slots of the beam
  logic [PLANES-1:0] slot_valid;
  label_t [PLANES-1:0] slot_label;
  record_t [PLANES-1:0] slot_update;
  logic [1:0][PLANES-1:0] union_slot;
  logic [PLANES-1:0] slot_spare;

  // closes in hand
  logic hold_valid;
  label_t hold_label;
  logic [1:0] hold_count;
  logic hold_waits;
  logic close_take;

  // cache
  logic [$clog2(32):0] free_next;
  logic [1:0] step_room;
  logic [1:0] evict_valid;
  label_t [1:0] evict_label;
  record_t [1:0] evict_data;
  record_t close_data;
  logic cache_settled;

  // stage 2
  logic stage2_valid;
  logic [1:0] union2_valid;
  union_t [1:0] union2_pair;
  logic close2_valid;
  label_t close2_label;

  // bank word holds a part
  logic [LABELS-1:0] stored;
  logic [1:0] fill_need;
  logic close_need;

  // fills in flight
  logic [TRANSFERS-1:0] transfer_valid;
  label_t [TRANSFERS-1:0] transfer_destination;
  label_t [TRANSFERS-1:0] transfer_renamed;
  logic [INDEX:0] transfer_count;
  logic [1:0][INDEX-1:0] transfer_free;
  logic [1:0][INDEX-1:0] fill_index;
  logic [1:0] fill_allocate;

  // bank ports
  logic [1:0][3:0] write_push;
  logic [1:0][3:0][7:0] write_address;
  logic [1:0][3:0] write_need_read;
  record_t [1:0][3:0] write_data;
  logic [1:0][2:0] read_push;
  logic [1:0][2:0] read_fill;
  logic [1:0][2:0][7:0] read_address;
  logic [1:0][2:0][INDEX-1:0] read_index;
  logic [1:0][$clog2(WRITE_DEPTH):0] write_count;
  logic [1:0][$clog2(READ_DEPTH):0] read_count;
  logic [1:0] fill_done;
  logic [1:0] fill_absorb;
  logic [1:0] fill_write;
  logic [1:0] close_done;
  logic [1:0][INDEX-1:0] done_index;
  record_t [1:0] done_data;
  record_t [1:0] fill_part;
  logic [1:0] port_idle;
  label_t [1:0] returned_destination;
  logic [1:0] returned_need_read;
  logic [1:0][3:0] write_in_flight;
  logic fill_room;

  // close queue
  logic [CLOSE_INDEX-1:0] close_tail;
  logic [CLOSE_INDEX:0] close_count;
  logic [1:0][CLOSE_INDEX-1:0] close_index;
  record_t [CLOSES-1:0] close_parts;
  logic [1:0][INDEX-1:0] read_head_index;
  logic close_empty;

  mec_accumulator_merge u_merge (
    .beam_valid(beam_valid),
    .beam(beam),
    .union_valid(union_valid),
    .union_pair(union_pair),
    .slot_valid(slot_valid),
    .slot_label(slot_label),
    .slot_update(slot_update),
    .union_slot(union_slot),
    .slot_spare(slot_spare)
  );

  // a close waits while a fill still brings a part of its cluster, also one that stage 2 starts or renames
  // now, and at a frame end, where a label closes right after its last beam, while that beam is in stage 1
  // or still offered by the labeler
  always_comb begin
    hold_waits = 1'b0;
    for (int i = 0; i < TRANSFERS; i++) begin
      if (transfer_valid[i] && transfer_destination[i] == hold_label) begin
        hold_waits = 1'b1;
      end
    end
    for (int p = 0; p < PLANES; p++) begin
      if ((beam_valid && beam.label[p] == hold_label) || (offer_valid && offer_label[p] == hold_label)) begin
        hold_waits = 1'b1;
      end
    end
    for (int u = 0; u < 2; u++) begin
      if ((union_valid[u] && union_pair[u].winner == hold_label)
          || (union2_valid[u] && union2_pair[u].winner == hold_label)
          || (offer_union_valid[u] && offer_union[u].winner == hold_label)) begin
        hold_waits = 1'b1;
      end
    end
  end

  // a close shares the read port of the second loser, so it waits for a cycle without a second union
  assign close_take = hold_valid && !hold_waits && !union_valid[1] && 32'(close_count) + 32'(close2_valid) < CLOSES
                      && 32'(read_count[label_bank(hold_label)]) <= 6;
  assign close_ready = hold_count != 2'd2;

  mec_stream_fifo #(
    .WIDTH(LABEL_WIDTH),
    .DEPTH(2)
  ) u_closes (
    .clk(clk),
    .reset_n(reset_n),
    .push_first(close_valid && close_ready),
    .data_first(close_label),
    .push_second(1'b0),
    .data_second('0),
    .pop(close_take),
    .head(hold_label),
    .head_valid(hold_valid),
    .count(hold_count)
  );

  // writes queued or on their way, per bank; returning fills are counted against both banks
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_in_flight[b] = 4'(write_count[b]) + 4'(fill_done[0]) + 4'(fill_done[1]);
      for (int k = 0; k < 2; k++) begin
        write_in_flight[b] = write_in_flight[b] + 4'(evict_valid[k] && label_bank(evict_label[k]) == 1'(b));
      end
      step_room[b] = write_in_flight[b] <= 4'd4;
    end
  end

  assign fill_room = write_in_flight[0] <= 4'd6 && write_in_flight[1] <= 4'd6;

  mec_accumulator_cache u_cache (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .slot_valid(slot_valid),
    .slot_label(slot_label),
    .slot_update(slot_update),
    .union_valid(union_valid),
    .union_pair(union_pair),
    .union_slot(union_slot),
    .slot_spare(slot_spare),
    .close_valid(close_take),
    .close_label(hold_label),
    .step_room(step_room),
    .fill_valid(fill_done),
    .fill_label(returned_destination),
    .fill_part(fill_part),
    .fill_absorb(fill_absorb),
    .free_next(free_next),
    .evict_valid(evict_valid),
    .evict_label(evict_label),
    .evict_data(evict_data),
    .close_data(close_data),
    .settled(cache_settled)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
      union2_valid <= '0;
      close2_valid <= 1'b0;
    end else begin
      stage2_valid <= beam_valid || union_valid != '0;
      union2_valid <= union_valid;
      close2_valid <= close_take;
    end
  end

  always_ff @(posedge clk) begin
    union2_pair <= union_pair;
    close2_label <= hold_label;
  end

  // a returned fill that the cache does not take is queued as a write to its destination's word
  assign fill_write = fill_done & ~fill_absorb;

  // the destination of a fill is taken when its read issues, renamed as the table is, so that the
  // return does not wait for a lookup in the transfer table
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      returned_destination[p] <= transfer_renamed[read_head_index[p]];
    end
  end

  // jobs of a cycle take the stored map in order: evictions, returned fills, fills, the close
  always_comb begin
    returned_need_read[0] = stored[returned_destination[0]]
                            || (evict_valid[0] && evict_label[0] == returned_destination[0])
                            || (evict_valid[1] && evict_label[1] == returned_destination[0]);
    returned_need_read[1] = stored[returned_destination[1]]
                            || (evict_valid[0] && evict_label[0] == returned_destination[1])
                            || (evict_valid[1] && evict_label[1] == returned_destination[1])
                            || (fill_done[0] && returned_destination[0] == returned_destination[1]);
  end

  // a loser or closing label leaves the cache in stage 1, which holds the head off its entry, so no
  // eviction of the same cycle names it. A loser in stage 2 has no entry, so a fill of it that returns
  // now is always queued as a write and the term needs no absorb decision.
  always_comb begin
    for (int u = 0; u < 2; u++) begin
      fill_need[u] = union2_valid[u]
                     && (stored[union2_pair[u].loser]
                         || (fill_done[0] && returned_destination[0] == union2_pair[u].loser)
                         || (fill_done[1] && returned_destination[1] == union2_pair[u].loser));
    end
    close_need = close2_valid && stored[close2_label];
  end

  // transfer table
  always_comb begin
    transfer_free = '0;
    for (int i = TRANSFERS - 1; i >= 0; i--) begin
      if (!transfer_valid[i]) begin
        transfer_free[1] = transfer_free[0];
        transfer_free[0] = INDEX'(i);
      end
    end
    fill_allocate = fill_need;
    fill_index[0] = transfer_free[0];
    fill_index[1] = fill_need[0] ? transfer_free[1] : transfer_free[0];
  end

  for (genvar i = 0; i < TRANSFERS; i++) begin : g_transfer
    mec_accumulator_rename u_rename (
      .union_valid(union2_valid),
      .union_pair(union2_pair),
      .label(transfer_destination[i]),
      .renamed(transfer_renamed[i])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      transfer_valid <= '0;
      transfer_destination <= '0;
      transfer_count <= '0;
    end else begin
      transfer_destination <= transfer_renamed;
      for (int p = 0; p < 2; p++) begin
        if (fill_done[p]) begin
          transfer_valid[done_index[p]] <= 1'b0;
        end
      end
      for (int u = 0; u < 2; u++) begin
        if (fill_allocate[u]) begin
          transfer_valid[fill_index[u]] <= 1'b1;
          transfer_destination[fill_index[u]] <= union2_pair[u].winner;
        end
      end
      transfer_count <= transfer_count + (INDEX+1)'(fill_allocate[0]) + (INDEX+1)'(fill_allocate[1])
                        - (INDEX+1)'(fill_done[0]) - (INDEX+1)'(fill_done[1]);
    end
  end

  // jobs into the bank queues
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 2; k++) begin
        write_push[b][k] = evict_valid[k] && label_bank(evict_label[k]) == 1'(b);
        write_address[b][k] = evict_label[k][8:1];
        write_need_read[b][k] = stored[evict_label[k]];
        write_data[b][k] = evict_data[k];
      end
      for (int p = 0; p < 2; p++) begin
        write_push[b][2 + p] = fill_write[p] && label_bank(returned_destination[p]) == 1'(b);
        write_address[b][2 + p] = returned_destination[p][8:1];
        write_need_read[b][2 + p] = returned_need_read[p];
        write_data[b][2 + p] = done_data[p];
      end
      for (int u = 0; u < 2; u++) begin
        read_push[b][u] = fill_need[u] && label_bank(union2_pair[u].loser) == 1'(b);
        read_fill[b][u] = 1'b1;
        read_address[b][u] = union2_pair[u].loser[8:1];
        read_index[b][u] = fill_index[u];
      end
      read_push[b][2] = close_need && label_bank(close2_label) == 1'(b);
      read_fill[b][2] = 1'b0;
      read_address[b][2] = close2_label[8:1];
      read_index[b][2] = INDEX'(close_tail);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stored <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (evict_valid[k]) begin
          stored[evict_label[k]] <= 1'b1;
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (fill_write[p]) begin
          stored[returned_destination[p]] <= 1'b1;
        end
      end
      for (int u = 0; u < 2; u++) begin
        if (fill_need[u]) begin
          stored[union2_pair[u].loser] <= 1'b0;
        end
      end
      if (close_need) begin
        stored[close2_label] <= 1'b0;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_port
    mec_cluster_bank_port #(
      .WRITE_DEPTH(WRITE_DEPTH),
      .READ_DEPTH(READ_DEPTH),
      .INDEX(INDEX)
    ) u_port (
      .clk(clk),
      .reset_n(reset_n),
      .write_push(write_push[b]),
      .write_address(write_address[b]),
      .write_need_read(write_need_read[b]),
      .write_data(write_data[b]),
      .read_push(read_push[b]),
      .read_fill(read_fill[b]),
      .read_address(read_address[b]),
      .read_index(read_index[b]),
      .fill_room(fill_room),
      .close_part(close_parts[read_head_index[b][CLOSE_INDEX-1:0]]),
      .read_head_index(read_head_index[b]),
      .write_count(write_count[b]),
      .read_count(read_count[b]),
      .ce(bank_ce[b]),
      .we(bank_we[b]),
      .address(bank_address[b]),
      .bank_write_data(bank_write_data[b]),
      .bank_read_data(bank_read_data[b]),
      .fill_done(fill_done[b]),
      .close_done(close_done[b]),
      .done_index(done_index[b]),
      .done_data(done_data[b]),
      .fill_part(fill_part[b]),
      .idle(port_idle[b])
    );

    assign close_index[b] = done_index[b][CLOSE_INDEX-1:0];
  end

  // closes leave in order
  mec_cluster_close #(
    .DEPTH(CLOSES)
  ) u_close (
    .clk(clk),
    .reset_n(reset_n),
    .push(close2_valid),
    .push_label(close2_label),
    .push_record(close_data),
    .push_need_read(close_need),
    .tail(close_tail),
    .count(close_count),
    .parts(close_parts),
    .bank_done(close_done),
    .bank_index(close_index),
    .bank_data(done_data),
    .pop(close_request && close_accept),
    .head_ready(close_request),
    .head_label(close_request_label),
    .head_record(close_request_record),
    .empty(close_empty)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_valid <= 1'b0;
      free_label <= '0;
    end else begin
      free_valid <= close_request && close_accept;
      free_label <= close_request_label;
    end
  end

  // the fills' leave and need-read terms rely on both
  for (genvar p = 0; p < 2; p++) begin : g_fill_checks
    assert property (@(posedge clk) disable iff (!reset_n)
                     !(close_take && fill_done[p] && hold_label == returned_destination[p]))
      else $error("close of label %0d enters stage 1 while its fill returns", hold_label);

    for (genvar u = 0; u < 2; u++) begin : g_loser
      assert property (@(posedge clk) disable iff (!reset_n)
                       !(fill_absorb[p] && union2_valid[u] && returned_destination[p] == union2_pair[u].loser))
        else $error("fill of label %0d absorbed while that label loses in stage 2", returned_destination[p]);
    end
  end

  // room for the beams that may still arrive after the labeler is held; a fill whose data returns
  // now leaves the table at this edge, as it would before any later allocation
  assign room = free_next >= 6'd6
                && 32'(transfer_count) - 32'(fill_done[0]) - 32'(fill_done[1]) <= TRANSFERS / 2
                && 32'(read_count[0]) <= 6 && 32'(read_count[1]) <= 6;

  assign idle = !beam_valid && union_valid == '0 && !stage2_valid && !close2_valid && !hold_valid
                && transfer_valid == '0 && port_idle == '1 && close_empty && cache_settled;

endmodule
