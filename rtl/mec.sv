module mec
  import mec_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_fabric,
  input  logic rst_fabric_n,
  input  logic tck,
  input  logic trst_n,

  input  logic echo_valid,
  output logic echo_ready,
  input  logic [119:0] echo_data,
  input  logic echo_sof,
  input  logic echo_eof,

  output logic [255:0] lab_tdata,
  output logic lab_tvalid,
  input  logic lab_tready,
  output logic lab_tlast,

  output logic [127:0] rec_tdata,
  output logic [10:0] rec_tuser,
  output logic rec_tvalid,
  input  logic rec_tready,
  output logic rec_tlast,

  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  input  logic ahb_hmastlock,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,

  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic tdo_en,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic core_reset_n;
  logic fabric_reset_n;

  config_t config_0;
  config_t config_1;
  logic config_valid;
  logic config_next;
  logic [1:0] config_busy;
  logic enable;
  logic accepting;
  logic front_idle;
  logic labeler_idle;
  logic back_end_idle;
  logic framing_error;
  logic dropped_beat;
  logic frame_done;
  logic stall_cycle;
  logic [1:0] label_exhausted;
  logic miss_stall;

  logic beam_valid;
  beam_t beam;
  logic beam_credit;

  logic out_valid;
  labeled_t out_beam;
  logic [1:0] out_union_valid;
  union_t [1:0] out_union;
  logic [11:0] out_union_column;
  logic out_ready;
  logic close_valid;
  label_t close_label;
  logic close_ready;
  logic free_valid;
  label_t free_label;

  bist_op_t bist_op;
  logic [MACROS-1:0] bist_fail;

  // chains are stitched after placement
  assign scan_out = '0;

  // reset synchronizers
  mec_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .raw_reset_n(rst_core_n),
    .test_mode(test_mode),
    .reset_n(core_reset_n)
  );

  mec_reset_sync u_fabric_reset_sync (
    .clk(clk_fabric),
    .raw_reset_n(rst_fabric_n),
    .test_mode(test_mode),
    .reset_n(fabric_reset_n)
  );

  // ingest to classifier
  mec_front u_front (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .echo_valid(echo_valid),
    .echo_ready(echo_ready),
    .echo_data(echo_data),
    .echo_sof(echo_sof),
    .echo_eof(echo_eof),
    .config_0(config_0),
    .config_1(config_1),
    .config_valid(config_valid),
    .config_next(config_next),
    .config_busy(config_busy),
    .enable(enable),
    .accepting(accepting),
    .front_idle(front_idle),
    .framing_error(framing_error),
    .dropped_beat(dropped_beat),
    .frame_done(frame_done),
    .beam_valid(beam_valid),
    .beam(beam),
    .beam_credit(beam_credit),
    .scan_en(scan_en),
    .bist_op(bist_op),
    .bist_fail(bist_fail[MACRO_PLANE_0 +: 4])
  );

  // labeler
  mec_labeler u_labeler (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .beam_valid(beam_valid),
    .beam(beam),
    .beam_credit(beam_credit),
    .out_valid(out_valid),
    .out_beam(out_beam),
    .out_union_valid(out_union_valid),
    .out_union(out_union),
    .out_union_column(out_union_column),
    .out_ready(out_ready),
    .close_valid(close_valid),
    .close_label(close_label),
    .close_ready(close_ready),
    .free_valid(free_valid),
    .free_label(free_label),
    .labeler_idle(labeler_idle),
    .stall_cycle(stall_cycle),
    .label_exhausted(label_exhausted),
    .scan_en(scan_en),
    .bist_op(bist_op),
    .bist_fail(bist_fail[MACRO_LABEL_0 +: 4])
  );

  // accumulator and output streams
  mec_back_end u_back_end (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .in_valid(out_valid),
    .in_beam(out_beam),
    .in_union_valid(out_union_valid),
    .in_union(out_union),
    .in_union_column(out_union_column),
    .in_ready(out_ready),
    .close_valid(close_valid),
    .close_label(close_label),
    .close_ready(close_ready),
    .free_valid(free_valid),
    .free_label(free_label),
    .lab_tdata(lab_tdata),
    .lab_tvalid(lab_tvalid),
    .lab_tready(lab_tready),
    .lab_tlast(lab_tlast),
    .rec_tdata(rec_tdata),
    .rec_tuser(rec_tuser),
    .rec_tvalid(rec_tvalid),
    .rec_tready(rec_tready),
    .rec_tlast(rec_tlast),
    .back_end_idle(back_end_idle),
    .miss_stall(miss_stall),
    .scan_en(scan_en),
    .bist_op(bist_op),
    .bist_fail(bist_fail[MACRO_BANK_0 +: 2])
  );

  // registers, test access port and memory test
  mec_control u_control (
    .clk_core(clk_core),
    .core_reset_n(core_reset_n),
    .clk_fabric(clk_fabric),
    .fabric_reset_n(fabric_reset_n),
    .tck(tck),
    .trst_n(trst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .config_0(config_0),
    .config_1(config_1),
    .config_valid(config_valid),
    .config_next(config_next),
    .config_busy(config_busy),
    .enable(enable),
    .accepting(accepting),
    .front_idle(front_idle),
    .labeler_idle(labeler_idle),
    .back_end_idle(back_end_idle),
    .framing_error(framing_error),
    .dropped_beat(dropped_beat),
    .frame_done(frame_done),
    .stall_cycle(stall_cycle),
    .label_exhausted(label_exhausted),
    .miss_stall(miss_stall),
    .bist_op(bist_op),
    .bist_fail(bist_fail),
    .scan_en(scan_en)
  );

endmodule
