// Ring node 0 with the LENGTH, SCALE, STATUS and TAKEN registers, the ring
// side of the configuration crossing and the ring's exit register. A write to
// LENGTH or SCALE, a ring reset and a core that has lost its configuration
// each offer the registers to the core as a held word with a four-phase
// request. The word is loaded only while the core shows neither an
// acknowledge nor its copy of the request, so it never changes under a take.
module lmu_config_node
  import lmu_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  output logic [7:0]  node_out,
  output logic        node_out_valid,
  input  logic [7:0]  exit_in,
  input  logic        exit_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,
  output logic        cfg_req,
  output logic        cfg_busy,
  output logic [15:0] cfg_word,
  input  logic        cfg_ack,
  input  logic        cfg_seen,
  input  logic        cfg_loaded
);

  localparam logic [2:0] LENGTH_REGISTER = 3'd0;
  localparam logic [2:0] SCALE_REGISTER = 3'd1;
  localparam logic [2:0] STATUS_REGISTER = 3'd2;
  localparam logic [2:0] TAKEN_REGISTER = 3'd3;

  logic [2:0] register_address;
  logic       register_write;
  logic [7:0] register_write_data;
  logic [7:0] register_read_data;
  logic [7:0] length;
  logic [7:0] scale;
  logic [7:0] taken;
  logic       core_ack;
  logic       core_seen;
  logic       core_loaded;
  logic [1:0] wake_count;
  logic       settled;
  logic       offer;
  logic       loading;
  logic       idle;
  logic       load;
  logic       write_config;
  logic       rest_now;
  logic       rest_last;

  // Node 0
  lmu_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .in_byte(ring_in),
    .in_valid(ring_in_valid && ring_in_ready),
    .out_byte(node_out),
    .out_valid(node_out_valid),
    .reg_addr(register_address),
    .reg_write(register_write),
    .reg_wdata(register_write_data),
    .reg_rdata(register_read_data)
  );

  always_comb begin
    case (register_address)
      LENGTH_REGISTER: register_read_data = length;
      SCALE_REGISTER: register_read_data = scale;
      STATUS_REGISTER: register_read_data = {6'd0, offer || loading || cfg_req, core_loaded};
      TAKEN_REGISTER: register_read_data = taken;
      default: register_read_data = 8'd0;
    endcase
  end

  assign write_config = register_write && (register_address == LENGTH_REGISTER || register_address == SCALE_REGISTER);

  // Registers
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      length <= LENGTH_DEFAULT;
      scale <= SCALE_DEFAULT;
    end else if (register_write) begin
      if (register_address == LENGTH_REGISTER) begin
        length <= (register_write_data < LENGTH_MIN) ? LENGTH_MIN : register_write_data;
      end
      if (register_address == SCALE_REGISTER) begin
        scale <= register_write_data;
      end
    end
  end

  // Wake-up after a ring reset
  // The synchronisers below keep running through a ring reset, so three
  // cycles are enough for them to show the core's present state.
  assign settled = wake_count == 2'd3;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      wake_count <= 2'd0;
      ring_in_ready <= 1'b0;
    end else begin
      if (!settled) begin
        wake_count <= wake_count + 2'd1;
      end
      ring_in_ready <= settled;
    end
  end

  // Configuration crossing, ring side
  lmu_sync #(
    .WIDTH(3)
  ) u_core_sync (
    .clk(ring_clk),
    .d({cfg_ack, cfg_seen, cfg_loaded}),
    .q({core_ack, core_seen, core_loaded})
  );

  assign idle = !cfg_req && !loading && !core_ack && !core_seen;
  assign load = offer && idle && settled;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      offer <= 1'b1;
      loading <= 1'b0;
      cfg_req <= 1'b0;
      taken <= 8'd0;
    end else begin
      if (write_config) begin
        offer <= 1'b1;
      end else if (load) begin
        offer <= 1'b0;
      end else if (idle && !core_loaded) begin
        offer <= 1'b1;
      end
      loading <= load;
      if (loading) begin
        cfg_req <= 1'b1;
      end else if (core_ack) begin
        cfg_req <= 1'b0;
      end
      if (cfg_req && core_ack) begin
        taken <= taken + 8'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (load) begin
      cfg_word <= {length, scale};
    end
  end

  // Busy until node 0 has found the crossing at rest at two ring_clk edges in
  // a row: no offer, load or request in progress, and the core seen loaded
  // and no longer seeing a request. Node 0 sees the core two cycles late, so
  // its own state alone could go idle between an acknowledge given before a
  // core reset and the offer that the reset calls for. The three bits of the
  // core are synchronised one by one, so a sample taken as a core reset
  // clears them may show each bit before or after the reset; the sample one
  // edge later shows the reset. After a core reset the core waits for this
  // level to fall before it raises act_ready. The acknowledge needs no term
  // of its own, since the core only raises it with its copy of the request.
  assign rest_now = !(offer || loading || cfg_req || core_seen || !core_loaded);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      rest_last <= 1'b0;
      cfg_busy <= 1'b1;
    end else begin
      rest_last <= rest_now;
      cfg_busy <= !(rest_now && rest_last);
    end
  end

  // Exit register
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= exit_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out <= exit_in;
  end

endmodule
