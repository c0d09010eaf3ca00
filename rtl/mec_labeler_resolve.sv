module mec_labeler_resolve
  import mec_pkg::*;
#(
  parameter int STORE_BEAMS = 8
) (
  input  logic clk,
  input  logic reset_n,
  input  logic flush,
  input  logic [1:0] union_valid,
  input  label_t [1:0] union_loser,
  input  label_t [1:0] union_winner,
  input  logic [1:0] write_column,
  input  logic [8:0] write_next,
  input  logic [1:0] slot_busy,
  output logic [1:0] slot_read,
  output logic [7:0] slot_address,
  input  logic [1:0][33:0] slot_data,
  input  logic [STORE_BEAMS-1:0][33:0] store_word,
  output label_t [4:0] root_query,
  input  logic [4:0] root_hit,
  output label_t [4:0] redirect_query,
  input  logic [4:0] redirect_hit,
  input  label_t [4:0] redirect_value,
  output logic insert_valid,
  output label_t insert_key,
  output label_t insert_value,
  output logic [1:0] table_read,
  output logic [1:0][6:0] table_address,
  input  logic [1:0][63:0] table_data,
  output label_t [1:0] search_label,
  input  logic [1:0] search_hit,
  input  label_t [1:0] search_parent,
  output logic [3:0] feed_count,
  output label_t [1:0][2:0] feed_word,
  input  logic [1:0] feed_pull
);

  localparam int FEED_DEPTH = 12;
  localparam int STORE_BITS = $clog2(STORE_BEAMS);
  localparam logic [7:0] STORE_FIRST = 8'(BEAMS - STORE_BEAMS);

  typedef enum logic [1:0] {
    RESOLVED = 2'd0,
    CHECK = 2'd1,
    READ = 2'd2,
    WAIT = 2'd3
  } find_state_t;

  function automatic label_t rename(label_t value, logic [1:0] valid, label_t [1:0] loser, label_t [1:0] winner);
    label_t result;
    result = value;
    for (int e = 0; e < 2; e++) begin
      if (valid[e] && value == loser[e]) begin
        result = winner[e];
      end
    end
    return result;
  endfunction

  function automatic label_t [2:0] unpack(logic [33:0] word);
    label_t [2:0] result;
    for (int p = 0; p < 3; p++) begin
      result[p] = word[11 * p +: 9];
    end
    return result;
  endfunction

  // word sequence
  logic [1:0] target;
  logic [7:0] word;
  logic sourced;
  logic [1:0] source;
  logic readable;
  logic conflict;
  logic [3:0] in_flight;
  logic offer;
  logic issue;
  logic move;
  logic advance;
  logic p4_asks;
  logic [2:0] p4_granted;
  logic [2:0] p4_grant_port;
  logic [1:0] p4_uses;
  label_t [1:0] p4_address;

  // stages
  logic p1_valid;
  logic p1_fresh;
  logic p1_parity;
  label_t [2:0] p1_held;
  label_t [2:0] p1_now;
  logic p2_valid;
  label_t [2:0] p2_label;
  logic p3_valid;
  logic [2:0] p3_done;
  label_t [2:0] p3_value;
  logic p4_valid;
  logic p4_fresh;
  logic [2:0] p4_done;
  logic [2:0] p4_defer;
  logic [2:0] p4_port;
  label_t [2:0] p4_value;
  label_t [2:0] p4_parent;
  label_t [1:0] p4_port_parent;
  label_t [1:0] p4_port_now;
  label_t [1:0] check_value;
  label_t [2:0] p4_now;
  logic p5_valid;
  find_state_t [2:0] p5_state;
  label_t [2:0] p5_value;
  label_t [2:0] p5_orig;
  logic [2:0] p5_port;
  logic [2:0] p5_chase;
  logic [2:0] p5_deep;
  logic [1:0] walk_port;
  logic p4_holds;
  logic p5_done;

  // p2 lookup
  logic [2:0] p2_done;
  label_t [2:0] p2_result;

  // p3 read assignment
  logic [2:0] p3_need;
  logic [2:0] p3_first;
  logic [2:0] p3_port;
  logic [2:0] p3_defer;
  logic [1:0] p3_uses;
  label_t [1:0] p3_address;

  // p5 checks and walk reads
  logic [2:0] p5_ok;
  logic [2:0] p5_checked;
  label_t [2:0] p5_found;
  label_t [2:0] p5_result;
  label_t [2:0] p5_renamed;
  logic p5_holds;
  logic [2:0] p5_request;
  logic [2:0] p5_granted;
  logic [2:0] p5_grant_port;
  logic [1:0] port_taken;
  logic [1:0] p5_uses;
  label_t [1:0] p5_address;

  // table ports
  label_t [1:0] port_read;
  label_t [1:0] port_parent;
  label_t [1:0] port_label;

  // lost labels repeated from the word ahead
  logic [2:0] repeat_hit;
  label_t [2:0] repeat_root;

  // feed
  label_t [FEED_DEPTH-1:0][2:0] feed;
  label_t [FEED_DEPTH-1:0][2:0] feed_next;
  label_t [FEED_DEPTH-1:0][2:0] feed_renamed;
  label_t [15:0][2:0] feed_shift;
  label_t [2:0] push_word;
  logic [3:0] feed_base;

  assign move = !p5_valid || p5_done;

  // a lost label without a port in p3 is read from p4, and p3 takes the port left over
  assign p4_asks = p4_valid && p4_defer != '0;
  assign advance = move;

  // issue of the next word
  assign source = target - 2'd1;
  assign readable = !sourced || source != write_column || {1'b0, word} < write_next;
  assign conflict = sourced && word < STORE_FIRST && slot_busy[source[0]];
  assign in_flight = feed_count + 4'(p1_valid) + 4'(p2_valid) + 4'(p3_valid) + 4'(p4_valid) + 4'(p5_valid);
  assign offer = !flush && readable && !conflict && in_flight < 4'(FEED_DEPTH);
  assign issue = advance && offer;

  // the read goes out before the move is known and is repeated if the pipeline waits
  always_comb begin
    slot_read = '0;
    slot_address = word;
    if (offer && sourced && word < STORE_FIRST) begin
      slot_read[source[0]] = 1'b1;
    end
  end

  // slot data, held while the pipeline waits
  assign p1_now = p1_fresh ? unpack(slot_data[p1_parity]) : p1_held;

  // root map and redirect list
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      root_query[i] = p2_label[i];
      redirect_query[i] = p2_label[i];
    end
    for (int k = 0; k < 2; k++) begin
      root_query[3 + k] = check_value[k];
      redirect_query[3 + k] = check_value[k];
    end
    for (int i = 0; i < 3; i++) begin
      p2_done[i] = 1'b1;
      if (p2_label[i] == LABEL_NONE || root_hit[i]) begin
        p2_result[i] = rename(p2_label[i], union_valid, union_loser, union_winner);
      end else if (redirect_hit[i]) begin
        p2_result[i] = redirect_value[i];
      end else begin
        p2_done[i] = 1'b0;
        p2_result[i] = p2_label[i];
      end
    end
  end

  // ports held by walks, then the lost labels that p3 left to p4
  always_comb begin
    walk_port = '0;
    p4_holds = 1'b0;
    for (int i = 0; i < 3; i++) begin
      if (p5_valid && p5_deep[i] && (p5_state[i] == WAIT || (p5_state[i] == CHECK && p5_chase[i]))) begin
        walk_port[p5_port[i]] = 1'b1;
      end
      if (p5_valid && (p5_state[i] == READ || p5_state[i] == WAIT)) begin
        p4_holds = 1'b1;
      end
    end
    p4_granted = '0;
    p4_grant_port = '0;
    p4_uses = '0;
    p4_address = '0;
    if (!p4_holds && p4_asks) begin
      for (int i = 0; i < 3; i++) begin
        if (p4_defer[i] && !p4_uses[0] && !walk_port[0]) begin
          p4_granted[i] = 1'b1;
          p4_grant_port[i] = 1'b0;
          p4_uses[0] = 1'b1;
          p4_address[0] = p4_value[i];
        end else if (p4_defer[i] && !p4_uses[1] && !walk_port[1]) begin
          p4_granted[i] = 1'b1;
          p4_grant_port[i] = 1'b1;
          p4_uses[1] = 1'b1;
          p4_address[1] = p4_value[i];
        end
      end
    end
  end

  // table reads for lost labels, equal labels share a read
  always_comb begin
    p3_need = {3{p3_valid}} & ~p3_done;
    p3_first[0] = p3_need[0];
    p3_first[1] = p3_need[1] && !(p3_need[0] && p3_value[1] == p3_value[0]);
    p3_first[2] = p3_need[2] && !(p3_need[0] && p3_value[2] == p3_value[0]) && !(p3_need[1] && p3_value[2] == p3_value[1]);
    p3_port = '0;
    p3_defer = '0;
    p3_uses = '0;
    p3_address = '0;
    for (int i = 0; i < 3; i++) begin
      if (p3_first[i]) begin
        if (!p3_uses[0] && !p4_uses[0] && !walk_port[0]) begin
          p3_port[i] = 1'b0;
          p3_uses[0] = 1'b1;
          p3_address[0] = p3_value[i];
        end else if (!p3_uses[1] && !p4_uses[1] && !walk_port[1]) begin
          p3_port[i] = 1'b1;
          p3_uses[1] = 1'b1;
          p3_address[1] = p3_value[i];
        end else begin
          p3_defer[i] = 1'b1;
        end
      end
    end
    if (p3_need[1] && !p3_first[1]) begin
      p3_port[1] = p3_port[0];
      p3_defer[1] = p3_defer[0];
    end
    if (p3_need[2] && !p3_first[2]) begin
      if (p3_need[0] && p3_value[2] == p3_value[0]) begin
        p3_port[2] = p3_port[0];
        p3_defer[2] = p3_defer[0];
      end else begin
        p3_port[2] = p3_port[1];
        p3_defer[2] = p3_defer[1];
      end
    end
  end

  // parents of the reads issued last cycle
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      port_parent[k] = search_hit[k] ? search_parent[k] : table_data[k][16 * port_read[k][1:0] +: 9];
    end
    for (int i = 0; i < 3; i++) begin
      p4_now[i] = p4_fresh ? port_parent[p4_port[i]] : p4_parent[i];
    end
    for (int k = 0; k < 2; k++) begin
      p4_port_now[k] = p4_fresh ? port_parent[k] : p4_port_parent[k];
    end
  end

  // checks of parents; a parent that is neither a root nor listed is read in turn, and a
  // walk reads each parent as it returns, so that a hop takes one cycle
  always_comb begin
    p5_holds = 1'b0;
    for (int i = 0; i < 3; i++) begin
      p5_checked[i] = 1'b0;
      p5_renamed[i] = rename(p5_value[i], union_valid, union_loser, union_winner);
      p5_found[i] = p5_renamed[i];
      case (p5_state[i])
        RESOLVED: p5_checked[i] = 1'b1;
        CHECK: begin
          if (root_hit[3 + int'(p5_port[i])]) begin
            p5_checked[i] = 1'b1;
          end else if (redirect_hit[3 + int'(p5_port[i])]) begin
            p5_checked[i] = 1'b1;
            p5_found[i] = redirect_value[3 + int'(p5_port[i])];
          end
        end
        default: p5_holds = 1'b1;
      endcase
    end
    p5_holds = p5_holds && p5_valid;

    // a parent that is another lost label of the word takes that label's root once it is checked,
    // so a label that lost to its neighbour costs no walk
    for (int i = 0; i < 3; i++) begin
      p5_ok[i] = p5_checked[i];
      p5_result[i] = p5_found[i];
      for (int j = 0; j < 3; j++) begin
        if (j != i && !p5_checked[i] && p5_state[i] == CHECK && p5_checked[j]
            && p5_value[i] == p5_orig[j]) begin
          p5_ok[i] = 1'b1;
          p5_result[i] = p5_found[j];
        end
      end
    end
    p5_done = p5_valid && (&p5_ok);
    for (int i = 0; i < 3; i++) begin
      p5_request[i] = p5_valid && (p5_state[i] == READ || (p5_state[i] == CHECK && !p5_chase[i]));
    end
    if (p5_holds) begin
      port_taken = walk_port;
    end else begin
      port_taken = p4_uses | p3_uses | walk_port;
    end
    p5_granted = '0;
    p5_grant_port = '0;
    p5_uses = '0;
    p5_address = '0;
    for (int i = 0; i < 3; i++) begin
      if (p5_request[i]) begin
        if (!port_taken[0] && !p5_uses[0]) begin
          p5_granted[i] = 1'b1;
          p5_grant_port[i] = 1'b0;
          p5_uses[0] = 1'b1;
          p5_address[0] = p5_value[i];
        end else if (!port_taken[1] && !p5_uses[1]) begin
          p5_granted[i] = 1'b1;
          p5_grant_port[i] = 1'b1;
          p5_uses[1] = 1'b1;
          p5_address[1] = p5_value[i];
        end
      end
    end
  end

  // table ports and write queue search
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      table_read[k] = 1'b0;
      port_label[k] = p5_address[k];
      if (walk_port[k]) begin
        table_read[k] = 1'b1;
        port_label[k] = port_parent[k];
      end else if (!p5_holds && p4_uses[k]) begin
        table_read[k] = 1'b1;
        port_label[k] = p4_address[k];
      end else if (!p5_holds && p3_uses[k]) begin
        table_read[k] = 1'b1;
        port_label[k] = p3_address[k];
      end else if (p5_uses[k]) begin
        table_read[k] = 1'b1;
      end
      table_address[k] = port_label[k][8:2];
      search_label[k] = port_read[k];
    end
  end

  // cache a resolved lost label
  always_comb begin
    insert_valid = 1'b0;
    insert_key = '0;
    insert_value = '0;
    for (int i = 2; i >= 0; i--) begin
      if (p5_valid && p5_state[i] == CHECK && p5_ok[i]) begin
        insert_valid = 1'b1;
        insert_key = p5_orig[i];
        insert_value = p5_result[i];
      end
    end
  end

  // consecutive words often hold the same lost label, so take the result of the word ahead
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      repeat_hit[i] = 1'b0;
      repeat_root[i] = '0;
      for (int j = 0; j < 3; j++) begin
        if (p5_valid && p5_orig[j] == p4_value[i]) begin
          repeat_hit[i] = 1'b1;
          repeat_root[i] = push_word[j];
        end
      end
    end
  end

  // feed of resolved words, renamed by every union. The shift reads a copy of 16 words,
  // empty above the feed, so that no select falls outside it.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      push_word[i] = p5_result[i];
    end
    for (int j = 0; j < FEED_DEPTH; j++) begin
      for (int i = 0; i < 3; i++) begin
        feed_renamed[j][i] = rename(feed[j][i], union_valid, union_loser, union_winner);
      end
    end
    feed_shift = {(3 * 16){LABEL_NONE}};
    feed_shift[FEED_DEPTH-1:0] = feed_renamed;
    feed_base = feed_count - 4'(feed_pull);
    for (int j = 0; j < FEED_DEPTH; j++) begin
      feed_next[j] = feed_shift[4'(j) + 4'(feed_pull)];
      if (p5_done && 4'(j) == feed_base) begin
        feed_next[j] = push_word;
      end
    end
    feed_word = feed_renamed[1:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      target <= reset_n ? write_column : 2'd0;
      word <= 8'd2;
      sourced <= 1'b0;
      p1_valid <= 1'b0;
      p1_fresh <= 1'b0;
      p1_parity <= 1'b0;
      p1_held <= '0;
      p2_valid <= 1'b0;
      p2_label <= '0;
      p3_valid <= 1'b0;
      p3_done <= '0;
      p3_value <= '0;
      p4_valid <= 1'b0;
      p4_fresh <= 1'b0;
      p4_done <= '0;
      p4_defer <= '0;
      p4_port <= '0;
      p4_value <= '0;
      p4_parent <= '0;
      p4_port_parent <= '0;
      check_value <= '0;
      p5_valid <= 1'b0;
      p5_state <= {3{RESOLVED}};
      p5_value <= '0;
      p5_orig <= '0;
      p5_port <= '0;
      p5_chase <= '0;
      p5_deep <= '0;
      port_read <= '0;
      feed <= '0;
      feed_count <= '0;
    end else begin
      // word sequence
      if (issue) begin
        word <= word + 8'd1;
        if (word == 8'd255) begin
          target <= target + 2'd1;
          sourced <= 1'b1;
        end
      end

      // table port records
      port_read <= port_label;

      // feed
      feed <= feed_next;
      feed_count <= feed_base + 4'(p5_done);

      if (advance) begin
        // p0 to p1
        p1_valid <= issue;
        p1_fresh <= issue && sourced && word < STORE_FIRST;
        p1_parity <= source[0];
        if (!sourced) begin
          p1_held <= {3{LABEL_NONE}};
        end else begin
          p1_held <= unpack(store_word[word[STORE_BITS-1:0]]);
        end

        // p1 to p2
        p2_valid <= p1_valid;
        p2_label <= p1_now;

        // p2 to p3
        p3_valid <= p2_valid;
        p3_done <= p2_done;
        for (int i = 0; i < 3; i++) begin
          p3_value[i] <= p2_result[i];
        end

        // p3 to p4
        p4_valid <= p3_valid;
        p4_fresh <= p3_valid && p3_uses != '0;
        p4_done <= p3_done;
        p4_defer <= p3_defer;
        p4_port <= p3_port;
        for (int i = 0; i < 3; i++) begin
          p4_value[i] <= p3_done[i] ? rename(p3_value[i], union_valid, union_loser, union_winner) : p3_value[i];
        end
      end else begin
        // hold, keeping late data and renaming resolved labels
        if (p1_fresh) begin
          p1_held <= p1_now;
          p1_fresh <= 1'b0;
        end
        for (int i = 0; i < 3; i++) begin
          if (p3_done[i]) begin
            p3_value[i] <= rename(p3_value[i], union_valid, union_loser, union_winner);
          end
        end
        if (move) begin
          p4_valid <= 1'b0;
          p4_fresh <= 1'b0;
        end else begin
          for (int i = 0; i < 3; i++) begin
            if (p4_done[i]) begin
              p4_value[i] <= rename(p4_value[i], union_valid, union_loser, union_winner);
            end
          end
          if (p4_fresh) begin
            p4_parent <= p4_now;
            p4_port_parent <= p4_port_now;
            p4_fresh <= 1'b0;
          end
        end
      end

      if (move) begin
        // p4 to p5, parents checked by port
        p5_valid <= p4_valid;
        p5_chase <= '0;
        p5_deep <= '0;
        check_value <= p4_port_now;
        for (int i = 0; i < 3; i++) begin
          p5_orig[i] <= p4_value[i];
          p5_port[i] <= p4_defer[i] ? p4_grant_port[i] : p4_port[i];
          if (p4_done[i]) begin
            p5_state[i] <= RESOLVED;
            p5_value[i] <= rename(p4_value[i], union_valid, union_loser, union_winner);
          end else if (repeat_hit[i]) begin
            p5_state[i] <= RESOLVED;
            p5_value[i] <= repeat_root[i];
          end else if (p4_defer[i]) begin
            p5_state[i] <= p4_granted[i] ? WAIT : READ;
            p5_value[i] <= p4_value[i];
          end else begin
            p5_state[i] <= CHECK;
            p5_value[i] <= p4_now[i];
          end
        end
      end else begin
        for (int i = 0; i < 3; i++) begin
          case (p5_state[i])
            RESOLVED: p5_value[i] <= p5_renamed[i];
            CHECK: begin
              if (p5_ok[i]) begin
                p5_state[i] <= RESOLVED;
                p5_value[i] <= p5_result[i];
              end else if (p5_chase[i]) begin
                p5_value[i] <= port_parent[p5_port[i]];
                check_value[p5_port[i]] <= port_parent[p5_port[i]];
              end else if (p5_granted[i]) begin
                p5_deep[i] <= 1'b1;
                p5_state[i] <= WAIT;
                p5_port[i] <= p5_grant_port[i];
              end else begin
                p5_state[i] <= READ;
                p5_deep[i] <= 1'b1;
              end
            end
            READ: begin
              if (p5_granted[i]) begin
                p5_state[i] <= WAIT;
                p5_port[i] <= p5_grant_port[i];
              end
            end
            default: begin
              p5_state[i] <= CHECK;
              p5_value[i] <= port_parent[p5_port[i]];
              check_value[p5_port[i]] <= port_parent[p5_port[i]];
              p5_chase[i] <= p5_deep[i];
            end
          endcase
        end
      end
    end
  end

endmodule
