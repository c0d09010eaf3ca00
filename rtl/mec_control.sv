module mec_control
  import mec_pkg::*;
(
  input  logic clk_core,
  input  logic core_reset_n,
  input  logic clk_fabric,
  input  logic fabric_reset_n,
  input  logic tck,
  input  logic trst_n,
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
  output config_t config_0,
  output config_t config_1,
  output logic config_valid,
  output logic config_next,
  input  logic [1:0] config_busy,
  output logic enable,
  input  logic accepting,
  input  logic front_idle,
  input  logic labeler_idle,
  input  logic back_end_idle,
  input  logic framing_error,
  input  logic dropped_beat,
  input  logic frame_done,
  input  logic stall_cycle,
  input  logic [1:0] label_exhausted,
  input  logic miss_stall,
  output bist_op_t bist_op,
  input  logic [MACROS-1:0] bist_fail,
  input  logic scan_en
);

  config_t committed;
  logic config_request;
  logic config_idle;
  logic config_busy_fabric;
  logic core_down;
  logic config_load;
  logic config_ready;
  logic enable_request_fabric;
  logic enable_request;
  logic mbist_request;
  logic mbist_idle;
  logic ahb_start;
  logic fabric_down;
  logic status_idle;
  logic status_valid;
  logic [128:0] status;
  logic mbist_blocked;
  logic tap_start;
  logic tck_start;
  logic mbist_busy;
  logic mbist_done;
  logic mbist_fail;
  logic mbist_refused;
  logic [MACROS-1:0] mbist_macro_fail;
  logic [15:0] mbist_cycles;
  logic [31:0] tck_status;
  logic [29:0] core_mbist_status;

  // scan enable and the start crossing's view of the fabric reset reach no logic
  logic unused;
  assign unused = scan_en | fabric_down;

  // registers on the fabric clock
  mec_registers u_registers (
    .clk(clk_fabric),
    .reset_n(fabric_reset_n),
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
    .committed(committed),
    .config_request(config_request),
    .config_idle(config_idle),
    .config_busy(config_busy_fabric),
    .core_down(core_down),
    .enable_request(enable_request_fabric),
    .mbist_request(mbist_request),
    .mbist_idle(mbist_idle),
    .status_valid(status_valid),
    .status(status)
  );

  // configuration to the core
  mec_cdc_handshake u_config_handshake (
    .source_clk(clk_fabric),
    .source_reset_n(fabric_reset_n),
    .source_request(config_request),
    .source_idle(config_idle),
    .source_busy(config_busy_fabric),
    .source_peer_down(core_down),
    .destination_clk(clk_core),
    .destination_reset_n(core_reset_n),
    .destination_ready(config_ready),
    .destination_valid(config_load),
    .destination_peer_down()
  );

  mec_config_sets u_config_sets (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .load(config_load),
    .load_data(committed),
    .load_ready(config_ready),
    .config_0(config_0),
    .config_1(config_1),
    .config_valid(config_valid),
    .config_next(config_next),
    .config_busy(config_busy)
  );

  // pipeline enable crosses as a level
  mec_sync u_enable_sync (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .d(enable_request_fabric),
    .q(enable_request)
  );

  // memory test start from the registers
  mec_cdc_handshake u_start_handshake (
    .source_clk(clk_fabric),
    .source_reset_n(fabric_reset_n),
    .source_request(mbist_request),
    .source_idle(mbist_idle),
    .source_busy(),
    .source_peer_down(),
    .destination_clk(clk_core),
    .destination_reset_n(core_reset_n),
    .destination_ready(1'b1),
    .destination_valid(ahb_start),
    .destination_peer_down(fabric_down)
  );

  // core status and counters back to the fabric
  mec_core_status u_core_status (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .enable_request(enable_request),
    .mbist_busy(mbist_busy),
    .enable(enable),
    .mbist_blocked(mbist_blocked),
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
    .config_valid(config_valid),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .mbist_refused(mbist_refused),
    .mbist_macro_fail(mbist_macro_fail),
    .mbist_cycles(mbist_cycles),
    .status_idle(status_idle),
    .status(status)
  );

  mec_cdc_handshake u_status_handshake (
    .source_clk(clk_core),
    .source_reset_n(core_reset_n),
    .source_request(1'b1),
    .source_idle(status_idle),
    .source_busy(),
    .source_peer_down(),
    .destination_clk(clk_fabric),
    .destination_reset_n(fabric_reset_n),
    .destination_ready(1'b1),
    .destination_valid(status_valid),
    .destination_peer_down()
  );

  // memory test controller
  mec_mbist u_mbist (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .start(ahb_start | tap_start),
    .blocked(mbist_blocked),
    .bist_op(bist_op),
    .bist_fail(bist_fail),
    .busy(mbist_busy),
    .done(mbist_done),
    .fail(mbist_fail),
    .refused(mbist_refused),
    .macro_fail(mbist_macro_fail),
    .cycles(mbist_cycles)
  );

  // test access port
  mec_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .mbist_start(tck_start),
    .mbist_status(tck_status)
  );

  assign core_mbist_status = {mbist_cycles, mbist_macro_fail, mbist_refused, mbist_fail, mbist_done, mbist_busy};

  mec_tck_bridge u_tck_bridge (
    .tck(tck),
    .trst_n(trst_n),
    .clk_core(clk_core),
    .core_reset_n(core_reset_n),
    .tck_start(tck_start),
    .core_start(tap_start),
    .core_status(core_mbist_status),
    .tck_status(tck_status)
  );

endmodule
