// Ahvaz-SDM top with twelve correlator tiles, the metric engine and the top's own
// logic. Samples are checked and numbered at the west edge and reach every tile
// over a four-stage broadcast tree. APB accesses cross to clk_corr in the bridge
// and reach the tiles, the engine and the top registers on a pipelined
// configuration bus.
module ahvaz_sdm (
  input  logic         clk_corr,
  input  logic         rst_corr_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         scan_en,
  // Chains 0 to 6 run through the tiles, and layout adds the top's clk_corr
  // flops at their tails. Chain 7 holds the pclk flops alone.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  input  logic         sample_valid,
  input  logic [3:0]   sample_lower,
  input  logic [3:0]   sample_upper,

  // Address bits 1:0 are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic [63:0]  metric_data,
  output logic         metric_valid,
  input  logic         metric_ready,

  input  logic [287:0] mem_wr_in,
  output logic [287:0] mem_wr_out
);

  import sdm_pkg::*;

  // clk_corr reset
  logic       rst_west_n;
  logic [5:0] rst_column_n;
  logic       rst_engine_n;

  reset_tree u_reset (
    .clk          (clk_corr),
    .rst_async_n  (rst_corr_n),
    .rst_west_n   (rst_west_n),
    .rst_column_n (rst_column_n),
    .rst_engine_n (rst_engine_n)
  );

  // Sample input
  logic                  sample_accept;
  logic                  sample_early;
  logic [3:0]            port_lower;
  logic [3:0]            port_upper;
  logic [INDEX_BITS-1:0] sample_index;

  sample_input u_sample_input (
    .clk          (clk_corr),
    .rst_n        (rst_west_n),
    .sample_valid (sample_valid),
    .sample_lower (sample_lower),
    .sample_upper (sample_upper),
    .accept       (sample_accept),
    .early        (sample_early),
    .lower        (port_lower),
    .upper        (port_upper),
    .index        (sample_index)
  );

  // Sample broadcast
  logic [1:0]                 half_valid;
  logic [1:0][3:0]            half_lower;
  logic [1:0][3:0]            half_upper;
  logic [1:0][INDEX_BITS-1:0] half_index;

  sample_broadcast u_broadcast (
    .clk        (clk_corr),
    .accept     (sample_accept),
    .lower      (port_lower),
    .upper      (port_upper),
    .index      (sample_index),
    .half_valid (half_valid),
    .half_lower (half_lower),
    .half_upper (half_upper),
    .half_index (half_index)
  );

  // APB bridge
  logic        bus_issue;
  logic        bus_top;
  logic        bus_tile;
  logic        bus_write;
  logic [11:2] bus_addr;
  logic [31:0] bus_wdata;
  logic        response_valid;
  logic [31:0] response_rdata;

  apb_bridge u_bridge (
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_paddr      (apb_paddr[15:2]),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk_corr       (clk_corr),
    .corr_rst_n     (rst_west_n),
    .bus_issue      (bus_issue),
    .bus_top        (bus_top),
    .bus_tile       (bus_tile),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .response_valid (response_valid),
    .response_rdata (response_rdata)
  );

  // Top registers
  logic [31:0] local_rdata;

  top_regs u_regs (
    .clk          (clk_corr),
    .rst_n        (rst_west_n),
    .issue        (bus_issue),
    .request      (bus_top),
    .write        (bus_write),
    .addr         ({bus_addr, 2'b00}),
    .clear_early  (bus_wdata[0]),
    .early        (sample_early),
    .accept       (sample_accept),
    .accept_index (sample_index),
    .rdata        (local_rdata)
  );

  // Configuration bus
  logic [5:0]        column_valid;
  logic [5:0]        column_write;
  logic [5:0][11:0]  column_addr;
  logic [5:0][31:0]  column_wdata;
  logic [11:0][31:0] tile_rdata;
  logic              engine_valid;
  logic              engine_write;
  logic [11:0]       engine_addr;
  logic [31:0]       engine_wdata;
  logic [31:0]       engine_rdata;

  cfg_bus u_cfg_bus (
    .clk            (clk_corr),
    .issue          (bus_issue),
    .request_top    (bus_top),
    .request_tile   (bus_tile),
    .request_write  (bus_write),
    .request_addr   (bus_addr),
    .request_wdata  (bus_wdata),
    .column_valid   (column_valid),
    .column_write   (column_write),
    .column_addr    (column_addr),
    .column_wdata   (column_wdata),
    .tile_rdata     (tile_rdata),
    .engine_valid   (engine_valid),
    .engine_write   (engine_write),
    .engine_addr    (engine_addr),
    .engine_wdata   (engine_wdata),
    .engine_rdata   (engine_rdata),
    .local_rdata    (local_rdata),
    .response_valid (response_valid),
    .response_rdata (response_rdata)
  );

  // Tiles: the bottom row holds tiles 0 to 5 from west to east and the top
  // row tiles 6 to 11 from east to west, so tile t stands in column t for t < 6
  // and in column 11 - t above it. A column's two tiles share its reset,
  // configuration and read-back registers, and columns 0 to 2 form the west
  // half of the sample broadcast.
  logic [TILES-1:0]                 drain_valid;
  logic [TILES-1:0]                 drain_first;
  logic [TILES-1:0][1:0]            drain_slot;
  logic [TILES-1:0][2:0]            drain_group;
  logic [TILES-1:0]                 drain_partial;
  logic [TILES-1:0][3:0]            drain_assign;
  logic [TILES-1:0][ENTRY_BITS-1:0] drain_data;
  logic [TILES-1:0][3:0]            tile_scan_in;
  logic [TILES-1:0][3:0]            tile_scan_out;

  // Tile scan
  // The 48 tile chains are taken tile by tile in number order, which is the
  // floorplan's snake, and cut into runs of seven for chains 0 to 6. Chain 6
  // gets the six left over. Segment s is chain s % 4 of tile s / 4.
  localparam int SEGMENTS = 4 * TILES;
  localparam int RUN      = 7;

  for (genvar s = 0; s < SEGMENTS; s++) begin : g_scan_segment
    if (s % RUN == 0) begin : g_head
      assign tile_scan_in[s / 4][s % 4] = scan_in[s / RUN];
    end else begin : g_link
      assign tile_scan_in[s / 4][s % 4] = tile_scan_out[(s - 1) / 4][(s - 1) % 4];
    end
    if (s % RUN == RUN - 1 || s == SEGMENTS - 1) begin : g_tail
      assign scan_out[s / RUN] = tile_scan_out[s / 4][s % 4];
    end
  end

  assign scan_out[7] = 1'b0;

  corr_tile u_tile_0 (
    .clk_corr      (clk_corr),
    .rst_n         (rst_column_n[0]),
    .tile_id       (4'd0),
    .sample_valid  (half_valid[0]),
    .sample_lower  (half_lower[0]),
    .sample_upper  (half_upper[0]),
    .sample_index  (half_index[0]),
    .cfg_valid     (column_valid[0]),
    .cfg_write     (column_write[0]),
    .cfg_addr      (column_addr[0]),
    .cfg_wdata     (column_wdata[0]),
    .cfg_rdata     (tile_rdata[0]),
    .drain_valid   (drain_valid[0]),
    .drain_first   (drain_first[0]),
    .drain_slot    (drain_slot[0]),
    .drain_group   (drain_group[0]),
    .drain_partial (drain_partial[0]),
    .drain_assign  (drain_assign[0]),
    .drain_data    (drain_data[0]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[0]),
    .scan_out      (tile_scan_out[0])
  );

  corr_tile u_tile_1 (
    .clk_corr      (clk_corr),
    .rst_n         (rst_column_n[1]),
    .tile_id       (4'd1),
    .sample_valid  (half_valid[0]),
    .sample_lower  (half_lower[0]),
    .sample_upper  (half_upper[0]),
    .sample_index  (half_index[0]),
    .cfg_valid     (column_valid[1]),
    .cfg_write     (column_write[1]),
    .cfg_addr      (column_addr[1]),
    .cfg_wdata     (column_wdata[1]),
    .cfg_rdata     (tile_rdata[1]),
    .drain_valid   (drain_valid[1]),
    .drain_first   (drain_first[1]),
    .drain_slot    (drain_slot[1]),
    .drain_group   (drain_group[1]),
    .drain_partial (drain_partial[1]),
    .drain_assign  (drain_assign[1]),
    .drain_data    (drain_data[1]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[1]),
    .scan_out      (tile_scan_out[1])
  );

  corr_tile u_tile_2 (
    .clk_corr      (clk_corr),
    .rst_n         (rst_column_n[2]),
    .tile_id       (4'd2),
    .sample_valid  (half_valid[0]),
    .sample_lower  (half_lower[0]),
    .sample_upper  (half_upper[0]),
    .sample_index  (half_index[0]),
    .cfg_valid     (column_valid[2]),
    .cfg_write     (column_write[2]),
    .cfg_addr      (column_addr[2]),
    .cfg_wdata     (column_wdata[2]),
    .cfg_rdata     (tile_rdata[2]),
    .drain_valid   (drain_valid[2]),
    .drain_first   (drain_first[2]),
    .drain_slot    (drain_slot[2]),
    .drain_group   (drain_group[2]),
    .drain_partial (drain_partial[2]),
    .drain_assign  (drain_assign[2]),
    .drain_data    (drain_data[2]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[2]),
    .scan_out      (tile_scan_out[2])
  );

  corr_tile u_tile_3 (
    .clk_corr      (clk_corr),
    .rst_n         (rst_column_n[3]),
    .tile_id       (4'd3),
    .sample_valid  (half_valid[1]),
    .sample_lower  (half_lower[1]),
    .sample_upper  (half_upper[1]),
    .sample_index  (half_index[1]),
    .cfg_valid     (column_valid[3]),
    .cfg_write     (column_write[3]),
    .cfg_addr      (column_addr[3]),
    .cfg_wdata     (column_wdata[3]),
    .cfg_rdata     (tile_rdata[3]),
    .drain_valid   (drain_valid[3]),
    .drain_first   (drain_first[3]),
    .drain_slot    (drain_slot[3]),
    .drain_group   (drain_group[3]),
    .drain_partial (drain_partial[3]),
    .drain_assign  (drain_assign[3]),
    .drain_data    (drain_data[3]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[3]),
    .scan_out      (tile_scan_out[3])
  );

  corr_tile u_tile_4 (
    .clk_corr      (clk_corr),
    .rst_n         (rst_column_n[4]),
    .tile_id       (4'd4),
    .sample_valid  (half_valid[1]),
    .sample_lower  (half_lower[1]),
    .sample_upper  (half_upper[1]),
    .sample_index  (half_index[1]),
    .cfg_valid     (column_valid[4]),
    .cfg_write     (column_write[4]),
    .cfg_addr      (column_addr[4]),
    .cfg_wdata     (column_wdata[4]),
    .cfg_rdata     (tile_rdata[4]),
    .drain_valid   (drain_valid[4]),
    .drain_first   (drain_first[4]),
    .drain_slot    (drain_slot[4]),
    .drain_group   (drain_group[4]),
    .drain_partial (drain_partial[4]),
    .drain_assign  (drain_assign[4]),
    .drain_data    (drain_data[4]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[4]),
    .scan_out      (tile_scan_out[4])
  );

  corr_tile u_tile_5 (
    .clk_corr      (clk_corr),
    .rst_n         (rst_column_n[5]),
    .tile_id       (4'd5),
    .sample_valid  (half_valid[1]),
    .sample_lower  (half_lower[1]),
    .sample_upper  (half_upper[1]),
    .sample_index  (half_index[1]),
    .cfg_valid     (column_valid[5]),
    .cfg_write     (column_write[5]),
    .cfg_addr      (column_addr[5]),
    .cfg_wdata     (column_wdata[5]),
    .cfg_rdata     (tile_rdata[5]),
    .drain_valid   (drain_valid[5]),
    .drain_first   (drain_first[5]),
    .drain_slot    (drain_slot[5]),
    .drain_group   (drain_group[5]),
    .drain_partial (drain_partial[5]),
    .drain_assign  (drain_assign[5]),
    .drain_data    (drain_data[5]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[5]),
    .scan_out      (tile_scan_out[5])
  );

  corr_tile u_tile_6 (
    .clk_corr      (clk_corr),
    .rst_n         (rst_column_n[5]),
    .tile_id       (4'd6),
    .sample_valid  (half_valid[1]),
    .sample_lower  (half_lower[1]),
    .sample_upper  (half_upper[1]),
    .sample_index  (half_index[1]),
    .cfg_valid     (column_valid[5]),
    .cfg_write     (column_write[5]),
    .cfg_addr      (column_addr[5]),
    .cfg_wdata     (column_wdata[5]),
    .cfg_rdata     (tile_rdata[6]),
    .drain_valid   (drain_valid[6]),
    .drain_first   (drain_first[6]),
    .drain_slot    (drain_slot[6]),
    .drain_group   (drain_group[6]),
    .drain_partial (drain_partial[6]),
    .drain_assign  (drain_assign[6]),
    .drain_data    (drain_data[6]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[6]),
    .scan_out      (tile_scan_out[6])
  );

  corr_tile u_tile_7 (
    .clk_corr      (clk_corr),
    .rst_n         (rst_column_n[4]),
    .tile_id       (4'd7),
    .sample_valid  (half_valid[1]),
    .sample_lower  (half_lower[1]),
    .sample_upper  (half_upper[1]),
    .sample_index  (half_index[1]),
    .cfg_valid     (column_valid[4]),
    .cfg_write     (column_write[4]),
    .cfg_addr      (column_addr[4]),
    .cfg_wdata     (column_wdata[4]),
    .cfg_rdata     (tile_rdata[7]),
    .drain_valid   (drain_valid[7]),
    .drain_first   (drain_first[7]),
    .drain_slot    (drain_slot[7]),
    .drain_group   (drain_group[7]),
    .drain_partial (drain_partial[7]),
    .drain_assign  (drain_assign[7]),
    .drain_data    (drain_data[7]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[7]),
    .scan_out      (tile_scan_out[7])
  );

  corr_tile u_tile_8 (
    .clk_corr      (clk_corr),
    .rst_n         (rst_column_n[3]),
    .tile_id       (4'd8),
    .sample_valid  (half_valid[1]),
    .sample_lower  (half_lower[1]),
    .sample_upper  (half_upper[1]),
    .sample_index  (half_index[1]),
    .cfg_valid     (column_valid[3]),
    .cfg_write     (column_write[3]),
    .cfg_addr      (column_addr[3]),
    .cfg_wdata     (column_wdata[3]),
    .cfg_rdata     (tile_rdata[8]),
    .drain_valid   (drain_valid[8]),
    .drain_first   (drain_first[8]),
    .drain_slot    (drain_slot[8]),
    .drain_group   (drain_group[8]),
    .drain_partial (drain_partial[8]),
    .drain_assign  (drain_assign[8]),
    .drain_data    (drain_data[8]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[8]),
    .scan_out      (tile_scan_out[8])
  );

  corr_tile u_tile_9 (
    .clk_corr      (clk_corr),
    .rst_n         (rst_column_n[2]),
    .tile_id       (4'd9),
    .sample_valid  (half_valid[0]),
    .sample_lower  (half_lower[0]),
    .sample_upper  (half_upper[0]),
    .sample_index  (half_index[0]),
    .cfg_valid     (column_valid[2]),
    .cfg_write     (column_write[2]),
    .cfg_addr      (column_addr[2]),
    .cfg_wdata     (column_wdata[2]),
    .cfg_rdata     (tile_rdata[9]),
    .drain_valid   (drain_valid[9]),
    .drain_first   (drain_first[9]),
    .drain_slot    (drain_slot[9]),
    .drain_group   (drain_group[9]),
    .drain_partial (drain_partial[9]),
    .drain_assign  (drain_assign[9]),
    .drain_data    (drain_data[9]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[9]),
    .scan_out      (tile_scan_out[9])
  );

  corr_tile u_tile_10 (
    .clk_corr      (clk_corr),
    .rst_n         (rst_column_n[1]),
    .tile_id       (4'd10),
    .sample_valid  (half_valid[0]),
    .sample_lower  (half_lower[0]),
    .sample_upper  (half_upper[0]),
    .sample_index  (half_index[0]),
    .cfg_valid     (column_valid[1]),
    .cfg_write     (column_write[1]),
    .cfg_addr      (column_addr[1]),
    .cfg_wdata     (column_wdata[1]),
    .cfg_rdata     (tile_rdata[10]),
    .drain_valid   (drain_valid[10]),
    .drain_first   (drain_first[10]),
    .drain_slot    (drain_slot[10]),
    .drain_group   (drain_group[10]),
    .drain_partial (drain_partial[10]),
    .drain_assign  (drain_assign[10]),
    .drain_data    (drain_data[10]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[10]),
    .scan_out      (tile_scan_out[10])
  );

  corr_tile u_tile_11 (
    .clk_corr      (clk_corr),
    .rst_n         (rst_column_n[0]),
    .tile_id       (4'd11),
    .sample_valid  (half_valid[0]),
    .sample_lower  (half_lower[0]),
    .sample_upper  (half_upper[0]),
    .sample_index  (half_index[0]),
    .cfg_valid     (column_valid[0]),
    .cfg_write     (column_write[0]),
    .cfg_addr      (column_addr[0]),
    .cfg_wdata     (column_wdata[0]),
    .cfg_rdata     (tile_rdata[11]),
    .drain_valid   (drain_valid[11]),
    .drain_first   (drain_first[11]),
    .drain_slot    (drain_slot[11]),
    .drain_group   (drain_group[11]),
    .drain_partial (drain_partial[11]),
    .drain_assign  (drain_assign[11]),
    .drain_data    (drain_data[11]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[11]),
    .scan_out      (tile_scan_out[11])
  );

  // Metric engine
  sdm_engine u_engine (
    .clk           (clk_corr),
    .rst_n         (rst_engine_n),
    .scan_en       (scan_en),
    .drain_valid   (drain_valid),
    .drain_first   (drain_first),
    .drain_slot    (drain_slot),
    .drain_group   (drain_group),
    .drain_partial (drain_partial),
    .drain_assign  (drain_assign),
    .drain_data    (drain_data),
    .reg_valid     (engine_valid),
    .reg_write     (engine_write),
    .reg_addr      (engine_addr),
    .reg_wdata     (engine_wdata),
    .reg_rdata     (engine_rdata),
    .metric_data   (metric_data),
    .metric_valid  (metric_valid),
    .metric_ready  (metric_ready)
  );

  // Memory write bus
  crossing_bus #(
    .WIDTH (288)
  ) u_crossing (
    .clk        (clk_corr),
    .scan_en    (scan_en),
    .mem_wr_in  (mem_wr_in),
    .mem_wr_out (mem_wr_out)
  );

endmodule
