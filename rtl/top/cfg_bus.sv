// Configuration bus from the bridge to the tiles, the engine and the top
// registers, with its read data return. Requests are registered at the centre of
// the spine, at the centre of each half and at each tile column, and read data
// comes back through an OR tree registered at the same places, so every access
// takes seven cycles from issue to response. No stage has a reset, because the
// bridge holds issue low through reset and the pipeline empties behind it.
module cfg_bus (
  input  logic                clk,

  // Request from the bridge
  input  logic                issue,
  input  logic                request_top,
  input  logic                request_tile,
  input  logic                request_write,
  input  logic [11:2]         request_addr,
  input  logic [31:0]         request_wdata,

  // Tile columns: column c serves tiles c and 11 - c, which face each other
  // across the spine
  output logic [5:0]          column_valid,
  output logic [5:0]          column_write,
  output logic [5:0][11:0]    column_addr,
  output logic [5:0][31:0]    column_wdata,
  input  logic [11:0][31:0]   tile_rdata,

  // Engine
  output logic                engine_valid,
  output logic                engine_write,
  output logic [11:0]         engine_addr,
  output logic [31:0]         engine_wdata,
  input  logic [31:0]         engine_rdata,

  // Response
  input  logic [31:0]         local_rdata,
  output logic                response_valid,
  output logic [31:0]         response_rdata
);

  localparam int LATENCY = 7;

  // Centre of the spine
  logic        centre_top;
  logic        centre_tile;
  logic        centre_write;
  logic [11:2] centre_addr;
  logic [31:0] centre_wdata;

  always_ff @(posedge clk) begin
    centre_top   <= request_top;
    centre_tile  <= request_tile;
    centre_write <= request_write;
    centre_addr  <= request_addr;
    centre_wdata <= request_wdata;
  end

  // Centre of each half
  (* keep *) logic [1:0]       half_tile;
  (* keep *) logic [1:0]       half_write;
  (* keep *) logic [1:0][11:2] half_addr;
  (* keep *) logic [1:0][31:0] half_wdata;
  logic                        east_top;

  always_ff @(posedge clk) begin
    half_tile  <= {2{centre_tile}};
    east_top   <= centre_top;
    half_write <= {2{centre_write}};
    half_addr  <= {2{centre_addr}};
    half_wdata <= {2{centre_wdata}};
  end

  // Tile columns, 0 to 2 in the west half and 3 to 5 in the east half
  (* keep *) logic [5:0]       column_valid_q;
  (* keep *) logic [5:0]       column_write_q;
  (* keep *) logic [5:0][11:2] column_addr_q;
  (* keep *) logic [5:0][31:0] column_wdata_q;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 6; c++) begin
      column_valid_q[c] <= half_tile[c / 3];
      column_write_q[c] <= half_write[c / 3];
      column_addr_q[c]  <= half_addr[c / 3];
      column_wdata_q[c] <= half_wdata[c / 3];
    end
  end

  assign column_valid = column_valid_q;
  assign column_write = column_write_q;
  assign column_wdata = column_wdata_q;

  for (genvar c = 0; c < 6; c++) begin : g_column_addr
    assign column_addr[c] = {column_addr_q[c], 2'b00};
  end

  // Engine, beside the east end of the spine
  (* keep *) logic        engine_valid_q;
  (* keep *) logic        engine_write_q;
  (* keep *) logic [11:2] engine_addr_q;
  (* keep *) logic [31:0] engine_wdata_q;

  always_ff @(posedge clk) begin
    engine_valid_q <= east_top;
    engine_write_q <= half_write[1];
    engine_addr_q  <= half_addr[1];
    engine_wdata_q <= half_wdata[1];
  end

  assign engine_valid = engine_valid_q;
  assign engine_write = engine_write_q;
  assign engine_addr  = {engine_addr_q, 2'b00};
  assign engine_wdata = engine_wdata_q;

  // Read data return
  // The engine registers its request before decoding it, so its read data
  // comes a cycle after the tiles' and joins the tree at the east half, from
  // its own output register.
  logic [5:0][31:0] column_return;
  logic [1:0][31:0] half_return;
  logic [31:0]      centre_return;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 6; c++) begin
      column_return[c] <= tile_rdata[c] | tile_rdata[11 - c];
    end
  end

  always_ff @(posedge clk) begin
    half_return[0] <= column_return[0] | column_return[1] | column_return[2];
    half_return[1] <= column_return[3] | column_return[4] | column_return[5] | engine_rdata;
    centre_return  <= half_return[0] | half_return[1];
  end

  assign response_rdata = centre_return | local_rdata;

  // Response strobe
  logic [LATENCY-1:0] pending;

  always_ff @(posedge clk) begin
    pending <= {pending[LATENCY-2:0], issue};
  end

  assign response_valid = pending[LATENCY-1];

endmodule
