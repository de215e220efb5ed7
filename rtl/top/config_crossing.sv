// Configuration replay and status crossing
module config_crossing (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_enable,
  input  logic [5:0]  apb_units,
  input  logic [5:0]  apb_k0,
  input  logic        apb_config_write,
  output logic        apb_config_synced,
  output logic        apb_core_ready,
  output logic [15:0] apb_errors,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_apb_rst_n,
  output logic        core_enable,
  output logic [5:0]  core_units,
  output logic [5:0]  core_k0,
  output logic        core_ready,
  input  logic [15:0] core_errors
);

  // Both handshakes toggle a request and an acknowledge, and their held data
  // change only when a request is raised. Their request and acknowledge take
  // the APB reset alone, in each domain, so that a core reset never drops a
  // transfer in flight.

  // APB side of the replay
  logic        replay_pending;
  logic        replay_request;
  logic [13:0] replay_data;
  logic        replay_ack_sync;
  logic        replay_want_sync;
  logic        replay_idle;
  logic        replay_start;

  assign replay_idle = replay_request == replay_ack_sync;
  assign replay_start = replay_idle && (replay_pending || replay_want_sync);

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      replay_pending <= 1'b1;
      replay_request <= 1'b0;
    end else begin
      if (replay_start) begin
        replay_request <= !replay_request;
      end
      if (apb_config_write) begin
        replay_pending <= 1'b1;
      end else if (replay_start) begin
        replay_pending <= 1'b0;
      end
    end
  end

  // Sample the registers as the request is raised, with a mark that says
  // whether the core's call for a replay had been seen by then
  always_ff @(posedge apb_clk) begin
    if (apb_rst_n && replay_start) begin
      replay_data <= {replay_want_sync, apb_enable, apb_units, apb_k0};
    end
  end

  assign apb_config_synced = !replay_pending && replay_idle;

  // Core side of the replay
  logic replay_request_sync;
  logic replay_ack;
  logic replay_taken;
  logic replay_want;
  logic want_seen_sync;

  sync_cell u_request_sync (
    .clk (core_clk),
    .d   (replay_request),
    .q   (replay_request_sync)
  );

  assign replay_taken = core_apb_rst_n && replay_request_sync != replay_ack;

  // Acknowledge every request, in a core reset too
  always_ff @(posedge core_clk) begin
    if (!core_apb_rst_n) begin
      replay_ack <= 1'b0;
    end else if (replay_taken) begin
      replay_ack <= replay_request_sync;
    end
  end

  // After a core reset, call for a replay only once the APB side has been
  // seen to drop the last call for three cycles. A replay that answers an
  // older call leaves the APB side no later than its view of the call drops,
  // and both cross within one core period and one metastable edge, so it
  // arrives before the new call is raised. The replay that opens the ports
  // was then sampled after the core left reset.
  logic [1:0] want_quiet;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !core_apb_rst_n || want_seen_sync || replay_want) begin
      want_quiet <= 2'd0;
    end else if (want_quiet != 2'd3) begin
      want_quiet <= want_quiet + 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      replay_want <= 1'b0;
      core_ready <= 1'b0;
      core_enable <= 1'b0;
      core_units <= 6'd0;
      core_k0 <= 6'd0;
    end else begin
      if (!core_apb_rst_n) begin
        replay_want <= 1'b0;
      end else if (!core_ready && !replay_want && want_quiet == 2'd3) begin
        replay_want <= 1'b1;
      end
      if (replay_taken) begin
        {core_enable, core_units, core_k0} <= replay_data[12:0];
        if (replay_want && replay_data[13]) begin
          replay_want <= 1'b0;
          core_ready <= 1'b1;
        end
      end
    end
  end

  sync_cell u_ack_sync (
    .clk (apb_clk),
    .d   (replay_ack),
    .q   (replay_ack_sync)
  );

  sync_cell u_want_sync (
    .clk (apb_clk),
    .d   (replay_want),
    .q   (replay_want_sync)
  );

  sync_cell u_want_seen_sync (
    .clk (core_clk),
    .d   (replay_want_sync),
    .q   (want_seen_sync)
  );

  sync_cell u_ready_sync (
    .clk (apb_clk),
    .d   (core_ready),
    .q   (apb_core_ready)
  );

  // Error count, carried over by the same kind of handshake
  logic        errors_request;
  logic [15:0] errors_held;
  logic        errors_ack_sync;
  logic        errors_request_sync;
  logic        errors_ack;
  logic        errors_start;

  // Resend whenever the last value has landed, so that a reset of either side
  // is repaired within a round trip
  assign errors_start = core_apb_rst_n && errors_request == errors_ack_sync;

  always_ff @(posedge core_clk) begin
    if (!core_apb_rst_n) begin
      errors_request <= 1'b0;
    end else if (errors_start) begin
      errors_request <= !errors_request;
    end
  end

  always_ff @(posedge core_clk) begin
    if (errors_start) begin
      errors_held <= core_errors;
    end
  end

  sync_cell u_errors_request_sync (
    .clk (apb_clk),
    .d   (errors_request),
    .q   (errors_request_sync)
  );

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      errors_ack <= 1'b0;
      apb_errors <= 16'd0;
    end else if (errors_request_sync != errors_ack) begin
      errors_ack <= errors_request_sync;
      apb_errors <= errors_held;
    end
  end

  sync_cell u_errors_ack_sync (
    .clk (core_clk),
    .d   (errors_ack),
    .q   (errors_ack_sync)
  );

endmodule
