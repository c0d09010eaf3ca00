module mec_tck_bridge (
  input  logic tck,
  input  logic trst_n,
  input  logic clk_core,
  input  logic core_reset_n,
  input  logic tck_start,
  output logic core_start,
  input  logic [29:0] core_status,
  output logic [31:0] tck_status
);

  logic start_request;
  logic start_acknowledge;
  logic status_request;
  logic status_acknowledge;
  logic [29:0] status_hold;
  logic [29:0] status_seen;
  logic start_raise;
  logic start_idle;
  logic start_unreported;
  logic start_valid;
  logic start_armed;
  logic start_acknowledge_seen;
  logic status_request_seen;
  logic core_up_seen;
  logic start_request_seen;
  logic status_acknowledge_seen;
  logic tck_up_seen;
  logic status_tck_up_seen;
  logic status_valid;

  // tck end
  // trst_n clears the synchronizers here at once, also while tck is stopped, so that after trst_n this end
  // acts only on values that the core end raised after the release, and not on a request taken before
  // trst_n or on the flops' power-up state.
  mec_sync_clear #(
    .WIDTH(3)
  ) u_tck_sync (
    .clk(tck),
    .clear_n(trst_n),
    .d({start_acknowledge, status_request, core_reset_n}),
    .q({start_acknowledge_seen, status_request_seen, core_up_seen})
  );

  assign start_idle = !start_request && !start_acknowledge_seen;
  assign start_raise = tck_start && start_idle && core_up_seen;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_request <= 1'b0;
    end else if (!core_up_seen) begin
      start_request <= 1'b0;
    end else if (start_raise) begin
      start_request <= 1'b1;
    end else if (start_acknowledge_seen) begin
      start_request <= 1'b0;
    end
  end

  assign status_valid = status_request_seen & !status_acknowledge;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_acknowledge <= 1'b0;
      status_seen <= '0;
    end else if (status_valid) begin
      status_acknowledge <= 1'b1;
      status_seen <= status_hold;
    end else if (!status_request_seen) begin
      status_acknowledge <= 1'b0;
    end
  end

  // start awaiting its status
  // A copy taken once the start handshake is idle again was held after the core took or dropped the
  // start. Nothing is counted, so a core reset that this end missed leaves nothing to disagree on. While
  // this end sees the core in reset it may drop the request itself, so no copy counts then.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_unreported <= 1'b0;
    end else if (start_raise) begin
      start_unreported <= 1'b1;
    end else if (status_valid && start_idle && core_up_seen) begin
      start_unreported <= 1'b0;
    end
  end

  always_comb begin
    tck_status = {status_seen[29:14], 2'd0, status_seen[13:0]};
    if (start_unreported) begin
      tck_status[13:0] = 14'd1;
    end
  end

  // core end
  mec_sync #(
    .WIDTH(2)
  ) u_core_sync (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .d({start_request, trst_n}),
    .q({start_request_seen, tck_up_seen})
  );

  // stale request after a core reset
  // The tck end can miss a short core reset, so its request may predate the reset. The core takes a start
  // only once it has seen the request low since its reset, and acknowledges an older one without a start.
  assign start_valid = start_request_seen & !start_acknowledge & tck_up_seen;
  assign core_start = start_valid & start_armed;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      start_acknowledge <= 1'b0;
      start_armed <= 1'b0;
    end else if (!tck_up_seen) begin
      start_acknowledge <= 1'b0;
    end else begin
      if (start_valid) begin
        start_acknowledge <= 1'b1;
      end else if (!start_request_seen) begin
        start_acknowledge <= 1'b0;
      end
      if (!start_request_seen) begin
        start_armed <= 1'b1;
      end
    end
  end

  // periodic status, held while the tck end takes it
  // A core reset leaves this handshake alone, because the tck end can miss a short one and would then copy
  // a bundle that this end reloads. Only trst_n clears it.
  mec_sync #(
    .WIDTH(2)
  ) u_status_sync (
    .clk(clk_core),
    .reset_n(1'b1),
    .d({status_acknowledge, trst_n}),
    .q({status_acknowledge_seen, status_tck_up_seen})
  );

  always_ff @(posedge clk_core) begin
    if (!status_tck_up_seen) begin
      status_request <= 1'b0;
    end else if (!status_request && !status_acknowledge_seen) begin
      status_request <= 1'b1;
    end else if (status_acknowledge_seen) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!status_request && !status_acknowledge_seen) begin
      status_hold <= core_status;
    end
  end

  // no change while the tck end may copy
  assert property (@(posedge clk_core) disable iff (!trst_n) status_valid |=> $stable(status_hold))
    else $error("memory test status changes while the tck end may copy it");

endmodule
