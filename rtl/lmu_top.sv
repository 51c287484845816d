// Top level of the LMU: the west sequencer, four column nodes along the
// spine, eight slices, the two finalizers and ring node 0 in the middle, and
// the result FIFO at the east edge. North slices 0 to 3 and south slices 4
// to 7 share the column nodes, and each row has its own drain chain and
// finalizer.
module lmu_top
  import lmu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        act_valid,
  output logic                        act_ready,
  input  logic [BEAT_WIDTH-1:0]       act_data,
  input  logic                        wgt_valid,
  output logic                        wgt_ready,
  input  logic [10:0]                 wgt_addr,
  input  logic [SRAMS*WORD_WIDTH-1:0] wgt_data,
  output logic                        res_valid,
  input  logic                        res_ready,
  output logic [15:0]                 res_data,
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic [7:0]                  ring_in,
  input  logic                        ring_in_valid,
  output logic                        ring_in_ready,
  output logic [7:0]                  ring_out,
  output logic                        ring_out_valid,
  input  logic                        scan_en,
  input  logic [2*SLICES-1:0]         scan_in,
  output logic [2*SLICES-1:0]         scan_out
);

  localparam int WEST_NODE = COLUMNS / 2 - 1;
  localparam int EAST_NODE = COLUMNS / 2;

  // Resets
  logic rst;
  logic ring_rst;

  lmu_reset_sync u_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .reset(rst)
  );

  lmu_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .reset_n(ring_rst_n),
    .reset(ring_rst)
  );

  // Configuration crossing
  logic        cfg_req;
  logic        cfg_busy;
  logic [15:0] cfg_word;
  logic        cfg_ack;
  logic        cfg_seen;
  logic        cfg_loaded;
  logic        cfg_current;
  logic        cfg_pending;
  logic        cfg_take;
  logic [7:0]  cfg_length;
  logic [7:0]  cfg_scale;
  logic [7:0]  ring_link [SLICES+1];
  logic [SLICES:0] ring_link_valid;

  lmu_config_node u_config_node (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .ring_in(ring_in),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .node_out(ring_link[0]),
    .node_out_valid(ring_link_valid[0]),
    .exit_in(ring_link[SLICES]),
    .exit_in_valid(ring_link_valid[SLICES]),
    .ring_out(ring_out),
    .ring_out_valid(ring_out_valid),
    .cfg_req(cfg_req),
    .cfg_busy(cfg_busy),
    .cfg_word(cfg_word),
    .cfg_ack(cfg_ack),
    .cfg_seen(cfg_seen),
    .cfg_loaded(cfg_loaded)
  );

  lmu_config_core u_config_core (
    .clk(clk),
    .rst(rst),
    .cfg_req(cfg_req),
    .cfg_busy(cfg_busy),
    .cfg_word(cfg_word),
    .take(cfg_take),
    .pending(cfg_pending),
    .cfg_ack(cfg_ack),
    .cfg_seen(cfg_seen),
    .cfg_loaded(cfg_loaded),
    .current(cfg_current),
    .length(cfg_length),
    .scale(cfg_scale)
  );

  // Sequencer and west input registers
  logic                        west_beat_valid;
  logic                        west_beat_first;
  logic                        west_beat_last;
  logic [BEAT_WIDTH-1:0]       west_beat_data;
  logic                        west_write_valid;
  logic [10:0]                 west_write_addr;
  logic [SRAMS*WORD_WIDTH-1:0] west_write_data;
  logic [7:0]                  lane_scale;
  logic                        credit_return;

  lmu_sequencer u_sequencer (
    .clk(clk),
    .rst(rst),
    .act_valid(act_valid),
    .act_ready(act_ready),
    .act_data(act_data),
    .wgt_valid(wgt_valid),
    .wgt_ready(wgt_ready),
    .wgt_addr(wgt_addr),
    .wgt_data(wgt_data),
    .cfg_pending(cfg_pending),
    .cfg_current(cfg_current),
    .cfg_length(cfg_length),
    .cfg_scale(cfg_scale),
    .cfg_take(cfg_take),
    .credit_return(credit_return),
    .beat_valid(west_beat_valid),
    .beat_first(west_beat_first),
    .beat_last(west_beat_last),
    .beat_data(west_beat_data),
    .write_valid(west_write_valid),
    .write_addr(west_write_addr),
    .write_data(west_write_data),
    .lane_scale(lane_scale)
  );

  // Column nodes
  logic [COLUMNS-1:0]          column_beat_valid;
  logic [COLUMNS-1:0]          column_beat_first;
  logic [COLUMNS-1:0]          column_beat_last;
  logic [BEAT_WIDTH-1:0]       column_beat_data [COLUMNS];
  // The last column passes its write on to no one
  /* verilator lint_off UNUSEDSIGNAL */
  logic [COLUMNS-1:0]          column_write_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0]                 column_write_addr [COLUMNS];
  logic [SRAMS*WORD_WIDTH-1:0] column_write_data [COLUMNS];
  logic [COLUMNS-1:0]          north_write;
  logic [COLUMNS-1:0]          south_write;
  logic [COLUMNS-1:0]          north_drain_valid;
  logic [DRAIN_WIDTH-1:0]      north_drain_data [COLUMNS];
  logic [COLUMNS-1:0]          south_drain_valid;
  logic [DRAIN_WIDTH-1:0]      south_drain_data [COLUMNS];
  logic [COLUMNS-1:0]          north_chain_valid;
  logic [DRAIN_WIDTH-1:0]      north_chain_data [COLUMNS];
  logic [COLUMNS-1:0]          south_chain_valid;
  logic [DRAIN_WIDTH-1:0]      south_chain_data [COLUMNS];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    // Spine delays of LANES + 1, LANES and LANES - 1 beats between columns
    localparam int ACT_DELAY = (c == 0) ? 1 : LANES + 2 - c;

    logic                   beat_valid_in;
    logic                   beat_first_in;
    logic                   beat_last_in;
    logic [BEAT_WIDTH-1:0]  beat_data_in;
    logic                   write_valid_in;
    logic [10:0]            write_addr_in;
    logic [SRAMS*WORD_WIDTH-1:0] write_data_in;
    logic                   north_through_valid;
    logic [DRAIN_WIDTH-1:0] north_through_data;
    logic                   south_through_valid;
    logic [DRAIN_WIDTH-1:0] south_through_data;

    if (c == 0) begin : g_west_end
      assign beat_valid_in = west_beat_valid;
      assign beat_first_in = west_beat_first;
      assign beat_last_in = west_beat_last;
      assign beat_data_in = west_beat_data;
      assign write_valid_in = west_write_valid;
      assign write_addr_in = west_write_addr;
      assign write_data_in = west_write_data;
    end else begin : g_spine
      assign beat_valid_in = column_beat_valid[c-1];
      assign beat_first_in = column_beat_first[c-1];
      assign beat_last_in = column_beat_last[c-1];
      assign beat_data_in = column_beat_data[c-1];
      assign write_valid_in = column_write_valid[c-1];
      assign write_addr_in = column_write_addr[c-1];
      assign write_data_in = column_write_data[c-1];
    end

    // The west half drains eastwards and the east half westwards
    if (c == 0 || c == COLUMNS - 1) begin : g_chain_end
      assign north_through_valid = 1'b0;
      assign north_through_data = '0;
      assign south_through_valid = 1'b0;
      assign south_through_data = '0;
    end else if (c <= WEST_NODE) begin : g_chain_west
      assign north_through_valid = north_chain_valid[c-1];
      assign north_through_data = north_chain_data[c-1];
      assign south_through_valid = south_chain_valid[c-1];
      assign south_through_data = south_chain_data[c-1];
    end else begin : g_chain_east
      assign north_through_valid = north_chain_valid[c+1];
      assign north_through_data = north_chain_data[c+1];
      assign south_through_valid = south_chain_valid[c+1];
      assign south_through_data = south_chain_data[c+1];
    end

    lmu_column_node #(
      .ACT_DELAY(ACT_DELAY),
      .NORTH_SLICE(c),
      .SOUTH_SLICE(c + COLUMNS)
    ) u_column_node (
      .clk(clk),
      .rst(rst),
      .beat_valid_in(beat_valid_in),
      .beat_first_in(beat_first_in),
      .beat_last_in(beat_last_in),
      .beat_data_in(beat_data_in),
      .beat_valid(column_beat_valid[c]),
      .beat_first(column_beat_first[c]),
      .beat_last(column_beat_last[c]),
      .beat_data(column_beat_data[c]),
      .write_valid_in(write_valid_in),
      .write_addr_in(write_addr_in),
      .write_data_in(write_data_in),
      .write_valid(column_write_valid[c]),
      .write_addr(column_write_addr[c]),
      .write_data(column_write_data[c]),
      .north_write(north_write[c]),
      .south_write(south_write[c]),
      .north_drain_valid(north_drain_valid[c]),
      .north_drain_data(north_drain_data[c]),
      .south_drain_valid(south_drain_valid[c]),
      .south_drain_data(south_drain_data[c]),
      .north_through_valid(north_through_valid),
      .north_through_data(north_through_data),
      .south_through_valid(south_through_valid),
      .south_through_data(south_through_data),
      .north_valid(north_chain_valid[c]),
      .north_data(north_chain_data[c]),
      .south_valid(south_chain_valid[c]),
      .south_data(south_chain_data[c])
    );
  end

  // Slices
  lmu_slice u_slice_0 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .act_valid(column_beat_valid[0]),
    .act_first(column_beat_first[0]),
    .act_last(column_beat_last[0]),
    .act_data(column_beat_data[0]),
    .wgt_valid(north_write[0]),
    .wgt_addr(column_write_addr[0][7:0]),
    .wgt_data(column_write_data[0]),
    .drain_valid(north_drain_valid[0]),
    .drain_data(north_drain_data[0]),
    .ring_in(ring_link[0]),
    .ring_in_valid(ring_link_valid[0]),
    .ring_out(ring_link[1]),
    .ring_out_valid(ring_link_valid[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0])
  );

  lmu_slice u_slice_1 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .act_valid(column_beat_valid[1]),
    .act_first(column_beat_first[1]),
    .act_last(column_beat_last[1]),
    .act_data(column_beat_data[1]),
    .wgt_valid(north_write[1]),
    .wgt_addr(column_write_addr[1][7:0]),
    .wgt_data(column_write_data[1]),
    .drain_valid(north_drain_valid[1]),
    .drain_data(north_drain_data[1]),
    .ring_in(ring_link[1]),
    .ring_in_valid(ring_link_valid[1]),
    .ring_out(ring_link[2]),
    .ring_out_valid(ring_link_valid[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2])
  );

  lmu_slice u_slice_2 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .act_valid(column_beat_valid[2]),
    .act_first(column_beat_first[2]),
    .act_last(column_beat_last[2]),
    .act_data(column_beat_data[2]),
    .wgt_valid(north_write[2]),
    .wgt_addr(column_write_addr[2][7:0]),
    .wgt_data(column_write_data[2]),
    .drain_valid(north_drain_valid[2]),
    .drain_data(north_drain_data[2]),
    .ring_in(ring_link[2]),
    .ring_in_valid(ring_link_valid[2]),
    .ring_out(ring_link[3]),
    .ring_out_valid(ring_link_valid[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4])
  );

  lmu_slice u_slice_3 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .act_valid(column_beat_valid[3]),
    .act_first(column_beat_first[3]),
    .act_last(column_beat_last[3]),
    .act_data(column_beat_data[3]),
    .wgt_valid(north_write[3]),
    .wgt_addr(column_write_addr[3][7:0]),
    .wgt_data(column_write_data[3]),
    .drain_valid(north_drain_valid[3]),
    .drain_data(north_drain_data[3]),
    .ring_in(ring_link[3]),
    .ring_in_valid(ring_link_valid[3]),
    .ring_out(ring_link[4]),
    .ring_out_valid(ring_link_valid[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6])
  );

  lmu_slice u_slice_4 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .act_valid(column_beat_valid[0]),
    .act_first(column_beat_first[0]),
    .act_last(column_beat_last[0]),
    .act_data(column_beat_data[0]),
    .wgt_valid(south_write[0]),
    .wgt_addr(column_write_addr[0][7:0]),
    .wgt_data(column_write_data[0]),
    .drain_valid(south_drain_valid[0]),
    .drain_data(south_drain_data[0]),
    .ring_in(ring_link[4]),
    .ring_in_valid(ring_link_valid[4]),
    .ring_out(ring_link[5]),
    .ring_out_valid(ring_link_valid[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8])
  );

  lmu_slice u_slice_5 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .act_valid(column_beat_valid[1]),
    .act_first(column_beat_first[1]),
    .act_last(column_beat_last[1]),
    .act_data(column_beat_data[1]),
    .wgt_valid(south_write[1]),
    .wgt_addr(column_write_addr[1][7:0]),
    .wgt_data(column_write_data[1]),
    .drain_valid(south_drain_valid[1]),
    .drain_data(south_drain_data[1]),
    .ring_in(ring_link[5]),
    .ring_in_valid(ring_link_valid[5]),
    .ring_out(ring_link[6]),
    .ring_out_valid(ring_link_valid[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(scan_out[11:10])
  );

  lmu_slice u_slice_6 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .act_valid(column_beat_valid[2]),
    .act_first(column_beat_first[2]),
    .act_last(column_beat_last[2]),
    .act_data(column_beat_data[2]),
    .wgt_valid(south_write[2]),
    .wgt_addr(column_write_addr[2][7:0]),
    .wgt_data(column_write_data[2]),
    .drain_valid(south_drain_valid[2]),
    .drain_data(south_drain_data[2]),
    .ring_in(ring_link[6]),
    .ring_in_valid(ring_link_valid[6]),
    .ring_out(ring_link[7]),
    .ring_out_valid(ring_link_valid[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(scan_out[13:12])
  );

  lmu_slice u_slice_7 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .act_valid(column_beat_valid[3]),
    .act_first(column_beat_first[3]),
    .act_last(column_beat_last[3]),
    .act_data(column_beat_data[3]),
    .wgt_valid(south_write[3]),
    .wgt_addr(column_write_addr[3][7:0]),
    .wgt_data(column_write_data[3]),
    .drain_valid(south_drain_valid[3]),
    .drain_data(south_drain_data[3]),
    .ring_in(ring_link[7]),
    .ring_in_valid(ring_link_valid[7]),
    .ring_out(ring_link[8]),
    .ring_out_valid(ring_link_valid[8]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(scan_out[15:14])
  );

  // Finalizers
  logic       result_valid;
  logic [7:0] north_result;
  logic [7:0] south_result;

  lmu_finalizer u_north_finalizer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .west_valid(north_chain_valid[WEST_NODE]),
    .west_drain(north_chain_data[WEST_NODE]),
    .east_valid(north_chain_valid[EAST_NODE]),
    .east_drain(north_chain_data[EAST_NODE]),
    .scale(lane_scale),
    .result_valid(result_valid),
    .result(north_result)
  );

  lmu_finalizer u_south_finalizer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .west_valid(south_chain_valid[WEST_NODE]),
    .west_drain(south_chain_data[WEST_NODE]),
    .east_valid(south_chain_valid[EAST_NODE]),
    .east_drain(south_chain_data[EAST_NODE]),
    .scale(lane_scale),
    // both rows finish in the same cycles
    /* verilator lint_off PINCONNECTEMPTY */
    .result_valid(),
    /* verilator lint_on PINCONNECTEMPTY */
    .result(south_result)
  );

  // Result FIFO and result register
  lmu_result_fifo u_result_fifo (
    .clk(clk),
    .rst(rst),
    .in_valid(result_valid),
    .in_data({south_result, north_result}),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .credit_return(credit_return)
  );

endmodule
