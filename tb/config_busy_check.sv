// Node 0's busy level against its rule: low only after two ring_clk edges at rest in a row
module config_busy_check (
  input logic ring_clk,
  input logic ring_rst,
  input logic offer,
  input logic loading,
  input logic cfg_req,
  input logic core_seen,
  input logic core_loaded,
  input logic cfg_busy
);

  logic rest;
  logic [1:0] history;
  bit armed = 0;

  // The rest condition as the specification states it, from STATUS[1] and
  // node 0's synchronised view of the core
  assign rest = !(offer || loading || cfg_req) && !core_seen && core_loaded;

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      armed <= 1;
      history <= 2'b00;
    end else if (armed) begin
      if (!cfg_busy && history != 2'b11) begin
        lmu_tb.errors++;
        $display("ERROR time %0t: node 0's busy level is low without two edges at rest before it", $realtime);
      end
      if (cfg_busy && history == 2'b11) begin
        lmu_tb.errors++;
        $display("ERROR time %0t: node 0's busy level is high after two edges at rest", $realtime);
      end
      history <= {history[0], rest};
    end
  end

endmodule

bind lmu_config_node config_busy_check u_busy_check (.*);
