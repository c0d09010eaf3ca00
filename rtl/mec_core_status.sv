module mec_core_status (
  input  logic clk,
  input  logic reset_n,
  input  logic enable_request,
  input  logic mbist_busy,
  output logic enable,
  output logic mbist_blocked,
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
  input  logic config_valid,
  input  logic mbist_done,
  input  logic mbist_fail,
  input  logic mbist_refused,
  input  logic [9:0] mbist_macro_fail,
  input  logic [15:0] mbist_cycles,
  input  logic status_idle,
  output logic [128:0] status
);

  logic [15:0] framing_errors;
  logic [15:0] dropped_beats;
  logic [15:0] labels_exhausted;
  logic [16:0] exhausted_sum;
  logic [15:0] frames;
  logic [31:0] stalls;
  logic enabled;
  logic idle;

  // pipeline enable, held off while a memory test runs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable <= 1'b0;
      enabled <= 1'b0;
      idle <= 1'b0;
    end else begin
      enable <= enable_request && !mbist_busy;
      idle <= front_idle && labeler_idle && back_end_idle;
      if (enable) begin
        enabled <= 1'b1;
      end else if (!accepting && idle) begin
        enabled <= 1'b0;
      end
    end
  end

  assign mbist_blocked = enable_request || enable || enabled || !idle;

  // saturating counters
  assign exhausted_sum = {1'b0, labels_exhausted} + 17'(label_exhausted);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      framing_errors <= '0;
      dropped_beats <= '0;
      labels_exhausted <= '0;
      frames <= '0;
      stalls <= '0;
    end else begin
      if (framing_error && framing_errors != 16'hffff) begin
        framing_errors <= framing_errors + 16'd1;
      end
      if (dropped_beat && dropped_beats != 16'hffff) begin
        dropped_beats <= dropped_beats + 16'd1;
      end
      if (label_exhausted != '0) begin
        labels_exhausted <= exhausted_sum[16] ? 16'hffff : exhausted_sum[15:0];
      end
      if (frame_done && frames != 16'hffff) begin
        frames <= frames + 16'd1;
      end
      if ((stall_cycle || miss_stall) && stalls != 32'hffffffff) begin
        stalls <= stalls + 32'd1;
      end
    end
  end

  // snapshot for the fabric, held while the handshake runs
  always_ff @(posedge clk) begin
    if (reset_n && status_idle) begin
      status <= {mbist_cycles, mbist_macro_fail, mbist_refused, mbist_fail, mbist_done, mbist_busy,
                 config_valid, idle, enabled, stalls, frames, labels_exhausted, dropped_beats, framing_errors};
    end
  end

endmodule
