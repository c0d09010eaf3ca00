module mec_registers
  import mec_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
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
  output config_t committed,
  output logic config_request,
  input  logic config_idle,
  input  logic config_busy,
  input  logic core_down,
  output logic enable_request,
  output logic mbist_request,
  input  logic mbist_idle,
  input  logic status_valid,
  input  logic [128:0] status
);

  // word addresses
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CTRL = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] GATE = 10'h004;
  localparam logic [9:0] NODE_0 = 10'h005;
  localparam logic [9:0] NODE_6 = 10'h00B;
  localparam logic [9:0] LEAVES = 10'h00C;
  localparam logic [9:0] FRAMING_ERRORS = 10'h010;
  localparam logic [9:0] DROPPED_BEATS = 10'h011;
  localparam logic [9:0] LABEL_EXHAUSTED = 10'h012;
  localparam logic [9:0] FRAMES = 10'h013;
  localparam logic [9:0] STALLS = 10'h014;
  localparam logic [9:0] MBIST_CTRL = 10'h018;
  localparam logic [9:0] MBIST_STATUS = 10'h019;
  localparam logic [9:0] MBIST_CYCLES = 10'h01A;

  localparam logic [31:0] ID_VALUE = 32'h4D454301;

  // reset configuration
  localparam config_t DEFAULT_CONFIG = '{
    gate_base: 16'd8,
    gate_slope: 12'd64,
    node_feature: {FEATURE_MULTIPLICITY, FEATURE_RATIO, FEATURE_PULSE, FEATURE_RATIO,
                   FEATURE_PULSE, FEATURE_MULTIPLICITY, FEATURE_SUPPORT},
    node_threshold: {12'd3, 12'd2048, 12'd24, 12'd1024, 12'd24, 12'd2, 12'd4},
    leaf_class: {CLASS_VEGETATION, CLASS_VEGETATION, CLASS_SURFACE, CLASS_SURFACE,
                 CLASS_VEGETATION, CLASS_RAIN, CLASS_SURFACE, CLASS_RAIN}
  };

  logic take;
  logic [9:0] word;
  logic mapped;
  logic error;
  logic write_pending;
  logic [9:0] write_word;
  logic error_second;
  config_t shadow;
  config_t shadow_next;
  logic enable_next;
  logic commit_write;
  logic start_write;
  logic reload_pending;
  logic resend_pending;
  logic core_was_down;
  logic start_pending;
  logic start_unreported;
  logic [128:0] status_seen;
  logic start_in_flight;
  logic [31:0] read_value;

  // address phase
  assign take = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word = ahb_haddr[11:2];

  always_comb begin
    mapped = 1'b0;
    case (word)
      ID, CTRL, STATUS, GATE, LEAVES: mapped = 1'b1;
      FRAMING_ERRORS, DROPPED_BEATS, LABEL_EXHAUSTED, FRAMES, STALLS: mapped = 1'b1;
      MBIST_CTRL, MBIST_STATUS, MBIST_CYCLES: mapped = 1'b1;
      default: mapped = word >= NODE_0 && word <= NODE_6;
    endcase
  end

  assign error = !mapped || ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'd0;

  // register writes land in the data phase
  always_comb begin
    shadow_next = shadow;
    enable_next = enable_request;
    commit_write = 1'b0;
    start_write = 1'b0;
    if (write_pending) begin
      case (write_word)
        CTRL: begin
          enable_next = ahb_hwdata[0];
          commit_write = ahb_hwdata[1];
        end
        GATE: begin
          shadow_next.gate_base = ahb_hwdata[15:0];
          shadow_next.gate_slope = ahb_hwdata[27:16];
        end
        LEAVES: begin
          shadow_next.leaf_class = ahb_hwdata[15:0];
        end
        MBIST_CTRL: begin
          start_write = ahb_hwdata[0];
        end
        default: begin
          for (int n = 0; n < 7; n++) begin
            if (write_word == NODE_0 + 10'(n)) begin
              shadow_next.node_threshold[n] = ahb_hwdata[11:0];
              shadow_next.node_feature[n] = ahb_hwdata[13:12];
            end
          end
        end
      endcase
    end
  end

  // read mux sees a write of the previous transfer
  always_comb begin
    read_value = '0;
    case (word)
      ID: read_value = ID_VALUE;
      CTRL: read_value[0] = enable_next;
      STATUS: read_value[4:0] = {core_down, status_seen[98], reload_pending | resend_pending | config_busy,
                                 status_seen[97], status_seen[96]};
      GATE: read_value[27:0] = {shadow_next.gate_slope, shadow_next.gate_base};
      LEAVES: read_value[15:0] = shadow_next.leaf_class;
      FRAMING_ERRORS: read_value[15:0] = status_seen[15:0];
      DROPPED_BEATS: read_value[15:0] = status_seen[31:16];
      LABEL_EXHAUSTED: read_value[15:0] = status_seen[47:32];
      FRAMES: read_value[15:0] = status_seen[63:48];
      STALLS: read_value = status_seen[95:64];
      MBIST_STATUS: begin
        read_value[0] = status_seen[99] | start_in_flight;
        read_value[3:1] = start_in_flight ? 3'd0 : status_seen[102:100];
        read_value[13:4] = start_in_flight ? 10'd0 : status_seen[112:103];
      end
      MBIST_CYCLES: read_value[15:0] = status_seen[128:113];
      default: begin
        for (int n = 0; n < 7; n++) begin
          if (word == NODE_0 + 10'(n)) begin
            read_value[13:0] = {shadow_next.node_feature[n], shadow_next.node_threshold[n]};
          end
        end
      end
    endcase
  end

  // bus response
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      error_second <= 1'b0;
      write_pending <= 1'b0;
      write_word <= '0;
    end else begin
      ahb_hrdata <= '0;
      write_pending <= 1'b0;
      error_second <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= error_second;
      if (take && error) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b1;
        error_second <= 1'b1;
      end else if (take && ahb_hwrite) begin
        write_pending <= 1'b1;
        write_word <= word;
      end else if (take) begin
        ahb_hrdata <= read_value;
      end
    end
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      shadow <= DEFAULT_CONFIG;
      enable_request <= 1'b0;
    end else begin
      shadow <= shadow_next;
      enable_request <= enable_next;
    end
  end

  // configuration transfer after a fabric reset, on commit, and again after a core reset
  assign config_request = (reload_pending | resend_pending) & config_idle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reload_pending <= 1'b1;
      resend_pending <= 1'b0;
      core_was_down <= 1'b1;
    end else begin
      core_was_down <= core_down;
      if (config_request) begin
        reload_pending <= 1'b0;
        resend_pending <= 1'b0;
      end
      if (commit_write) begin
        reload_pending <= 1'b1;
      end
      if (core_was_down && !core_down && !config_request) begin
        resend_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (config_request && reload_pending) begin
      committed <= shadow;
    end
  end

  // memory test start
  assign mbist_request = start_pending & mbist_idle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_pending <= 1'b0;
    end else if (core_down) begin
      start_pending <= 1'b0;
    end else begin
      if (mbist_request) begin
        start_pending <= 1'b0;
      end
      if (start_write) begin
        start_pending <= 1'b1;
      end
    end
  end

  // status from the core
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_seen <= '0;
    end else if (status_valid) begin
      status_seen <= status;
    end
  end

  // start awaiting its status
  // A copy taken once the start handshake is idle again was held after the core took the start. Nothing
  // is counted, so a core reset that the fabric missed leaves nothing to disagree on.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_unreported <= 1'b0;
    end else if (mbist_request) begin
      start_unreported <= 1'b1;
    end else if (status_valid && mbist_idle) begin
      start_unreported <= 1'b0;
    end
  end

  assign start_in_flight = start_pending || start_unreported;

endmodule
