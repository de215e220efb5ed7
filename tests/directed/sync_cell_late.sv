// Synchronizer that resolves late
module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;
  logic held = 1'b0;
  bit late_always = 1'b0;
  bit late_random = 1'b0;
  int unsigned draw = 0;
  int changes = 0;
  int late_changes = 0;
  string path;
  string names;
  int seed;

  // Tell whether the instance path contains one of the comma-separated names
  function automatic bit named(string path, string names);
    int from;
    string name;
    from = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        name = names.substr(from, i - 1);
        from = i + 1;
        if (name.len() > 0)
          for (int j = 0; j + name.len() <= path.len(); j++)
            if (path.substr(j, j + name.len() - 1) == name)
              return 1'b1;
      end
    return 1'b0;
  endfunction

  // Step a xorshift generator, seeded per instance from the path
  function automatic int unsigned next_draw(int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("late_sync=%s", names))
      late_always = named(path, names);
    if ($value$plusargs("late_seed=%d", seed)) begin
      late_random = 1'b1;
      draw = 32'h811C_9DC5 ^ seed;
      for (int i = 0; i < path.len(); i++)
        draw = (draw ^ path[i]) * 32'h0100_0193;
      if (draw == 0)
        draw = 1;
    end
    if (late_always)
      $display("late synchronizer %s: every change resolves one edge late", path);
    else if (late_random)
      $display("late synchronizer %s: changes resolve one edge late at random, seed %0d", path, seed);
  end

  // Keep the old value for one edge, never for two in a row, as a first
  // stage that went metastable and settled back would
  always @(posedge clk) begin
    if (d != first_stage && !held) begin
      changes++;
      if (late_random)
        draw = next_draw(draw);
      if (late_always || late_random && draw[0]) begin
        late_changes++;
        held <= 1'b1;
      end else begin
        first_stage <= d;
      end
    end else begin
      first_stage <= d;
      held <= 1'b0;
    end
    q <= first_stage;
  end

  final
    if (late_always || late_random)
      $display("late synchronizer %s: %0d of %0d changes resolved one edge late", path, late_changes, changes);

endmodule
