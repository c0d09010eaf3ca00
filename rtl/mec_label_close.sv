module mec_label_close
  import mec_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic [LABELS-1:0] closing,
  output logic take_valid,
  output label_t take_label,
  output logic close_valid,
  output label_t close_label,
  input  logic close_ready,
  output logic pending_any
);

  localparam int GROUPS = LABELS / 32;

  logic [LABELS-1:0] pending;
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_below;
  logic lower;
  logic send;
  logic [3:0] group_index;
  logic [31:0] group_bits;
  logic [4:0] lowest;
  logic found;
  logic more;
  logic [3:0] next_group;
  logic next_found;
  logic load;
  logic [5:0][31:0] found_tree;
  logic [5:0][31:0] two_tree;
  logic [5:0][31:0][4:0] index_tree;

  // the close taken last cycle leaves the state only now
  always_comb begin
    pending = closing;
    if (take_valid) begin
      pending[take_label] = 1'b0;
    end
  end

  // closes of the group in hand
  assign group_bits = pending[group_index * 32 +: 32];
  assign load = !close_valid || close_ready;
  assign pending_any = closing != '0;

  // lowest set bit and whether there is a second, as trees of pairs
  always_comb begin
    found_tree[0] = group_bits;
    two_tree[0] = '0;
    index_tree[0] = '0;
    for (int level = 1; level <= 5; level++) begin
      found_tree[level] = '0;
      two_tree[level] = '0;
      index_tree[level] = '0;
      for (int g = 0; g < (32 >> level); g++) begin
        found_tree[level][g] = found_tree[level - 1][2 * g] || found_tree[level - 1][2 * g + 1];
        two_tree[level][g] = two_tree[level - 1][2 * g] || two_tree[level - 1][2 * g + 1]
                             || (found_tree[level - 1][2 * g] && found_tree[level - 1][2 * g + 1]);
        if (found_tree[level - 1][2 * g]) begin
          index_tree[level][g] = index_tree[level - 1][2 * g];
        end else begin
          index_tree[level][g] = index_tree[level - 1][2 * g + 1] | 5'(1 << (level - 1));
        end
      end
    end
    found = found_tree[5][0];
    lowest = index_tree[5][0];
    more = two_tree[5][0];
  end


  // next group with a close, chosen from the other groups
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |pending[32 * g +: 32] && group_index != 4'(g);
      group_below[g] = 4'(g) < group_index;
    end
    next_found = group_any != '0;
    next_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        next_group = 4'(g);
      end
    end
  end

  // closes of a later column can arrive below the scan, so a close is sent only when it is the lowest of all
  // pending, and the scan first moves down
  assign lower = (group_any & group_below) != '0;
  assign send = found && !lower;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_index <= '0;
      close_valid <= 1'b0;
      close_label <= '0;
      take_valid <= 1'b0;
      take_label <= '0;
    end else begin
      if (close_ready) begin
        close_valid <= 1'b0;
      end
      take_valid <= load && send;
      take_label <= {group_index, lowest};
      if (load) begin
        close_valid <= send;
        close_label <= {group_index, lowest};
      end
      if ((lower || (load ? !more : !found)) && next_found) begin
        group_index <= next_group;
      end
    end
  end

  // every close leaves as the lowest pending, so each column's closes ascend
  assert property (@(posedge clk) disable iff (!reset_n)
                   load && send |-> (pending & ((LABELS'(1) << {group_index, lowest}) - 1'b1)) == '0)
    else $error("close of label %0d sent while a lower label waits to close", {group_index, lowest});

endmodule
