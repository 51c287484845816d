// West end of the core: the activation and weight input registers and the
// sequencer. The sequencer frames dot products by the configured length,
// holds the result credits, lets the core take a configuration between dot
// products, and owns the direction of the unit, so that act_ready and
// wgt_ready are registers that are never high together. A change of
// direction waits on a settle count from the last beat or the last write.
module lmu_sequencer
  import lmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    act_valid,
  output logic                    act_ready,
  input  logic [BEAT_WIDTH-1:0]   act_data,
  input  logic                    wgt_valid,
  output logic                    wgt_ready,
  input  logic [10:0]             wgt_addr,
  input  logic [SRAMS*WORD_WIDTH-1:0] wgt_data,
  input  logic                    cfg_pending,
  input  logic                    cfg_current,
  input  logic [7:0]              cfg_length,
  input  logic [7:0]              cfg_scale,
  output logic                    cfg_take,
  input  logic                    credit_return,
  output logic                    beat_valid,
  output logic                    beat_first,
  output logic                    beat_last,
  output logic [BEAT_WIDTH-1:0]   beat_data,
  output logic                    write_valid,
  output logic [10:0]             write_addr,
  output logic [SRAMS*WORD_WIDTH-1:0] write_data,
  output logic [7:0]              lane_scale
);

  // A write must reach a slice at least 9 cycles after its last beat, and a
  // beat at least 3 cycles after a write. Column 3 sees a beat 3 * LANES
  // cycles after column 0 but a write only 3 cycles after, so the first write
  // is accepted 3 * LANES + 6 cycles after the last beat. Column 0 sets the
  // 3 cycles from the last write to beat 0.
  localparam int READ_SETTLE = 3 * LANES + 5;
  localparam int WRITE_SETTLE = 2;

  // Lane 0 of column 0 reaches the finalizers' sum stage in cycle 13 after
  // the last beat. The lanes of the dot product before have left it by then,
  // since they take 4 * LANES cycles and dot products are 32 beats or more.
  localparam logic [3:0] SCALE_DELAY = 4'd11;

  localparam logic [6:0] CREDITS = 7'(FIFO_DEPTH);
  localparam logic [6:0] DOT_CREDITS = 7'(RESULT_BEATS);

  typedef enum logic [1:0] {
    ACTIVATIONS,
    TO_WEIGHTS,
    WEIGHTS,
    TO_ACTIVATIONS
  } direction_t;

  direction_t direction;
  direction_t direction_next;
  logic       act_accept;
  logic       last_accept;
  logic       wgt_accept;
  logic [7:0] beat_count;
  logic       in_dot;
  logic       in_dot_next;
  logic       at_last;
  logic       at_last_next;
  logic [6:0] credits;
  logic [6:0] credits_returned;
  logic       credit_in;
  logic       credit_short_next;
  logic [5:0] settle;
  logic [5:0] settle_next;
  logic       settled_next;
  logic       take_waits_next;
  logic       act_ready_next;
  logic [7:0] drain_scale;
  logic [3:0] scale_count;

  assign act_accept = act_valid && act_ready;
  assign last_accept = act_accept && at_last;
  assign wgt_accept = wgt_valid && wgt_ready;

  // Framing
  assign in_dot = beat_count != 8'd0;
  assign in_dot_next = !last_accept && (in_dot || act_accept);
  assign at_last_next = act_accept ? !at_last && (beat_count + 8'd1 == cfg_length) : at_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= 8'd0;
      at_last <= 1'b0;
    end else begin
      if (last_accept) begin
        beat_count <= 8'd0;
      end else if (act_accept) begin
        beat_count <= beat_count + 8'd1;
      end
      at_last <= at_last_next;
    end
  end

  // Credits
  assign credits_returned = credits + 7'(credit_in);
  assign credit_short_next = last_accept ? credits_returned < 2 * DOT_CREDITS : credits_returned < DOT_CREDITS;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in <= 1'b0;
      credits <= CREDITS;
    end else begin
      credit_in <= credit_return;
      credits <= credits_returned - (last_accept ? DOT_CREDITS : 7'd0);
    end
  end

  // Configuration take, only with act_ready low between dot products
  assign cfg_take = cfg_pending && !in_dot && !act_ready;
  assign take_waits_next = cfg_pending && !cfg_take && !in_dot_next;

  // Settle count
  always_comb begin
    if (last_accept) begin
      settle_next = 6'(READ_SETTLE);
    end else if (wgt_accept) begin
      settle_next = 6'(WRITE_SETTLE);
    end else if (settle != 6'd0) begin
      settle_next = settle - 6'd1;
    end else begin
      settle_next = 6'd0;
    end
  end

  assign settled_next = settle_next == 6'd0;

  // Direction
  always_comb begin
    direction_next = direction;
    case (direction)
      ACTIVATIONS: begin
        if (!in_dot_next && wgt_valid && settled_next) begin
          direction_next = WEIGHTS;
        end else if (!in_dot_next && wgt_valid) begin
          direction_next = TO_WEIGHTS;
        end
      end
      TO_WEIGHTS: begin
        if (settled_next) begin
          direction_next = WEIGHTS;
        end
      end
      WEIGHTS: begin
        if (wgt_ready && !wgt_valid && act_valid && settled_next) begin
          direction_next = ACTIVATIONS;
        end else if (wgt_ready && !wgt_valid && act_valid) begin
          direction_next = TO_ACTIVATIONS;
        end
      end
      TO_ACTIVATIONS: begin
        if (wgt_valid) begin
          direction_next = WEIGHTS;
        end else if (settled_next) begin
          direction_next = ACTIVATIONS;
        end
      end
    endcase
  end

  // Between dot products act_ready rises only after a cycle with act_valid
  // high and wgt_valid low, so that a write offered together with a beat on
  // an idle unit goes first
  always_comb begin
    act_ready_next = direction_next == ACTIVATIONS && cfg_current && !take_waits_next
                     && !(at_last_next && credit_short_next);
    if (!in_dot_next && !(act_valid && !wgt_valid)) begin
      act_ready_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      direction <= WEIGHTS;
      settle <= 6'd0;
      act_ready <= 1'b0;
      wgt_ready <= 1'b0;
    end else begin
      direction <= direction_next;
      settle <= settle_next;
      act_ready <= act_ready_next;
      wgt_ready <= direction_next == WEIGHTS;
    end
  end

  // Output scale tag of the dot product that has just ended
  always_ff @(posedge clk) begin
    if (rst) begin
      scale_count <= 4'd0;
    end else if (last_accept) begin
      scale_count <= SCALE_DELAY;
    end else if (scale_count != 4'd0) begin
      scale_count <= scale_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (last_accept) begin
      drain_scale <= cfg_scale;
    end
    if (scale_count == 4'd1) begin
      lane_scale <= drain_scale;
    end
  end

  // West input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      beat_valid <= act_accept;
      write_valid <= wgt_accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= !in_dot;
    beat_last <= at_last;
    beat_data <= act_data;
    write_addr <= wgt_addr;
    write_data <= wgt_data;
  end

endmodule
