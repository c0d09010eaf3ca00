module mec_accumulator_merge
  import mec_pkg::*;
(
  input  logic beam_valid,
  input  labeled_t beam,
  input  logic [1:0] union_valid,
  input  union_t [1:0] union_pair,
  output logic [PLANES-1:0] slot_valid,
  output label_t [PLANES-1:0] slot_label,
  output record_t [PLANES-1:0] slot_update,
  output logic [1:0][PLANES-1:0] union_slot,
  output logic [PLANES-1:0] slot_spare
);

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

  logic [PLANES-1:0] update_valid;
  record_t [PLANES-1:0] single;
  logic [PLANES-1:0][PLANES-1:0] same;
  logic [PLANES-1:0] first;
  record_t [PLANES-1:0][3:0] part;
  record_t [PLANES-1:0] merged;

  for (genvar p = 0; p < PLANES; p++) begin : g_plane
    assign update_valid[p] = beam_valid && beam.label[p] != LABEL_NONE;

    mec_record_single u_single (
      .range(beam.beam.data[p].range),
      .intensity(beam.beam.data[p].intensity),
      .class_code(beam.beam.class_code[p]),
      .beam(beam.beam.beam),
      .column(beam.beam.column),
      .record(single[p])
    );
  end

  // planes of one label merge into the slot of the lowest
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      first[p] = update_valid[p];
      for (int q = 0; q < PLANES; q++) begin
        same[p][q] = update_valid[q] && beam.label[q] == beam.label[p];
        if (q < p && same[p][q]) begin
          first[p] = 1'b0;
        end
      end
    end
  end

  for (genvar p = 0; p < PLANES; p++) begin : g_slot
    always_comb begin
      for (int q = 0; q < PLANES; q++) begin
        part[p][q] = same[p][q] ? single[q] : EMPTY;
      end
      part[p][3] = EMPTY;
    end

    mec_accumulator_combine u_merge (
      .part(part[p]),
      .y(merged[p])
    );
  end

  // unions alone bring their winners as slots with nothing to add
  always_comb begin
    if (beam_valid) begin
      slot_valid = first;
      slot_label = beam.label;
      slot_update = merged;
    end else begin
      slot_valid[0] = union_valid[0];
      slot_valid[1] = union_valid[1] && !(union_valid[0] && union_pair[0].winner == union_pair[1].winner);
      slot_valid[2] = 1'b0;
      slot_label[0] = union_pair[0].winner;
      slot_label[1] = union_pair[1].winner;
      slot_label[2] = LABEL_NONE;
      slot_update = {PLANES{EMPTY}};
    end
  end

  // a slot without a label of its own carries the empty update, so a returned fill may use it
  assign slot_spare = ~slot_valid & ~update_valid;

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      for (int s = 0; s < PLANES; s++) begin
        union_slot[u][s] = union_valid[u] && slot_valid[s] && slot_label[s] == union_pair[u].winner;
      end
    end
  end

endmodule
