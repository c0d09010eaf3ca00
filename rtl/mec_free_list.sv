module mec_free_list
  import mec_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic [LABELS-1:0] free,
  output logic offer_valid,
  output logic [6:0] offer_word,
  output logic [3:0] offer_bits,
  input  logic [1:0] taken,
  output label_t [2:0] fresh,
  output logic [2:0] fresh_ok
);

  localparam int DEPTH = 16;
  localparam int WORDS = LABELS / 4;
  localparam int GROUPS = WORDS / 8;

  logic [WORDS-1:0] word_any;
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0][2:0] group_lowest;
  logic [GROUPS-1:0] group_found;
  logic [GROUPS-1:0] group_open;
  logic [GROUPS-1:0][2:0] group_word;
  logic [6:0] search;
  logic search_found;
  logic candidate_valid;
  logic candidate_offered;
  logic [6:0] candidate;
  logic [3:0] candidate_bits;
  label_t [3:0] push_label;
  logic [2:0] push_count;
  label_t [DEPTH-1:0] entries;
  logic [4:0] head_base;
  logic [1:0] head_taken;
  logic [4:0] head;
  logic [4:0] tail;
  logic [4:0] count;

  function automatic logic [3:0] lowest_of_eight(logic [7:0] bits);
    logic [1:0] low_pair;
    logic [1:0] high_pair;
    logic [1:0] pair;
    logic low_any;
    low_pair = bits[0] ? 2'd0 : bits[1] ? 2'd1 : bits[2] ? 2'd2 : 2'd3;
    high_pair = bits[4] ? 2'd0 : bits[5] ? 2'd1 : bits[6] ? 2'd2 : 2'd3;
    low_any = |bits[3:0];
    pair = low_any ? low_pair : high_pair;
    return {|bits, !low_any, pair};
  endfunction

  // the pick goes to the fifo only when the fifo has room for a whole word
  assign candidate_offered = candidate_valid && candidate_bits != '0 && count + 5'(push_count) <= 5'(DEPTH - 4)
                             && !(offer_valid && offer_word == candidate);

  // first stage: lowest free word of each group of eight, leaving out the words being
  // offered, whose labels are still free in the state. A pick that the full fifo turns
  // away is not left out, so it stays in the search. The order of the words is not
  // ascending, because the second stage skips a group whose word was just offered.
  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      word_any[w] = |free[4 * w +: 4] && !(candidate_offered && candidate == 7'(w))
                    && !(offer_valid && offer_word == 7'(w));
    end
    for (int g = 0; g < GROUPS; g++) begin
      {group_any[g], group_lowest[g]} = lowest_of_eight(word_any[8 * g +: 8]);
    end
  end

  // second stage: lowest group, leaving out the word just picked; a stale pick finds no
  // free label and is skipped
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_open[g] = group_found[g] && !(candidate_offered && candidate == {4'(g), group_word[g]});
    end
    search_found = |group_open;
    search = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_open[g]) begin
        search = {4'(g), group_word[g]};
      end
    end
  end

  // offer one word of four labels to the fifo, taken from the state a cycle later
  assign candidate_bits = free[4 * candidate +: 4];

  always_comb begin
    push_count = '0;
    push_label = '0;
    if (offer_valid) begin
      for (int i = 0; i < 4; i++) begin
        if (offer_bits[i]) begin
          push_label[push_count[1:0]] = {offer_word, 2'(i)};
          push_count = push_count + 3'd1;
        end
      end
    end
  end

  // fifo, the head moves by the labels taken in the cycle before
  assign head = head_base + 5'(head_taken);
  assign count = tail - head;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      fresh[i] = entries[head[3:0] + 4'(i)];
      fresh_ok[i] = count > 5'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_found <= '0;
      group_word <= '0;
      candidate_valid <= 1'b0;
      candidate <= '0;
      offer_valid <= 1'b0;
      offer_word <= '0;
      offer_bits <= '0;
      entries <= '0;
      head_base <= '0;
      head_taken <= '0;
      tail <= '0;
    end else begin
      group_found <= group_any;
      group_word <= group_lowest;
      candidate_valid <= search_found;
      candidate <= search;
      offer_valid <= candidate_offered;
      offer_word <= candidate;
      offer_bits <= candidate_bits;
      for (int j = 0; j < 4; j++) begin
        if (j < int'(push_count)) begin
          entries[tail[3:0] + 4'(j)] <= push_label[j];
        end
      end
      head_base <= head;
      head_taken <= taken;
      tail <= tail + 5'(push_count);
    end
  end

endmodule
