// Merges the twelve tiles' drains into one bus along the spine, on which
// tiles t and t+6 face each other. Each OR level takes two columns of tiles
// and the level before it, and every level but the last is registered, the
// last one by the drain buffer. Drain outputs are zero outside their beats,
// so the OR is a merge, and two valid inputs at any level mark a collision.
module sdm_drain_merge
  import sdm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [TILES-1:0]            drain_valid,
  input  logic [TILES-1:0]            drain_first,
  input  logic [2*TILES-1:0]          drain_slot,
  input  logic [3*TILES-1:0]          drain_group,
  input  logic [TILES-1:0]            drain_partial,
  input  logic [4*TILES-1:0]          drain_assign,
  input  logic [TILES*ENTRY_BITS-1:0] drain_data,
  output logic                        merged_valid,
  output logic                        merged_first,
  output logic                        merged_partial,
  output logic [2:0]                  merged_group,
  output logic [5:0]                  merged_signal,
  output logic [3:0]                  merged_assignment,
  output logic [ENTRY_BITS-1:0]       merged_data,
  output logic                        merged_collision
);

  localparam int COLUMNS = TILES / 2;
  localparam int LEVELS = COLUMNS / 2;

  typedef struct packed {
    logic                  valid;
    logic                  first;
    logic                  partial;
    logic [2:0]            group;
    logic [5:0]            signal;
    logic [3:0]            assignment;
    logic [ENTRY_BITS-1:0] data;
  } beat_t;

  function automatic logic several(input logic [4:0] valids);
    several = |(valids & (valids - 5'd1));
  endfunction

  // tile beats tagged with their signal number
  beat_t tile_beat [TILES];

  for (genvar t = 0; t < TILES; t++) begin : gen_tile
    logic [3:0] tile_number;
    assign tile_number = 4'(t);
    assign tile_beat[t].valid = drain_valid[t];
    assign tile_beat[t].first = drain_first[t];
    assign tile_beat[t].partial = drain_partial[t];
    assign tile_beat[t].group = drain_group[3*t +: 3];
    assign tile_beat[t].signal = drain_valid[t] ? {tile_number, drain_slot[2*t +: 2]} : 6'd0;
    assign tile_beat[t].assignment = drain_assign[4*t +: 4];
    assign tile_beat[t].data = drain_data[ENTRY_BITS*t +: ENTRY_BITS];
  end

  // OR levels
  beat_t level_beat [LEVELS];
  logic  level_collision [LEVELS];
  beat_t level_q [LEVELS-1];
  logic  level_collision_q [LEVELS-1];

  for (genvar l = 0; l < LEVELS; l++) begin : gen_level
    localparam int WEST = 2 * l;
    localparam int EAST = 2 * l + 1;

    beat_t previous;
    logic  previous_collision;
    logic [4:0] valids;

    if (l == 0) begin : gen_head
      assign previous = '0;
      assign previous_collision = 1'b0;
    end else begin : gen_chain
      assign previous = level_q[l-1];
      assign previous_collision = level_collision_q[l-1];
    end

    assign valids = {previous.valid,
                     tile_beat[WEST].valid, tile_beat[WEST+COLUMNS].valid,
                     tile_beat[EAST].valid, tile_beat[EAST+COLUMNS].valid};

    assign level_beat[l] = previous
                         | tile_beat[WEST] | tile_beat[WEST+COLUMNS]
                         | tile_beat[EAST] | tile_beat[EAST+COLUMNS];
    assign level_collision[l] = previous_collision | several(valids);

    if (l < LEVELS - 1) begin : gen_register
      // Only the valid and collision bits are reset, because the tiles hold
      // the other fields at zero outside drains.
      always_ff @(posedge clk) begin
        level_q[l] <= level_beat[l];
        level_collision_q[l] <= level_collision[l];
        if (!rst_n) begin
          level_q[l].valid <= 1'b0;
          level_collision_q[l] <= 1'b0;
        end
      end
    end
  end

  assign merged_valid = level_beat[LEVELS-1].valid;
  assign merged_first = level_beat[LEVELS-1].first;
  assign merged_partial = level_beat[LEVELS-1].partial;
  assign merged_group = level_beat[LEVELS-1].group;
  assign merged_signal = level_beat[LEVELS-1].signal;
  assign merged_assignment = level_beat[LEVELS-1].assignment;
  assign merged_data = level_beat[LEVELS-1].data;
  assign merged_collision = level_collision[LEVELS-1];

endmodule
