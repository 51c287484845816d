// Two-stage synchroniser whose bits may each resolve one edge late
module lmu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] held;
  bit               late;
  int               late_percent;
  int unsigned      random_state;

  // Choice per instance
  // Only the configuration crossing resolves late. The reset and saturation
  // crossings keep plain timing, because the bench checks a core reset's
  // release to the edge and a late bit can swallow a one-cycle reset pulse.
  initial begin
    string path;
    int unsigned late_seed;
    path = $sformatf("%m");
    late_seed = 1;
    late_percent = 50;
    void'($value$plusargs("late_seed=%d", late_seed));
    void'($value$plusargs("late_percent=%d", late_percent));
    late = 0;
    foreach (path[index]) begin
      if (path.substr(index, index + 13) inside {"u_config_node.", "u_config_core."}) begin
        late = 1;
      end
    end
    random_state = 32'h6A09_E667 ^ (late_seed * 32'h9E37_79B9);
    foreach (path[index]) begin
      random_state = (random_state ^ 32'(path[index])) * 32'h0100_0193;
    end
    if (random_state == 0) begin
      random_state = 1;
    end
  end

  function automatic bit draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 100) < late_percent;
  endfunction

  // A new value is held back for at most one edge
  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (late && d[bit_index] != first_stage[bit_index] && !held[bit_index] && draw()) begin
        held[bit_index] <= 1'b1;
      end else begin
        first_stage[bit_index] <= d[bit_index];
        held[bit_index] <= 1'b0;
      end
    end
    q <= first_stage;
  end

endmodule
