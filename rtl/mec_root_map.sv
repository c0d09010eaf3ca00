module mec_root_map
  import mec_pkg::*;
#(
  parameter int QUERIES = 5
) (
  input  logic clk,
  input  logic reset_n,
  input  label_t [QUERIES-1:0] query,
  output logic [QUERIES-1:0] hit,
  input  logic [2:0] mark_valid,
  input  label_t [2:0] mark_label,
  input  logic [1:0] loser_valid,
  input  label_t [1:0] loser_label,
  input  logic column_end,
  input  logic frame_end,
  input  logic free_valid,
  input  label_t free_label,
  input  logic offer_valid,
  input  logic [6:0] offer_word,
  input  logic [3:0] offer_bits,
  input  logic close_valid,
  input  label_t close_label,
  output logic [LABELS-1:0] free,
  output logic [LABELS-1:0] closing
);

  localparam int HIGH = LABELS / 8;

  // per label: root bit, state and column member bit
  //   root 1, state 10: live root (member bit: seen in this column)
  //   root 0, state 10: free, 11: taken (offered, or closed and not yet returned)
  //   root 0, state 11 with member bit set: waiting to be closed
  //   root 0, state 00: lost in this column, 01: lost in the column before
  logic [LABELS-1:0] root;
  logic [LABELS-1:0][1:0] state;
  logic [LABELS-1:0] member;
  logic [LABELS-1:0] settled;
  logic [QUERIES-1:0][LABEL_WIDTH:0][LABELS-1:0] lookup;

  // predecoded ports, high part 6 bits and low part 3 bits
  logic [2:0][HIGH-1:0] mark_high;
  logic [2:0][7:0] mark_low;
  logic [1:0][HIGH-1:0] loser_high;
  logic [1:0][7:0] loser_low;
  logic [HIGH-1:0] free_high;
  logic [7:0] free_low;
  logic [HIGH-1:0] close_high;
  logic [7:0] close_low;
  logic [LABELS/4-1:0] offer_select;

  logic [LABELS-1:0] mark;
  logic [LABELS-1:0] lose;
  logic [LABELS-1:0] release_label;
  logic [LABELS-1:0] take_close;
  logic [LABELS-1:0] take_free;

  // a query hits every label that has not lost, so a root resolves to itself. The roots
  // closed at a frame end hit too, because the next frame's first column still resolves
  // their words and their table entries are stale.
  always_comb begin
    for (int q = 0; q < QUERIES; q++) begin
      lookup[q][0] = settled;
      for (int level = 1; level <= LABEL_WIDTH; level++) begin
        lookup[q][level] = '0;
        for (int k = 0; k < (LABELS >> level); k++) begin
          lookup[q][level][k] = query[q][level - 1] ? lookup[q][level - 1][2 * k + 1] : lookup[q][level - 1][2 * k];
        end
      end
      hit[q] = lookup[q][LABEL_WIDTH][0];
    end
  end

  // shared decoders
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      for (int h = 0; h < HIGH; h++) begin
        mark_high[p][h] = mark_label[p][8:3] == 6'(h);
      end
      for (int l = 0; l < 8; l++) begin
        mark_low[p][l] = mark_valid[p] && mark_label[p][2:0] == 3'(l);
      end
    end
    for (int p = 0; p < 2; p++) begin
      for (int h = 0; h < HIGH; h++) begin
        loser_high[p][h] = loser_label[p][8:3] == 6'(h);
      end
      for (int l = 0; l < 8; l++) begin
        loser_low[p][l] = loser_valid[p] && loser_label[p][2:0] == 3'(l);
      end
    end
    for (int h = 0; h < HIGH; h++) begin
      free_high[h] = free_label[8:3] == 6'(h);
      close_high[h] = close_label[8:3] == 6'(h);
    end
    for (int l = 0; l < 8; l++) begin
      free_low[l] = free_valid && free_label[2:0] == 3'(l);
      close_low[l] = close_valid && close_label[2:0] == 3'(l);
    end
    for (int w = 0; w < LABELS / 4; w++) begin
      offer_select[w] = offer_valid && offer_word == 7'(w);
    end
    for (int k = 0; k < LABELS; k++) begin
      mark[k] = (mark_high[0][k / 8] && mark_low[0][k % 8]) || (mark_high[1][k / 8] && mark_low[1][k % 8])
                || (mark_high[2][k / 8] && mark_low[2][k % 8]);
      lose[k] = (loser_high[0][k / 8] && loser_low[0][k % 8]) || (loser_high[1][k / 8] && loser_low[1][k % 8]);
      release_label[k] = free_high[k / 8] && free_low[k % 8];
      take_close[k] = close_high[k / 8] && close_low[k % 8];
      take_free[k] = offer_select[k / 4] && offer_bits[k % 4];
    end
  end

  // state views for the finds, the free list and the close scan
  always_comb begin
    for (int k = 0; k < LABELS; k++) begin
      settled[k] = state[k][1];
      free[k] = !root[k] && state[k] == 2'b10;
      closing[k] = !root[k] && state[k] == 2'b11 && member[k];
    end
  end

  // a loser at the column end already counts as lost in the column before; at a frame
  // end every root closes, members or not
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      root <= '0;
      member <= '0;
      for (int k = 0; k < LABELS; k++) begin
        state[k] <= k == LABELS - 1 ? 2'b11 : 2'b10;
      end
    end else begin
      for (int k = 0; k < LABELS; k++) begin
        if (lose[k]) begin
          root[k] <= 1'b0;
          state[k] <= column_end ? 2'b01 : 2'b00;
          member[k] <= 1'b0;
        end else if (take_close[k]) begin
          member[k] <= 1'b0;
        end else if (mark[k]) begin
          root[k] <= 1'b1;
          state[k] <= 2'b10;
          member[k] <= 1'b1;
        end else if (root[k]) begin
          if (column_end) begin
            member[k] <= 1'b0;
            if (!member[k] || frame_end) begin
              root[k] <= 1'b0;
              state[k] <= 2'b11;
              member[k] <= 1'b1;
            end
          end
        end else if (column_end && !state[k][1]) begin
          state[k] <= state[k][0] ? 2'b10 : 2'b01;
        end else if (release_label[k]) begin
          state[k] <= 2'b10;
        end else if (take_free[k]) begin
          state[k] <= 2'b11;
        end
      end
    end
  end

endmodule
