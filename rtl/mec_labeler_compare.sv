module mec_labeler_compare
  import mec_pkg::*;
(
  input  label_t [11:0] candidate,
  input  logic [11:0] candidate_ok,
  input  logic [2:0][11:0] link,
  input  logic [2:0] return_ok,
  input  label_t [8:0] entering,
  input  logic [1:0] commit_valid,
  input  label_t [1:0] commit_loser,
  input  label_t [1:0] commit_winner,
  input  label_t [2:0] fresh,
  input  logic [2:0] fresh_ok,
  output label_t [2:0] label,
  output logic [1:0] taken,
  output logic [1:0] unlabeled,
  output logic [11:0] loser,
  output label_t [11:0] winner_of,
  output label_t [5:0] renamed,
  output label_t [8:0] renamed_entering
);

  logic [2:0][11:0] linked;
  logic [11:0][11:0] same;
  logic [11:0][11:0] not_above;
  logic [2:0][11:0] reach;
  logic [2:0][2:0] share;
  logic [2:0][2:0] group;
  logic [2:0][11:0] member;
  logic [2:0][11:0] minimum;
  logic [11:0] member_any;
  logic [2:0] rooted;
  logic [2:0] rooted_alone;
  logic [2:0][11:0] below;
  logic [2:0][11:0] own_minimum;
  label_t [2:0] own_value;
  logic [2:0][2:0] not_after;
  logic [2:0][2:0] pick;
  label_t [2:0] winner;
  logic [2:0][11:0] in_group;
  logic [2:0][8:0] reach_entering;
  logic [2:0][8:0] in_group_entering;
  logic [8:0][1:0] entering_lost;
  logic [8:0][11:0] entering_same;
  logic [1:0][11:0] winner_same;
  label_t [8:0] entering_now;
  logic [11:0] smallest;
  logic [11:0] repeated;
  logic [2:0] need;
  logic [2:0][1:0] slot;
  logic [2:0] granted;
  label_t [3:0] offered;
  logic [3:0] offered_ok;

  // usable links
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      linked[p] = link[p] & candidate_ok & {12{return_ok[p]}};
    end
  end

  // pairwise order
  always_comb begin
    for (int i = 0; i < 12; i++) begin
      same[i][i] = 1'b1;
      not_above[i][i] = 1'b1;
      for (int j = i + 1; j < 12; j++) begin
        same[i][j] = candidate[i] == candidate[j];
        not_above[i][j] = candidate[i] <= candidate[j];
        same[j][i] = same[i][j];
        not_above[j][i] = !not_above[i][j] || same[i][j];
      end
    end
  end

  // entering words with the unions leaving this cycle already applied
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < 12; j++) begin
        winner_same[c][j] = commit_winner[c] == candidate[j];
      end
    end
    for (int e = 0; e < 9; e++) begin
      for (int c = 0; c < 2; c++) begin
        entering_lost[e][c] = commit_valid[c] && entering[e] == commit_loser[c];
      end
      for (int j = 0; j < 12; j++) begin
        if (entering_lost[e][1]) begin
          entering_same[e][j] = winner_same[1][j];
        end else if (entering_lost[e][0]) begin
          entering_same[e][j] = winner_same[0][j];
        end else begin
          entering_same[e][j] = entering[e] == candidate[j];
        end
      end
      if (entering_lost[e][1]) begin
        entering_now[e] = commit_winner[1];
      end else if (entering_lost[e][0]) begin
        entering_now[e] = commit_winner[0];
      end else begin
        entering_now[e] = entering[e];
      end
    end
  end

  // values reached by each return
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      for (int k = 0; k < 12; k++) begin
        reach[p][k] = |(linked[p] & same[k]);
      end
      for (int e = 0; e < 9; e++) begin
        reach_entering[p][e] = |(linked[p] & entering_same[e]);
      end
    end
  end

  // returns sharing a root
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      for (int q = 0; q < 3; q++) begin
        share[p][q] = |(linked[p] & reach[q]);
      end
    end
    for (int p = 0; p < 3; p++) begin
      for (int q = 0; q < 3; q++) begin
        group[p][q] = (p == q) | share[p][q] | (share[p][3 - p - q] & share[3 - p - q][q]);
      end
    end
  end

  // smallest root reached by each return, found beside the grouping
  always_comb begin
    for (int q = 0; q < 3; q++) begin
      rooted_alone[q] = |linked[q];
      for (int k = 0; k < 12; k++) begin
        below[q][k] = &(~linked[q] | not_above[k]);
        own_minimum[q][k] = linked[q][k] & below[q][k];
      end
      own_value[q] = '0;
      for (int k = 0; k < 12; k++) begin
        own_value[q] = own_value[q] | (candidate[k] & {LABEL_WIDTH{own_minimum[q][k]}});
      end
    end
    for (int q = 0; q < 3; q++) begin
      for (int r = 0; r < 3; r++) begin
        not_after[q][r] = |(own_minimum[q] & below[r]);
      end
    end
  end

  // smallest root of each group, from the three returns' own smallest roots
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      member[p] = '0;
      for (int q = 0; q < 3; q++) begin
        member[p] = member[p] | (linked[q] & {12{group[p][q]}});
      end
      rooted[p] = |(group[p] & rooted_alone);
      winner[p] = '0;
      for (int q = 0; q < 3; q++) begin
        pick[p][q] = group[p][q] & rooted_alone[q];
        for (int r = 0; r < 3; r++) begin
          if (r != q) begin
            pick[p][q] = pick[p][q] & (!group[p][r] | !rooted_alone[r] | not_after[q][r]);
          end
        end
        winner[p] = winner[p] | (own_value[q] & {LABEL_WIDTH{pick[p][q]}});
      end
      for (int k = 0; k < 12; k++) begin
        minimum[p][k] = member[p][k];
        for (int r = 0; r < 3; r++) begin
          minimum[p][k] = minimum[p][k] & (!group[p][r] | below[r][k]);
        end
      end
    end
  end

  // one union per losing root
  always_comb begin
    member_any = member[0] | member[1] | member[2];
    for (int k = 0; k < 12; k++) begin
      winner_of[k] = '0;
      for (int p = 0; p < 3; p++) begin
        winner_of[k] = winner_of[k] | (winner[p] & {LABEL_WIDTH{member[p][k]}});
      end
    end
    for (int k = 0; k < 12; k++) begin
      smallest[k] = minimum[0][k] | minimum[1][k] | minimum[2][k];
      repeated[k] = 1'b0;
      for (int j = 0; j < k; j++) begin
        repeated[k] = repeated[k] | (member_any[j] & same[j][k]);
      end
      loser[k] = member_any[k] & !smallest[k] & !repeated[k];
    end
  end

  // rename held labels to the winners
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      for (int k = 0; k < 12; k++) begin
        in_group[p][k] = |(group[p] & {reach[2][k], reach[1][k], reach[0][k]});
      end
      for (int e = 0; e < 9; e++) begin
        in_group_entering[p][e] = |(group[p] & {reach_entering[2][e], reach_entering[1][e], reach_entering[0][e]});
      end
    end
    for (int k = 0; k < 6; k++) begin
      if (in_group[0][k + 3]) begin
        renamed[k] = winner[0];
      end else if (in_group[1][k + 3]) begin
        renamed[k] = winner[1];
      end else if (in_group[2][k + 3]) begin
        renamed[k] = winner[2];
      end else begin
        renamed[k] = candidate[k + 3];
      end
    end
    for (int e = 0; e < 9; e++) begin
      if (in_group_entering[0][e]) begin
        renamed_entering[e] = winner[0];
      end else if (in_group_entering[1][e]) begin
        renamed_entering[e] = winner[1];
      end else if (in_group_entering[2][e]) begin
        renamed_entering[e] = winner[2];
      end else begin
        renamed_entering[e] = entering_now[e];
      end
    end
  end

  // new labels in plane order, with a fourth entry that is never selected, so that the
  // selects stay in range
  always_comb begin
    offered = {LABEL_NONE, fresh};
    offered_ok = {1'b0, fresh_ok};
    need = return_ok & ~rooted;
    slot[0] = 2'd0;
    slot[1] = {1'b0, need[0]};
    slot[2] = 2'(need[0]) + 2'(need[1]);
    for (int p = 0; p < 3; p++) begin
      granted[p] = need[p] & offered_ok[slot[p]];
      if (!return_ok[p]) begin
        label[p] = LABEL_NONE;
      end else if (rooted[p]) begin
        label[p] = winner[p];
      end else if (granted[p]) begin
        label[p] = offered[slot[p]];
      end else begin
        label[p] = LABEL_NONE;
      end
    end
    taken = 2'(granted[0]) + 2'(granted[1]) + 2'(granted[2]);
    unlabeled = 2'(need[0] & !granted[0]) + 2'(need[1] & !granted[1]) + 2'(need[2] & !granted[2]);
  end

endmodule
