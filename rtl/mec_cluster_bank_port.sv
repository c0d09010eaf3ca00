module mec_cluster_bank_port
  import mec_pkg::*;
#(
  parameter int WRITE_DEPTH = 8,
  parameter int READ_DEPTH = 16,
  parameter int INDEX = 4
) (
  input  logic clk,
  input  logic reset_n,
  input  logic [3:0] write_push,
  input  logic [3:0][7:0] write_address,
  input  logic [3:0] write_need_read,
  input  record_t [3:0] write_data,
  input  logic [2:0] read_push,
  input  logic [2:0] read_fill,
  input  logic [2:0][7:0] read_address,
  input  logic [2:0][INDEX-1:0] read_index,
  input  logic fill_room,
  input  record_t close_part,
  output logic [INDEX-1:0] read_head_index,
  output logic [$clog2(WRITE_DEPTH):0] write_count,
  output logic [$clog2(READ_DEPTH):0] read_count,
  output logic ce,
  output logic we,
  output logic [7:0] address,
  output record_t bank_write_data,
  input  record_t bank_read_data,
  output logic fill_done,
  output logic close_done,
  output logic [INDEX-1:0] done_index,
  output record_t done_data,
  output record_t fill_part,
  output logic idle
);

  localparam int WRITE_WIDTH = 8 + 1 + $bits(record_t);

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
  localparam int READ_WIDTH = 1 + 8 + INDEX;

  // queues
  logic [3:0][WRITE_WIDTH-1:0] write_push_data;
  logic [2:0][READ_WIDTH-1:0] read_push_data;
  logic write_head_valid;
  logic [WRITE_WIDTH-1:0] write_head;
  logic [WRITE_DEPTH-1:0] write_occupied;
  logic [WRITE_DEPTH-1:0][WRITE_WIDTH-1:0] write_entries;
  logic read_head_valid;
  logic [READ_WIDTH-1:0] read_head;
  logic [7:0] write_head_address;
  logic write_head_need_read;
  record_t write_head_data;
  logic read_head_fill;
  logic [7:0] read_head_address;

  // read, combine and write in progress
  logic pending_valid;
  logic pending_merge;
  logic pending_fill;
  logic [7:0] pending_address;
  logic [INDEX-1:0] pending_index;
  record_t pending_update;
  logic merge_valid;
  logic [7:0] merge_address;
  record_t merge_result;
  record_t merged;

  logic read_blocked;
  logic write_blocked;
  logic issue_read;
  logic issue_write;
  logic issue_merge_read;

  for (genvar k = 0; k < 4; k++) begin : g_write_push
    assign write_push_data[k] = {write_address[k], write_need_read[k], write_data[k]};
  end

  for (genvar k = 0; k < 3; k++) begin : g_read_push
    assign read_push_data[k] = {read_fill[k], read_address[k], read_index[k]};
  end

  mec_accumulator_push_queue #(
    .WIDTH(WRITE_WIDTH),
    .DEPTH(WRITE_DEPTH),
    .PUSHES(4)
  ) u_writes (
    .clk(clk),
    .reset_n(reset_n),
    .push(write_push),
    .push_data(write_push_data),
    .pop(issue_write || issue_merge_read),
    .head_valid(write_head_valid),
    .head(write_head),
    .count(write_count),
    .occupied(write_occupied),
    .entries(write_entries)
  );

  mec_accumulator_push_queue #(
    .WIDTH(READ_WIDTH),
    .DEPTH(READ_DEPTH),
    .PUSHES(3)
  ) u_reads (
    .clk(clk),
    .reset_n(reset_n),
    .push(read_push),
    .push_data(read_push_data),
    .pop(issue_read),
    .head_valid(read_head_valid),
    .head(read_head),
    .count(read_count),
    .occupied(),
    .entries()
  );

  assign {write_head_address, write_head_need_read, write_head_data} = write_head;
  assign {read_head_fill, read_head_address, read_head_index} = read_head;

  // a read waits for every queued or unfinished write of its word
  always_comb begin
    read_blocked = (pending_valid && pending_merge && pending_address == read_head_address)
                   || (merge_valid && merge_address == read_head_address)
                   || (read_head_fill && !fill_room);
    for (int i = 0; i < WRITE_DEPTH; i++) begin
      if (write_occupied[i] && write_entries[i][WRITE_WIDTH-1 -: 8] == read_head_address) begin
        read_blocked = 1'b1;
      end
    end
  end

  assign write_blocked = (pending_valid && pending_merge && pending_address == write_head_address)
                         || (merge_valid && merge_address == write_head_address);

  // the write of a merge first, then reads, then the write queue
  assign issue_read = !merge_valid && read_head_valid && !read_blocked;
  assign issue_write = !merge_valid && !issue_read && write_head_valid && !write_blocked && !write_head_need_read;
  assign issue_merge_read = !merge_valid && !issue_read && write_head_valid && !write_blocked
                            && write_head_need_read;

  always_comb begin
    ce = 1'b0;
    we = 1'b0;
    address = write_head_address;
    bank_write_data = write_head_data;
    if (merge_valid) begin
      ce = 1'b1;
      we = 1'b1;
      address = merge_address;
      bank_write_data = merge_result;
    end else if (issue_read) begin
      ce = 1'b1;
      address = read_head_address;
    end else if (issue_write) begin
      ce = 1'b1;
      we = 1'b1;
    end else if (issue_merge_read) begin
      ce = 1'b1;
    end
  end

  // the part combines with the word as it is read, and the result waits one cycle for the port
  mec_record_combine u_combine (
    .a(bank_read_data),
    .b(pending_update),
    .y(merged)
  );

  // read data arrives in the cycle after the read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
      pending_merge <= 1'b0;
      pending_fill <= 1'b0;
      pending_address <= '0;
      pending_index <= '0;
      merge_valid <= 1'b0;
      merge_address <= '0;
    end else begin
      pending_valid <= issue_read || issue_merge_read;
      pending_merge <= issue_merge_read;
      pending_fill <= issue_read && read_head_fill;
      if (issue_read) begin
        pending_address <= read_head_address;
        pending_index <= read_head_index;
      end
      if (issue_merge_read) begin
        pending_address <= write_head_address;
      end
      merge_valid <= pending_valid && pending_merge;
      merge_address <= pending_address;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_merge_read) begin
      pending_update <= write_head_data;
    end
    if (issue_read) begin
      pending_update <= read_head_fill ? EMPTY : close_part;
    end
    if (pending_valid) begin
      merge_result <= merged;
    end
  end

  assign fill_done = pending_valid && !pending_merge && pending_fill;
  assign close_done = pending_valid && !pending_merge && !pending_fill;
  assign done_index = pending_index;
  // a close leaves with its cached part already combined, a fill with the bank word alone
  assign done_data = pending_fill ? bank_read_data : merged;

  // a fill's word combined with the empty record is held in the merge register for the cycle after its
  // return, in which no write of a merge is due
  assign fill_part = merge_result;

  assign idle = !write_head_valid && !read_head_valid && !pending_valid && !merge_valid;

endmodule
