// Correlator lane
module correlator_lane (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              read,
  input  logic              first,
  input  logic              last,
  input  logic [63:0]       bank_data,
  input  logic [31:0]       new_port,
  output logic [3:0][20:0]  partial
);

  logic              read_issued;
  logic              read_arrives;
  logic              first_issued;
  logic              first_arrives;
  logic              last_issued;
  logic              last_arrives;

  logic              port_valid;
  logic [1:0]        port;
  logic              group_first;
  logic              group_last;
  logic              resident_valid;
  logic              resident_first;
  logic              resident_last;
  logic              sum_valid;
  logic              sum_first;
  logic              sum_last;
  logic              round_end;

  logic              capture_clk;
  logic              resident_clk;
  logic              product_clk;
  logic              sum_clk;
  logic              partial_clk;

  logic [63:0]       captured;
  logic [15:0]       resident;
  logic signed [4:0] resident_i_low;
  logic signed [4:0] resident_q_low;
  logic signed [3:0] resident_i_high;
  logic signed [3:0] resident_q_high;
  logic [1:0][12:0]  real_low;
  logic [1:0][12:0]  real_high;
  logic [1:0][12:0]  imag_low;
  logic [1:0][12:0]  imag_high;
  logic [1:0][12:0]  real_low_q;
  logic [1:0][12:0]  real_high_q;
  logic [1:0][12:0]  imag_low_q;
  logic [1:0][12:0]  imag_high_q;
  logic [1:0][20:0]  real_step;
  logic [1:0][20:0]  imag_step;
  logic [1:0][20:0]  real_sum;
  logic [1:0][20:0]  imag_sum;

  // Follow the read to its data cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_arrives <= 1'b0;
    end else begin
      read_issued <= read;
      read_arrives <= read_issued;
    end
  end
  always_ff @(posedge clk) begin
    first_issued <= first;
    first_arrives <= first_issued;
    last_issued <= last;
    last_arrives <= last_issued;
  end

  // Step through the four ports of the captured word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port <= 2'd0;
      resident_valid <= 1'b0;
      resident_first <= 1'b0;
      resident_last <= 1'b0;
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
      round_end <= 1'b0;
    end else begin
      if (read_arrives) begin
        port_valid <= 1'b1;
        port <= 2'd0;
      end else begin
        port <= port + 2'd1;
        if (port == 2'd3) begin
          port_valid <= 1'b0;
        end
      end
      resident_valid <= port_valid;
      resident_first <= port_valid && group_first && (port == 2'd0);
      resident_last <= port_valid && group_last && (port == 2'd3);
      sum_valid <= resident_valid;
      sum_first <= resident_first;
      sum_last <= resident_last;
      round_end <= sum_valid && sum_last;
    end
  end
  always_ff @(posedge clk) begin
    if (read_arrives) begin
      group_first <= first_arrives;
      group_last <= last_arrives;
    end
  end

  // Gate each register group to the cycles it loads
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_arrives),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );
  clock_gate u_resident_gate (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (scan_en),
    .gated_clk   (resident_clk)
  );
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (resident_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );
  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (round_end),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  // Capture the bank word with nothing between the bank mux and the register
  always_ff @(posedge capture_clk) begin
    captured <= bank_data;
  end

  // Take one port of the word
  always_ff @(posedge resident_clk) begin
    resident <= captured[16 * port +: 16];
  end

  // Split each resident byte into an unsigned low and a signed high nibble
  assign resident_i_low = {1'b0, resident[3:0]};
  assign resident_q_low = {1'b0, resident[11:8]};
  assign resident_i_high = resident[7:4];
  assign resident_q_high = resident[15:12];

  for (genvar l = 0; l < 2; l++) begin : g_layer
    logic signed [7:0] new_i;
    logic signed [7:0] new_q;

    assign new_i = new_port[16 * l +: 8];
    assign new_q = new_port[16 * l + 8 +: 8];
    assign real_low[l] = 13'(new_i * resident_i_low) + 13'(new_q * resident_q_low);
    assign real_high[l] = 13'(new_i * resident_i_high) + 13'(new_q * resident_q_high);
    assign imag_low[l] = 13'(new_i * resident_q_low) - 13'(new_q * resident_i_low);
    assign imag_high[l] = 13'(new_i * resident_q_high) - 13'(new_q * resident_i_high);
  end

  // Products
  always_ff @(posedge product_clk) begin
    real_low_q <= real_low;
    real_high_q <= real_high;
    imag_low_q <= imag_low;
    imag_high_q <= imag_high;
  end

  // Accumulate over the 32 ports of a round
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      real_step[l] = {{8{real_low_q[l][12]}}, real_low_q[l]} + {{4{real_high_q[l][12]}}, real_high_q[l], 4'd0};
      imag_step[l] = {{8{imag_low_q[l][12]}}, imag_low_q[l]} + {{4{imag_high_q[l][12]}}, imag_high_q[l], 4'd0};
    end
  end
  always_ff @(posedge sum_clk) begin
    for (int l = 0; l < 2; l++) begin
      if (sum_first) begin
        real_sum[l] <= real_step[l];
        imag_sum[l] <= imag_step[l];
      end else begin
        real_sum[l] <= real_sum[l] + real_step[l];
        imag_sum[l] <= imag_sum[l] + imag_step[l];
      end
    end
  end

  // Hand the partials to the power unit, because the next round starts at once
  always_ff @(posedge partial_clk) begin
    for (int l = 0; l < 2; l++) begin
      partial[2 * l] <= real_sum[l];
      partial[2 * l + 1] <= imag_sum[l];
    end
  end

endmodule
