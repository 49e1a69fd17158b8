// Pass schedule of the two correlator units
//
// Each sample starts 2*GROUPS read cycles that both units share. A unit reads
// the groups of its first slot and then those of its second, one group a
// cycle, and the add and write stages follow one and two cycles behind. The
// schedule also finds the slot whose period starts at the sample, which
// selects the first pass and the drain.
module corr_schedule
  import sdm_pkg::*;
#(
  localparam int GROUP_BITS = $clog2(GROUPS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            tile_id,
  input  logic                  sample_valid,
  input  logic [INDEX_BITS-1:0] sample_index,

  output logic                  read_active,
  output logic                  read_second,
  output logic [GROUP_BITS-1:0] read_group,
  output logic                  write_second,
  output logic [GROUP_BITS-1:0] write_group,

  output logic                  context_load,
  output logic                  context_second,
  output logic                  slot_done,

  output logic                  drain_request,
  output logic [1:0]            drain_slot
);

  logic                  last_group;
  logic                  add_second;
  logic [GROUP_BITS-1:0] add_group;
  logic [SLOTS-1:0]      period_start;

  assign last_group = read_group == GROUP_BITS'(GROUPS - 1);

  // read sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
    end else if (sample_valid) begin
      read_active <= 1'b1;
    end else if (last_group && read_second) begin
      read_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      read_second <= 1'b0;
    end else if (read_active && last_group) begin
      read_second <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid || last_group) begin
      read_group <= '0;
    end else if (read_active) begin
      read_group <= read_group + 1'b1;
    end
  end

  // add and write stages
  always_ff @(posedge clk) begin
    add_second <= read_second;
    add_group <= read_group;
    write_second <= add_second;
    write_group <= add_group;
  end

  // The context register of a unit takes its first slot with the sample and
  // its second slot in the last read cycle of the first.
  assign context_load = sample_valid || (read_active && !read_second && last_group);
  assign context_second = !sample_valid && !read_second;

  assign slot_done = read_active && last_group;

  // period starts
  for (genvar s = 0; s < SLOTS; s++) begin : g_start
    assign period_start[s] = sample_index == INDEX_BITS'(SAMPLE_SPACING * (SLOTS * int'(tile_id) + s));
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      drain_request <= |period_start;
      drain_slot <= {period_start[3] || period_start[2], period_start[3] || period_start[1]};
    end
  end

endmodule
