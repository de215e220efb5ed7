// Core reset hold
module reset_hold #(
  parameter int CYCLES = 16
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  localparam int WIDTH = $clog2(CYCLES + 1);
  localparam logic [WIDTH-1:0] LAST = WIDTH'(CYCLES - 1);

  logic [WIDTH-1:0] count;
  logic             done;

  // Count the cycles since the synchronizer released
  always_ff @(posedge clk) begin
    if (!rst_n_in) begin
      count <= '0;
      done <= 1'b0;
    end else if (!done) begin
      count <= count + 1'b1;
      done <= count == LAST;
    end
  end

  // Assert with the synchronizer, release CYCLES edges after it. The
  // synchronizer already passes the pin straight through in test mode.
  assign rst_n_out = rst_n_in && (done || test_mode);

endmodule
