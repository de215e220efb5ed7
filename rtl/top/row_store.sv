// Metric row storage and output
module row_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        alloc,
  input  logic [7:0]  alloc_tag,
  input  logic [4:0]  alloc_slot0,
  input  logic [4:0]  alloc_slot1,
  input  logic        alloc_rank2,
  input  logic [5:0]  alloc_units,
  input  logic        pass_start,
  input  logic [23:0] pass_scored,
  input  logic        norm_valid,
  input  logic        norm_layer,
  input  logic [25:0] norm_value,
  output logic [4:0]  fill_slot0,
  output logic [4:0]  fill_slot1,
  output logic        fill_rank2,
  output logic [5:0]  fill_units,
  input  logic        metric_valid,
  input  logic [4:0]  metric_slot,
  input  logic        metric_layer,
  input  logic [15:0] metric_value,
  output logic [63:0] metric_tdata,
  output logic        metric_tlast,
  output logic        metric_tvalid,
  input  logic        metric_tready,
  output logic        row_freed
);

  import csir_pkg::*;

  localparam int PAIRS = 2 * SLOTS;

  // Row context
  logic [7:0]       row_tag [2];
  logic [4:0]       row_slot0 [2];
  logic [4:0]       row_slot1 [2];
  logic             row_rank2 [2];
  logic [5:0]       row_units [2];
  logic [SLOTS-1:0] row_scored [2];
  logic [25:0]      row_norm0 [2];
  logic [25:0]      row_norm1 [2];
  logic [1:0]       row_started;
  logic [1:0]       row_norms [2];
  logic [PAIRS-1:0] row_filled [2];
  logic [PAIRS-1:0] row_expected [2];
  logic [15:0]      metric_entry [2][PAIRS];

  logic       alloc_row;
  logic       latest_row;
  logic       fill_row;
  logic       out_row;
  logic       fill_complete;
  logic [5:0] pointer;
  logic       pointer_expected;
  logic       out_free;
  logic       emit_metric;
  logic       emit_end;
  logic       ready_metric;
  logic       ready_end;
  logic [1:0] row_computed;
  logic       skip;

  // Pairs a row expects, slot-major with layer 0 first
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int s = 0; s < SLOTS; s++) begin
        row_expected[r][2 * s] = row_scored[r][s];
        row_expected[r][2 * s + 1] = row_scored[r][s] && row_rank2[r];
      end
    end
  end

  // Allocate at start report, arm at start pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_row <= 1'b0;
      latest_row <= 1'b0;
    end else if (alloc) begin
      alloc_row <= !alloc_row;
      latest_row <= alloc_row;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      row_tag[alloc_row] <= alloc_tag;
      row_slot0[alloc_row] <= alloc_slot0;
      row_slot1[alloc_row] <= alloc_slot1;
      row_rank2[alloc_row] <= alloc_rank2;
      row_units[alloc_row] <= alloc_units;
    end
    if (pass_start) begin
      row_scored[latest_row] <= pass_scored;
    end
    if (norm_valid && !norm_layer) begin
      row_norm0[fill_row] <= norm_value;
    end
    if (norm_valid && norm_layer) begin
      row_norm1[fill_row] <= norm_value;
    end
  end

  // Fill and output progress of each row
  assign fill_complete = row_started[fill_row]
    && !row_computed[fill_row]
    && row_norms[fill_row] == 2'b11
    && (row_filled[fill_row] & row_expected[fill_row]) == row_expected[fill_row];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_row <= 1'b0;
      row_started <= 2'b00;
      row_computed <= 2'b00;
      for (int r = 0; r < 2; r++) begin
        row_norms[r] <= 2'b00;
        row_filled[r] <= '0;
      end
    end else begin
      if (fill_complete) begin
        fill_row <= !fill_row;
        row_computed[fill_row] <= 1'b1;
      end
      if (pass_start) begin
        row_started[latest_row] <= 1'b1;
      end
      if (norm_valid) begin
        row_norms[fill_row][norm_layer] <= 1'b1;
      end
      if (metric_valid) begin
        row_filled[fill_row][{metric_slot, metric_layer}] <= 1'b1;
      end
      if (row_freed) begin
        row_started[!out_row] <= 1'b0;
        row_computed[!out_row] <= 1'b0;
        row_norms[!out_row] <= 2'b00;
        row_filled[!out_row] <= '0;
      end
    end
  end

  assign fill_slot0 = row_slot0[fill_row];
  assign fill_slot1 = row_slot1[fill_row];
  assign fill_rank2 = row_rank2[fill_row];
  assign fill_units = row_units[fill_row];

  // Metric entries, each behind its own clock gate
  for (genvar r = 0; r < 2; r++) begin : g_row
    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
      logic        entry_clk;
      logic [15:0] entry;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (metric_valid && fill_row == 1'(r) && {metric_slot, metric_layer} == 6'(p)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= metric_value;
      end

      assign metric_entry[r][p] = entry;
    end
  end

  // Walk the row in pair order
  assign out_free = !metric_tvalid || metric_tready;
  assign pointer_expected = row_expected[out_row][pointer];
  assign skip = row_started[out_row] && pointer != 6'(PAIRS) && !pointer_expected;
  assign ready_metric = row_started[out_row] && pointer != 6'(PAIRS) && pointer_expected
    && row_filled[out_row][pointer];
  assign ready_end = row_started[out_row] && pointer == 6'(PAIRS) && row_norms[out_row] == 2'b11;
  assign emit_metric = ready_metric && out_free;
  assign emit_end = ready_end && out_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_row <= 1'b0;
      pointer <= 6'd0;
      metric_tvalid <= 1'b0;
      metric_tlast <= 1'b0;
      row_freed <= 1'b0;
    end else begin
      if (out_free) begin
        metric_tlast <= ready_end;
      end
      row_freed <= emit_end;
      if (emit_end) begin
        out_row <= !out_row;
        pointer <= 6'd0;
      end else if (skip || emit_metric) begin
        pointer <= pointer + 6'd1;
      end
      if (out_free) begin
        metric_tvalid <= ready_metric || ready_end;
      end
    end
  end

  // Only the output enable depends on metric_tready
  always_ff @(posedge clk) begin
    if (out_free) begin
      if (ready_end) begin
        metric_tdata <= {1'b1, row_tag[out_row], 3'd0, row_norm1[out_row], row_norm0[out_row]};
      end else begin
        metric_tdata <= {1'b0, row_tag[out_row], 28'd0, pointer[0],
          pointer[0] ? row_slot1[out_row] : row_slot0[out_row], pointer[5:1], metric_entry[out_row][pointer]};
      end
    end
  end

`ifndef SYNTHESIS
  // Check only once the reset has been held for four cycles, since the
  // power-up state is random and the reset reaches some registers late.
  // A reset that is still unknown counts no cycle.
  logic [2:0] reset_cycles;
  logic       checks_on;

  initial begin
    reset_cycles = 3'd0;
    checks_on = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles == 3'd4) begin
      checks_on <= 1'b1;
    end else begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  // A pair is written once per row
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    metric_valid |-> !row_filled[fill_row][{metric_slot, metric_layer}]);
`endif

endmodule
