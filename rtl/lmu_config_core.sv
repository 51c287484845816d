// Core side of the configuration crossing. The request is synchronised, and
// the held word is taken when the sequencer allows it between dot products.
// The acknowledge then stays high until the request falls.
module lmu_config_core (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_req,
  input  logic        cfg_busy,
  input  logic [15:0] cfg_word,
  input  logic        take,
  output logic        pending,
  output logic        cfg_ack,
  output logic        cfg_seen,
  output logic        cfg_loaded,
  output logic        current,
  output logic [7:0]  length,
  output logic [7:0]  scale
);

  logic request;
  logic ring_busy;

  lmu_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .d(cfg_req),
    .q(request)
  );

  assign pending = request && !cfg_ack;

  // Current configuration after a core reset
  // The ring's busy level is high from before a request until after its
  // acknowledge, so it is still high when the first take happens. Once it
  // reads low after a take, no newer word waits on the ring side.
  lmu_sync #(
    .WIDTH(1)
  ) u_busy_sync (
    .clk(clk),
    .d(cfg_busy),
    .q(ring_busy)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      current <= 1'b0;
    end else if (cfg_loaded && !ring_busy) begin
      current <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
      cfg_seen <= 1'b0;
      cfg_loaded <= 1'b0;
    end else begin
      cfg_seen <= request;
      if (take) begin
        cfg_ack <= 1'b1;
        cfg_loaded <= 1'b1;
      end else if (!request) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // Held word, stable while the request is high
  always_ff @(posedge clk) begin
    if (take) begin
      length <= cfg_word[15:8];
      scale <= cfg_word[7:0];
    end
  end

endmodule
