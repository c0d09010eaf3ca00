module mec_accumulator_cache
  import mec_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic [PLANES-1:0] slot_valid,
  input  label_t [PLANES-1:0] slot_label,
  input  record_t [PLANES-1:0] slot_update,
  input  logic [1:0] union_valid,
  input  union_t [1:0] union_pair,
  input  logic [1:0][PLANES-1:0] union_slot,
  input  logic [PLANES-1:0] slot_spare,
  input  logic close_valid,
  input  label_t close_label,
  input  logic [1:0] step_room,
  input  logic [1:0] fill_valid,
  input  label_t [1:0] fill_label,
  input  record_t [1:0] fill_part,
  output logic [1:0] fill_absorb,
  output logic [$clog2(ENTRIES):0] free_next,
  output logic [1:0] evict_valid,
  output label_t [1:0] evict_label,
  output record_t [1:0] evict_data,
  output record_t close_data,
  output logic settled
);

  localparam int COUNT = $clog2(ENTRIES) + 1;

  localparam record_t EMPTY = '{
    intensity_sum: '0,
    range_max: '0,
    range_min: '1,
    column_last: '0,
    column_first: '1,
    beam_max: '0,
    beam_min: '1,
    vegetation_count: '0,
    surface_count: '0
  };

  // entries and ring
  logic [ENTRIES-1:0] valid;
  label_t [ENTRIES-1:0] tag;
  record_t [ENTRIES-1:0] data;
  logic [ENTRIES-1:0] entry_clk;
  logic [ENTRIES-1:0] head;
  logic [ENTRIES-1:0] tail;
  logic [COUNT-1:0] count;

  // lookup
  logic [PLANES-1:0][ENTRIES-1:0] slot_hit;
  logic [1:0][ENTRIES-1:0] loser_hit;
  logic [ENTRIES-1:0] close_hit;
  logic [ENTRIES-1:0] leaving;

  // head steps
  logic [COUNT-1:0] free;
  logic [1:0] budget;
  logic [1:0][ENTRIES-1:0] step_select;
  logic [1:0] step_valid;
  label_t [1:0] step_label;
  logic [1:0] step_take;
  logic [ENTRIES-1:0] stepped;
  logic [1:0] step_moved;
  logic [PLANES-1:0][1:0] slot_under_step;
  logic [1:0] window;
  logic [ENTRIES-1:0] moved;
  logic [1:0] steps;
  logic [ENTRIES-1:0] near_head;

  // returned fills
  logic [1:0][ENTRIES-1:0] fill_hit;
  logic [1:0] fill_found;
  logic [1:0][PLANES-1:0] fill_slot;
  logic [1:0] fill_leaves;
  logic [1:0] fill_near;
  logic [1:0][PLANES-1:0] fill_spare;
  logic [1:0][PLANES-1:0] fill_target;
  logic [1:0] fill_open;
  logic fill_shared;
  logic [PLANES-1:0][1:0] slot_fill;
  logic [PLANES-1:0][ENTRIES-1:0] slot_read;

  // allocation at the tail
  logic [PLANES-1:0] move;
  logic [PLANES-1:0] allocate;
  logic [PLANES-1:0][ENTRIES-1:0] allocate_select;
  logic [1:0] allocations;
  logic [2:0][ENTRIES-1:0] tail_ahead;

  // stage 2
  logic [PLANES-1:0] slot2_valid;
  logic [PLANES-1:0] slot2_fresh;
  logic [PLANES-1:0][ENTRIES-1:0] slot2_read;
  logic [PLANES-1:0][ENTRIES-1:0] slot2_write;
  record_t [PLANES-1:0] slot2_update;
  logic [1:0][PLANES-1:0] union2_slot;
  logic [PLANES-1:0][1:0] slot2_fill;
  logic [1:0] loser2_hit;
  logic [1:0][ENTRIES-1:0] loser2_read;
  logic head_odd;
  logic [1:0] parity_step;
  logic [1:0][ENTRIES/2-1:0] evict2_read;
  logic close2_hit;
  record_t shared_part;
  record_t [PLANES-1:0] slot2_old;
  record_t [1:0] loser2_part;
  record_t [PLANES-1:0][3:0] slot2_parts;
  record_t [PLANES-1:0] slot2_result;
  logic [ENTRIES-1:0] write_enable;
  record_t [ENTRIES-1:0] write_data;

  // tag compares
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int s = 0; s < PLANES; s++) begin
        slot_hit[s][e] = slot_valid[s] && valid[e] && tag[e] == slot_label[s];
      end
      for (int u = 0; u < 2; u++) begin
        loser_hit[u][e] = union_valid[u] && valid[e] && tag[e] == union_pair[u].loser;
      end
      close_hit[e] = close_valid && valid[e] && tag[e] == close_label;
    end
  end

  assign leaving = loser_hit[0] | loser_hit[1] | close_hit;

  // the head steps over two entries at ten free or fewer, one at eleven
  assign free = COUNT'(ENTRIES) - count;
  assign budget = (free <= COUNT'(10)) ? 2'd2 : (free == COUNT'(11)) ? 2'd1 : 2'd0;
  assign step_select[0] = head;
  assign step_select[1] = {head[ENTRIES-2:0], head[ENTRIES-1]};

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      step_valid[k] = (valid & step_select[k]) != '0;
      step_label[k] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        step_label[k] = step_label[k] | (tag[e] & {LABEL_WIDTH{step_select[k][e]}});
      end
    end
  end

  // a step over an entry that loses or closes now is left for a later cycle
  assign step_take[0] = budget != 2'd0 && (leaving & step_select[0]) == '0
                        && (!step_valid[0] || step_room[label_bank(step_label[0])]);
  assign step_take[1] = step_take[0] && budget == 2'd2 && (leaving & step_select[1]) == '0
                        && (!step_valid[1] || step_room[label_bank(step_label[1])]);
  assign stepped = (step_take[0] ? step_select[0] : '0) | (step_take[1] ? step_select[1] : '0);
  assign steps = {1'b0, step_take[0]} + {1'b0, step_take[1]};

  // a hit on an entry that the head may step over moves it to the tail, whether or not the step waits,
  // so that the allocation does not hang on the step decision
  assign window[0] = budget != 2'd0;
  assign window[1] = budget == 2'd2;
  assign moved = (step_moved[0] && window[0] ? step_select[0] : '0) | (step_moved[1] && window[1] ? step_select[1] : '0);
  assign near_head = (window[0] ? step_select[0] : '0) | (window[1] ? step_select[1] : '0);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      step_moved[k] = 1'b0;
      for (int s = 0; s < PLANES; s++) begin
        slot_under_step[s][k] = (slot_hit[s] & step_select[k]) != '0;
        if (slot_under_step[s][k]) begin
          step_moved[k] = 1'b1;
        end
      end
    end
  end

  // the two steps fall on an even and an odd entry, so each eviction read covers half the entries
  always_comb begin
    head_odd = 1'b0;
    for (int e = 1; e < ENTRIES; e += 2) begin
      head_odd = head_odd | head[e];
    end
    parity_step[0] = head_odd;
    parity_step[1] = !head_odd;
  end

  // misses and hits under the head take tail entries in slot order
  assign tail_ahead[0] = tail;
  assign tail_ahead[1] = {tail[ENTRIES-2:0], tail[ENTRIES-1]};
  assign tail_ahead[2] = {tail[ENTRIES-3:0], tail[ENTRIES-1:ENTRIES-2]};

  always_comb begin
    allocations = '0;
    for (int s = 0; s < PLANES; s++) begin
      move[s] = (slot_under_step[s][0] && window[0]) || (slot_under_step[s][1] && window[1]);
      allocate[s] = slot_valid[s] && (slot_hit[s] == '0 || move[s]);
      allocate_select[s] = tail_ahead[allocations];
      allocations = allocations + 2'(allocate[s]);
    end
  end

  assign free_next = free - COUNT'(allocations) + COUNT'(steps);

  // a returned fill whose destination is held in an entry in use joins that entry in stage 2, on the
  // combine input of its port's union, through the slot that writes the entry or else through a spare
  // slot; the entry must not leave now, nor lie under the head unless a slot moves it
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        fill_hit[p][e] = fill_valid[p] && valid[e] && tag[e] == fill_label[p];
      end
      fill_found[p] = fill_hit[p] != '0;
      fill_leaves[p] = (fill_hit[p] & (loser_hit[0] | loser_hit[1])) != '0;
      fill_near[p] = (fill_hit[p] & near_head) != '0;
      for (int s = 0; s < PLANES; s++) begin
        fill_slot[p][s] = (slot_hit[s] & fill_hit[p]) != '0;
      end
    end
  end

  // port 0 takes the highest spare slot and port 1 the lowest, or port 0's slot for the same destination
  always_comb begin
    fill_spare = '0;
    for (int s = 0; s < PLANES; s++) begin
      if (slot_spare[s]) begin
        fill_spare[0] = PLANES'(1) << s;
      end
    end
    for (int s = PLANES - 1; s >= 0; s--) begin
      if (slot_spare[s]) begin
        fill_spare[1] = PLANES'(1) << s;
      end
    end
    fill_shared = fill_valid[0] && fill_valid[1] && fill_label[1] == fill_label[0];
    for (int p = 0; p < 2; p++) begin
      fill_target[p] = (fill_slot[p] != '0) ? fill_slot[p] : (fill_near[p] ? '0 : fill_spare[p]);
    end
    if (fill_shared) begin
      fill_target[1] = fill_target[0];
    end
    // the combine input of union p is free unless it carries a cached loser part
    for (int p = 0; p < 2; p++) begin
      fill_open[p] = fill_found[p] && !fill_leaves[p] && fill_target[p] != '0
                     && ((fill_target[p] & union_slot[p]) == '0 || loser_hit[p] == '0);
    end
    // two fills of one destination join together or not at all, so that the second one's write never
    // needs the first one's absorb to know whether the word is read
    fill_absorb[0] = fill_open[0] && (!fill_shared || fill_open[1]);
    fill_absorb[1] = fill_shared ? fill_absorb[0] : fill_open[1] && (!fill_absorb[0] || fill_target[1] != fill_target[0]);
    for (int s = 0; s < PLANES; s++) begin
      for (int p = 0; p < 2; p++) begin
        slot_fill[s][p] = fill_absorb[p] && fill_target[p][s];
      end
      slot_read[s] = slot_hit[s] | (slot_fill[s][0] ? fill_hit[0] : '0) | (slot_fill[s][1] ? fill_hit[1] : '0);
    end
  end

  // the head still steps with no beam coming, so the cache is at rest only when no step is due or reading
  assign settled = budget == 2'd0 && evict_valid == '0 && slot2_fill == '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      tag <= '0;
      head <= ENTRIES'(1);
      tail <= ENTRIES'(1);
      count <= '0;
    end else begin
      valid <= valid & ~leaving & ~stepped & ~moved;
      for (int s = 0; s < PLANES; s++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (allocate[s] && allocate_select[s][e]) begin
            valid[e] <= 1'b1;
            tag[e] <= slot_label[s];
          end
        end
      end
      case (steps)
        2'd1: head <= {head[ENTRIES-2:0], head[ENTRIES-1]};
        2'd2: head <= {head[ENTRIES-3:0], head[ENTRIES-1:ENTRIES-2]};
        default: head <= head;
      endcase
      case (allocations)
        2'd1: tail <= tail_ahead[1];
        2'd2: tail <= tail_ahead[2];
        2'd3: tail <= {tail[ENTRIES-4:0], tail[ENTRIES-1:ENTRIES-3]};
        default: tail <= tail;
      endcase
      count <= count + COUNT'(allocations) - COUNT'(steps);
    end
  end

  // selects for stage 2
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot2_valid <= '0;
      slot2_read <= '0;
      slot2_write <= '0;
      slot2_fill <= '0;
      loser2_hit <= '0;
      loser2_read <= '0;
      evict2_read <= '0;
      evict_valid <= '0;
      close2_hit <= 1'b0;
    end else begin
      slot2_fill <= slot_fill;
      for (int s = 0; s < PLANES; s++) begin
        slot2_valid[s] <= slot_valid[s] || slot_fill[s] != '0;
        slot2_read[s] <= slot_read[s];
        slot2_write[s] <= allocate[s] ? allocate_select[s] : slot_read[s];
      end
      for (int u = 0; u < 2; u++) begin
        loser2_hit[u] <= loser_hit[u] != '0;
      end
      loser2_read[0] <= loser_hit[0];
      loser2_read[1] <= loser_hit[1] | close_hit;
      for (int j = 0; j < 2; j++) begin
        evict_valid[j] <= step_take[parity_step[j]] && step_valid[parity_step[j]] && !step_moved[parity_step[j]];
        for (int i = 0; i < ENTRIES / 2; i++) begin
          evict2_read[j][i] <= step_select[parity_step[j]][2 * i + j];
        end
      end
      close2_hit <= close_hit != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < PLANES; s++) begin
      slot2_fresh[s] <= slot_read[s] == '0;
    end
    slot2_update <= slot_update;
    union2_slot <= union_slot;
    for (int j = 0; j < 2; j++) begin
      evict_label[j] <= step_label[parity_step[j]];
    end
  end

  // stage 2 reads through the registered selects
  always_comb begin
    for (int s = 0; s < PLANES; s++) begin
      slot2_old[s] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        slot2_old[s] = slot2_old[s] | (data[e] & {$bits(record_t){slot2_read[s][e]}});
      end
      if (slot2_fresh[s]) begin
        slot2_old[s] = EMPTY;
      end
    end
    loser2_part[0] = '0;
    shared_part = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      loser2_part[0] = loser2_part[0] | (data[e] & {$bits(record_t){loser2_read[0][e]}});
      shared_part = shared_part | (data[e] & {$bits(record_t){loser2_read[1][e]}});
    end
    loser2_part[1] = shared_part;
    for (int u = 0; u < 2; u++) begin
      if (!loser2_hit[u]) begin
        loser2_part[u] = EMPTY;
      end
    end
    for (int k = 0; k < 2; k++) begin
      evict_data[k] = '0;
      for (int i = 0; i < ENTRIES / 2; i++) begin
        evict_data[k] = evict_data[k] | (data[2 * i + k] & {$bits(record_t){evict2_read[k][i]}});
      end
    end
    close_data = shared_part;
    if (!close2_hit) begin
      close_data = EMPTY;
    end
  end

  // old part, merged update and the parts of its losers or returned fills in one combine
  for (genvar s = 0; s < PLANES; s++) begin : g_slot
    always_comb begin
      slot2_parts[s][0] = slot2_old[s];
      slot2_parts[s][1] = slot2_update[s];
      slot2_parts[s][2] = slot2_fill[s][0] ? fill_part[0] : union2_slot[0][s] ? loser2_part[0] : EMPTY;
      slot2_parts[s][3] = slot2_fill[s][1] ? fill_part[1] : union2_slot[1][s] ? loser2_part[1] : EMPTY;
    end

    mec_accumulator_combine u_combine (
      .part(slot2_parts[s]),
      .y(slot2_result[s])
    );
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      write_enable[e] = 1'b0;
      write_data[e] = '0;
      for (int s = 0; s < PLANES; s++) begin
        if (slot2_valid[s] && slot2_write[s][e]) begin
          write_enable[e] = 1'b1;
        end
        write_data[e] = write_data[e] | (slot2_result[s] & {$bits(record_t){slot2_valid[s] && slot2_write[s][e]}});
      end
    end
  end

  // record data on gated clocks
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    record_t entry_data;

    mec_clock_gate u_gate (
      .clk(clk),
      .enable(write_enable[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry_data <= write_data[e];
    end

    assign data[e] = entry_data;
  end

endmodule
