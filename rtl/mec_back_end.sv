module mec_back_end
  import mec_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic in_valid,
  input  labeled_t in_beam,
  input  logic [1:0] in_union_valid,
  input  union_t [1:0] in_union,
  input  logic [11:0] in_union_column,
  output logic in_ready,
  input  logic close_valid,
  input  label_t close_label,
  output logic close_ready,
  output logic free_valid,
  output label_t free_label,
  output logic [255:0] lab_tdata,
  output logic lab_tvalid,
  input  logic lab_tready,
  output logic lab_tlast,
  output logic [127:0] rec_tdata,
  output logic [10:0] rec_tuser,
  output logic rec_tvalid,
  input  logic rec_tready,
  output logic rec_tlast,
  output logic back_end_idle,
  output logic miss_stall,
  input  logic scan_en,
  input  bist_op_t bist_op,
  output logic [1:0] bist_fail
);

  // input register
  logic beam_valid;
  labeled_t beam;
  logic [1:0] union_valid;
  union_t [1:0] union_pair;
  logic [COLUMN_WIDTH-1:0] union_column;

  // stream side
  logic [1:0] lab_count;
  logic lab_empty;
  logic [3:0] rec_count;
  logic rec_empty;
  logic merge_push;
  logic [127:0] merge_data;
  logic [10:0] merge_user;
  logic packer_holding;
  logic close_clear;
  logic close_request;
  label_t close_request_label;
  record_t close_request_record;
  logic close_accept;
  logic column_last;
  logic last_offered;
  logic accumulator_close_ready;

  // accumulator side
  logic [1:0] bank_ce;
  logic [1:0] bank_we;
  logic [1:0][7:0] bank_address;
  record_t [1:0] bank_write_data;
  record_t [1:0] bank_read_data;
  logic accumulator_idle;

  // room checks for in_ready
  logic lab_room;
  logic rec_room;
  logic accumulator_room;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beam_valid <= 1'b0;
      union_valid <= '0;
      beam <= '0;
      union_pair <= '0;
      union_column <= '0;
    end else begin
      beam_valid <= in_ready && in_valid;
      union_valid <= in_ready ? in_union_valid : 2'b00;
      if (in_ready) begin
        beam <= in_beam;
        union_pair <= in_union;
        union_column <= in_union_column;
      end
    end
  end

  // labeled echo stream, straight from the labeler
  mec_lab_stream u_lab (
    .clk(clk),
    .reset_n(reset_n),
    .push(in_valid && in_ready),
    .beam(in_beam),
    .count(lab_count),
    .empty(lab_empty),
    .lab_tdata(lab_tdata),
    .lab_tvalid(lab_tvalid),
    .lab_tready(lab_tready),
    .lab_tlast(lab_tlast)
  );

  // merge records
  assign column_last = beam_valid && beam.beam.beam == 8'd255;

  mec_record_packer u_packer (
    .clk(clk),
    .reset_n(reset_n),
    .union_valid(union_valid),
    .union_pair(union_pair),
    .union_column(union_column),
    .column_last(column_last),
    .emit(merge_push),
    .emit_data(merge_data),
    .emit_user(merge_user),
    .holding(packer_holding),
    .close_clear(close_clear)
  );

  // a close follows the merges ahead of it, in a cycle without a merge, and leaves room for merges in flight
  assign close_accept = close_clear && !merge_push && rec_count <= 4'd2;

  mec_rec_stream u_rec (
    .clk(clk),
    .reset_n(reset_n),
    .merge_push(merge_push),
    .merge_data(merge_data),
    .merge_user(merge_user),
    .close_push(close_request && close_accept),
    .close_label(close_request_label),
    .close_record(close_request_record),
    .count(rec_count),
    .empty(rec_empty),
    .rec_tdata(rec_tdata),
    .rec_tuser(rec_tuser),
    .rec_tvalid(rec_tvalid),
    .rec_tready(rec_tready),
    .rec_tlast(rec_tlast)
  );

  // the closes of a column exist once its last beam is offered, and they enter only after the packer has that
  // beam, so that they cannot pass its unions on the shorter way through the accumulator
  assign last_offered = in_valid && in_beam.beam.beam == 8'd255;
  assign close_ready = accumulator_close_ready && !last_offered;

  // cluster records
  mec_accumulator u_accumulator (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .beam_valid(beam_valid),
    .beam(beam),
    .union_valid(union_valid),
    .union_pair(union_pair),
    .offer_valid(in_valid),
    .offer_label(in_beam.label),
    .offer_union_valid(in_union_valid),
    .offer_union(in_union),
    .close_valid(close_valid && !last_offered),
    .close_label(close_label),
    .close_ready(accumulator_close_ready),
    .free_valid(free_valid),
    .free_label(free_label),
    .close_request(close_request),
    .close_request_label(close_request_label),
    .close_request_record(close_request_record),
    .close_accept(close_accept),
    .room(accumulator_room),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_address(bank_address),
    .bank_write_data(bank_write_data),
    .bank_read_data(bank_read_data),
    .idle(accumulator_idle)
  );

  // cluster banks, the parity of the label selects the bank
  mec_sram_1rw #(
    .BITS(128)
  ) u_bank_0 (
    .clk(clk),
    .reset_n(reset_n),
    .ce(bank_ce[0]),
    .we(bank_we[0]),
    .address(bank_address[0]),
    .write_data(bank_write_data[0]),
    .read_data(bank_read_data[0]),
    .bist_op(bist_op),
    .bist_fail(bist_fail[0])
  );

  mec_sram_1rw #(
    .BITS(128)
  ) u_bank_1 (
    .clk(clk),
    .reset_n(reset_n),
    .ce(bank_ce[1]),
    .we(bank_we[1]),
    .address(bank_address[1]),
    .write_data(bank_write_data[1]),
    .read_data(bank_read_data[1]),
    .bist_op(bist_op),
    .bist_fail(bist_fail[1])
  );

  // three transfers may still arrive after in_ready falls, two of them at the labeled echo stream
  assign lab_room = lab_count == 2'd0;
  assign rec_room = rec_count <= 4'd2;
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_ready <= 1'b0;
      miss_stall <= 1'b0;
      back_end_idle <= 1'b0;
    end else begin
      in_ready <= lab_room && rec_room && accumulator_room;
      miss_stall <= lab_room && rec_room && !accumulator_room;
      back_end_idle <= !beam_valid && union_valid == '0 && lab_empty && rec_empty && !packer_holding
                       && accumulator_idle;
    end
  end

  // no close is written while the unions of a column's last beam reach the packer
  assert property (@(posedge clk) disable iff (!reset_n)
                   close_request && close_accept |-> !(column_last && union_valid != '0))
    else $error("close of label %0d written with the unions of the last beam of column %0d", close_request_label,
                union_column);

  // a merge beat leaves full, or as its column's partial beat with the last beam (a seventh pair a cycle later)
  assert property (@(posedge clk) disable iff (!reset_n)
                   merge_push && merge_user[2:0] != 3'd6 |-> column_last || $past(column_last))
    else $error("merge beat of %0d pairs for column %0d before its last beam", merge_user[2:0], merge_data[119:108]);

endmodule
