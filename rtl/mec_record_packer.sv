module mec_record_packer
  import mec_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic [1:0] union_valid,
  input  union_t [1:0] union_pair,
  input  logic [COLUMN_WIDTH-1:0] union_column,
  input  logic column_last,
  output logic emit,
  output logic [127:0] emit_data,
  output logic [10:0] emit_user,
  output logic holding,
  output logic close_clear
);

  union_t [5:0] pairs;
  logic [2:0] count;
  logic [COLUMN_WIDTH-1:0] column;
  logic ended;
  union_t [1:0] arriving;
  logic [1:0] arrivals;
  logic flush_old;
  union_t [6:0] joined;
  logic [3:0] joined_count;
  union_t [5:0] next_pairs;
  logic [2:0] next_count;
  logic [2:0] emit_count;
  union_t [5:0] emit_pairs;

  // compact the arriving pairs
  always_comb begin
    arriving = '0;
    arrivals = '0;
    if (union_valid[0]) begin
      arriving[0] = union_pair[0];
      arrivals = 2'd1;
    end
    if (union_valid[1]) begin
      arriving[arrivals[0]] = union_pair[1];
      arrivals = arrivals + 2'd1;
    end
  end

  // a seventh pair of a column's last beam is held one cycle and leaves alone
  assign flush_old = count != '0 && ended;

  always_comb begin
    joined = '0;
    for (int i = 0; i < 6; i++) begin
      joined[i] = pairs[i];
    end
    joined_count = {1'b0, count};
    if (flush_old) begin
      joined_count = '0;
    end
    for (int i = 0; i < 2; i++) begin
      if (i < 32'(arrivals)) begin
        joined[3'(joined_count) + 3'(i)] = arriving[i];
      end
    end
    joined_count = joined_count + {2'b0, arrivals};

    emit_pairs = pairs;
    emit_count = count;
    next_pairs = '0;
    next_count = '0;
    if (flush_old) begin
      next_pairs[1:0] = arriving;
      next_count = {1'b0, arrivals};
    end else if (joined_count >= 4'd6) begin
      emit_pairs = joined[5:0];
      emit_count = 3'd6;
      next_pairs[0] = joined[6];
      next_count = 3'(joined_count - 4'd6);
    end else if (column_last) begin
      emit_pairs = joined[5:0];
      emit_count = 3'(joined_count);
    end else begin
      next_pairs = joined[5:0];
      next_count = 3'(joined_count);
    end
  end

  assign emit = flush_old || joined_count >= 4'd6 || (column_last && joined_count != '0);

  always_comb begin
    emit_data = '0;
    for (int i = 0; i < 6; i++) begin
      if (3'(i) < emit_count) begin
        emit_data[18*i +: 18] = {emit_pairs[i].winner, emit_pairs[i].loser};
      end
    end
    emit_data[108 +: 12] = flush_old ? column : union_column;
    emit_user = {RECORD_MERGE, 6'd0, emit_count};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pairs <= '0;
      count <= '0;
      column <= '0;
      ended <= 1'b0;
    end else begin
      pairs <= next_pairs;
      count <= next_count;
      ended <= column_last && next_count != '0;
      if (arrivals != '0) begin
        column <= union_column;
      end
    end
  end

  // a close waits while the partial beat of a labeled column is held
  assign close_clear = !flush_old;
  assign holding = count != '0;

endmodule
