// Port weights, normalization and hand-off to the quantizer
module spatial_expander (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               rank2,
  input  logic [31:0]        beams,
  input  logic [7:0]         present0,
  input  logic [7:0]         present1,
  input  logic [95:0]        rows0_i,
  input  logic [95:0]        rows0_q,
  input  logic [95:0]        rows1_i,
  input  logic [95:0]        rows1_q,
  input  logic [6:0]         bound0_high,
  input  logic [6:0]         bound1_high,
  input  logic               load,
  input  logic [2:0]         load_unit,
  input  logic               load_last,
  output logic               ready,
  output logic               v_valid,
  output logic signed [10:0] v_i,
  output logic signed [10:0] v_q,
  output logic               v_layer,
  output logic [2:0]         v_group,
  output logic [2:0]         v_unit,
  output logic               v_word_end,
  output logic               v_report_end
);

  logic gclk;
  logic set_clk;
  logic active;

  logic        issuing;
  logic [2:0]  group;
  logic        layer;
  logic [1:0]  port;
  logic [2:0]  unit;
  logic        unit_last;
  logic        unit_end;
  logic        load_delay1;
  logic        load_delay2;

  logic [11:0] set_i [2][8];
  logic [11:0] set_q [2][8];
  logic [2:0]  shift [2];

  logic        x1_valid;
  logic        x1_layer;
  logic [2:0]  x1_group;
  logic [2:0]  x1_unit;
  logic        x1_word_end;
  logic        x1_report_end;
  logic signed [12:0] x1_first [4];
  logic signed [12:0] x1_second [4];
  logic [1:0]  x1_step [4];
  logic        x1_negate [4];

  logic        x2_valid;
  logic        x2_layer;
  logic [2:0]  x2_group;
  logic [2:0]  x2_unit;
  logic        x2_word_end;
  logic        x2_report_end;
  logic signed [21:0] x2_real [4];
  logic signed [21:0] x2_imag [4];
  logic [3:0]  x2_negate;

  logic        x3_valid;
  logic        x3_layer;
  logic [2:0]  x3_group;
  logic [2:0]  x3_unit;
  logic        x3_word_end;
  logic        x3_report_end;
  logic signed [22:0] x3_weight_i;
  logic signed [22:0] x3_weight_q;
  logic [2:0]  x3_shift;

  assign active = issuing | load | load_delay1 | load_delay2 | x1_valid | x2_valid | x3_valid | ~rst_n;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // Copy of both layers' rows for the unit being expanded
  clock_gate u_set_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (set_clk)
  );

  always_ff @(posedge set_clk) begin
    for (int s = 0; s < 8; s++) begin
      set_i[0][s] <= rows0_i[12*s +: 12];
      set_q[0][s] <= rows0_q[12*s +: 12];
      set_i[1][s] <= rows1_i[12*s +: 12];
      set_q[1][s] <= rows1_q[12*s +: 12];
    end
  end

  // Port order: group, then layer, then port within the group
  assign unit_end = issuing & (port == 2'd3) & (group == 3'd7) & (layer == rank2);
  assign ready = ~issuing | unit_end;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      group <= 3'd0;
      layer <= 1'b0;
      port <= 2'd0;
      unit <= 3'd0;
      unit_last <= 1'b0;
      load_delay1 <= 1'b0;
      load_delay2 <= 1'b0;
    end else begin
      load_delay1 <= load;
      load_delay2 <= load_delay1;
      if (load) begin
        issuing <= 1'b1;
        group <= 3'd0;
        layer <= 1'b0;
        port <= 2'd0;
        unit <= load_unit;
        unit_last <= load_last;
      end else if (issuing) begin
        port <= port + 2'd1;
        if (port == 2'd3) begin
          if (rank2 & ~layer) begin
            layer <= 1'b1;
          end else begin
            layer <= 1'b0;
            group <= group + 3'd1;
          end
        end
        if (unit_end) begin
          issuing <= 1'b0;
        end
      end
    end
  end

  // Normalization shift, taken when the unit's first port reaches stage X2
  // The bounds stay valid for several cycles after the load because a walk restarts
  // them only with its first finished row.
  function automatic logic [2:0] shift_of(input logic [6:0] both);
    if (both[6]) return 3'd7;
    if (both[5]) return 3'd6;
    if (both[4]) return 3'd5;
    if (both[3]) return 3'd4;
    if (both[2]) return 3'd3;
    if (both[1]) return 3'd2;
    if (both[0]) return 3'd1;
    return 3'd0;
  endfunction

  always_ff @(posedge gclk) begin
    if (load_delay2) begin
      shift[0] <= shift_of(bound0_high);
      shift[1] <= shift_of(bound1_high);
    end
  end

  // Stage X0, beam phases, row selection and quarter turns
  logic       polarization;
  logic [1:0] n1;
  logic [1:0] n2;

  assign polarization = group[2];
  assign n1 = group[1:0];
  assign n2 = port;

  for (genvar l = 0; l < 4; l++) begin : g_beam_select
    logic [3:0]         m1;
    logic [3:0]         m2;
    logic [3:0]         phase;
    logic [2:0]         slot;
    logic               present;
    logic signed [11:0] x;
    logic signed [11:0] y;
    logic signed [12:0] turned_x;
    logic signed [12:0] turned_y;
    logic signed [12:0] turned_sum;
    logic signed [12:0] turned_difference;

    assign m1 = beams[8*l +: 4];
    assign m2 = beams[8*l+4 +: 4];
    assign phase = m1 * n1 + m2 * n2;
    assign slot = {polarization, 2'(l)};
    assign present = layer ? present1[slot] : present0[slot];
    assign x = present ? $signed(set_i[layer][slot]) : 12'sd0;
    assign y = present ? $signed(set_q[layer][slot]) : 12'sd0;

    // Turn by phase[3:2] quarters exactly, the table being symmetric
    always_comb begin
      case (phase[3:2])
        2'd0: begin
          turned_x = 13'(x);
          turned_y = 13'(y);
          turned_sum = 13'(x) + 13'(y);
          turned_difference = 13'(x) - 13'(y);
        end
        2'd1: begin
          turned_x = -13'(y);
          turned_y = 13'(x);
          turned_sum = 13'(x) - 13'(y);
          turned_difference = -13'(x) - 13'(y);
        end
        2'd2: begin
          turned_x = -13'(x);
          turned_y = -13'(y);
          turned_sum = -13'(x) - 13'(y);
          turned_difference = 13'(y) - 13'(x);
        end
        default: begin
          turned_x = 13'(y);
          turned_y = -13'(x);
          turned_sum = 13'(y) - 13'(x);
          turned_difference = 13'(x) + 13'(y);
        end
      endcase
    end

    // Operands of the eighth-turn step
    // Step 3 is step 1 on swapped operands with the real part negated, and step 2
    // multiplies the difference and the sum by 181.
    always_ff @(posedge gclk) begin
      case (phase[1:0])
        2'd2: begin
          x1_first[l] <= turned_difference;
          x1_second[l] <= turned_sum;
        end
        2'd3: begin
          x1_first[l] <= turned_y;
          x1_second[l] <= turned_x;
        end
        default: begin
          x1_first[l] <= turned_x;
          x1_second[l] <= turned_y;
        end
      endcase
      x1_step[l] <= (phase[1:0] == 2'd3) ? 2'd1 : phase[1:0];
      x1_negate[l] <= (phase[1:0] == 2'd3);
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      x1_valid <= 1'b0;
      x2_valid <= 1'b0;
      x3_valid <= 1'b0;
    end else begin
      x1_valid <= issuing;
      x2_valid <= x1_valid;
      x3_valid <= x2_valid;
    end
  end

  always_ff @(posedge gclk) begin
    x1_layer <= layer;
    x1_group <= group;
    x1_unit <= unit;
    x1_word_end <= (port == 2'd3);
    x1_report_end <= unit_end & unit_last;
    x2_layer <= x1_layer;
    x2_group <= x1_group;
    x2_unit <= x1_unit;
    x2_word_end <= x1_word_end;
    x2_report_end <= x1_report_end;
    x2_negate <= {x1_negate[3], x1_negate[2], x1_negate[1], x1_negate[0]};
  end

  // Stage X1, one beam times 256, 237 + 98j or 181 + 181j
  // The constants are written in signed digits, and a negated digit is the
  // complement plus a constant that depends on the step only.
  for (genvar l = 0; l < 4; l++) begin : g_beam_rotate
    logic signed [12:0] a;
    logic signed [12:0] b;
    logic               step1;
    logic               step2;
    logic               stepped;
    logic signed [21:0] re_b;
    logic signed [21:0] im_b;
    logic signed [12:0] re_5;
    logic signed [12:0] re_4;
    logic signed [12:0] re_2;
    logic signed [12:0] re_1;
    logic signed [12:0] re_0;
    logic signed [12:0] im_5;
    logic signed [12:0] im_4;
    logic signed [12:0] im_2;
    logic signed [12:0] im_1;
    logic signed [12:0] im_0;
    logic signed [21:0] re_correction;
    logic signed [21:0] im_correction;

    assign a = x1_first[l];
    assign b = x1_second[l];
    assign step1 = (x1_step[l] == 2'd1);
    assign step2 = (x1_step[l] == 2'd2);
    assign stepped = step1 | step2;

    // Real part: 256a, 237a - 98b, 181a
    assign re_b = step2 ? (22'(~a) <<< 6) : (step1 ? (22'(~b) <<< 7) : 22'sd0);
    assign re_5 = step1 ? b : 13'sd0;
    assign re_4 = stepped ? ~a : 13'sd0;
    assign re_2 = step1 ? ~a : (step2 ? a : 13'sd0);
    assign re_1 = step1 ? ~b : 13'sd0;
    assign re_0 = stepped ? a : 13'sd0;
    assign re_correction = step1 ? 22'sd150 : (step2 ? 22'sd80 : 22'sd0);

    // Imaginary part: 256b, 98a + 237b, 181b
    assign im_b = step2 ? (22'(~b) <<< 6) : (step1 ? (22'(a) <<< 7) : 22'sd0);
    assign im_5 = step1 ? ~a : 13'sd0;
    assign im_4 = stepped ? ~b : 13'sd0;
    assign im_2 = step1 ? ~b : (step2 ? b : 13'sd0);
    assign im_1 = step1 ? a : 13'sd0;
    assign im_0 = stepped ? b : 13'sd0;
    assign im_correction = step1 ? 22'sd52 : (step2 ? 22'sd80 : 22'sd0);

    always_ff @(posedge gclk) begin
      x2_real[l] <= (22'(a) <<< 8) + re_b + (22'(re_5) <<< 5) + (22'(re_4) <<< 4)
                  + (22'(re_2) <<< 2) + (22'(re_1) <<< 1) + 22'(re_0) + re_correction;
      x2_imag[l] <= (22'(b) <<< 8) + im_b + (22'(im_5) <<< 5) + (22'(im_4) <<< 4)
                  + (22'(im_2) <<< 2) + (22'(im_1) <<< 1) + 22'(im_0) + im_correction;
    end
  end

  // Stage X2, sum of the beams
  logic signed [22:0] weight_i;
  logic signed [22:0] weight_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [22:0] scaled_i;
  logic signed [22:0] scaled_q;
  /* verilator lint_on UNUSEDSIGNAL */

  // A negated real part is its complement plus one
  assign weight_i = 23'($signed(x2_real[0] ^ {22{x2_negate[0]}})) + 23'($signed(x2_real[1] ^ {22{x2_negate[1]}}))
                  + 23'($signed(x2_real[2] ^ {22{x2_negate[2]}})) + 23'($signed(x2_real[3] ^ {22{x2_negate[3]}}))
                  + 23'(x2_negate[0]) + 23'(x2_negate[1]) + 23'(x2_negate[2]) + 23'(x2_negate[3]);
  assign weight_q = 23'(x2_imag[0]) + 23'(x2_imag[1]) + 23'(x2_imag[2]) + 23'(x2_imag[3]);

  // Stage X3, normalization shift. The register between the sum and the
  // shift leaves the quantizer's stage the setup slack that its rounding ECO
  // needs. The unit's shift is taken with its port, since the next unit's
  // shift replaces it when that unit's first port reaches stage X2.
  always_ff @(posedge gclk) begin
    x3_layer <= x2_layer;
    x3_group <= x2_group;
    x3_unit <= x2_unit;
    x3_word_end <= x2_word_end;
    x3_report_end <= x2_report_end;
    x3_weight_i <= weight_i;
    x3_weight_q <= weight_q;
    x3_shift <= shift[x2_layer];
  end

  assign scaled_i = x3_weight_i >>> (4'd5 + {1'b0, x3_shift});
  assign scaled_q = x3_weight_q >>> (4'd5 + {1'b0, x3_shift});
  assign v_i = scaled_i[10:0];
  assign v_q = scaled_q[10:0];
  assign v_valid = x3_valid;
  assign v_layer = x3_layer;
  assign v_group = x3_group;
  assign v_unit = x3_unit;
  assign v_word_end = x3_word_end;
  assign v_report_end = x3_report_end;

endmodule
