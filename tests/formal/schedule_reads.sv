// Formal harness: the tile's schedule never reads past the last accumulator group
module schedule_reads
  import sdm_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic [3:0]            tile_id,
  input logic                  sample_valid,
  input logic [INDEX_BITS-1:0] sample_index
);

  localparam int GROUP_BITS = $clog2(GROUPS);

  logic                  read_active;
  logic                  read_second;
  logic [GROUP_BITS-1:0] read_group;
  logic                  write_second;
  logic [GROUP_BITS-1:0] write_group;
  logic                  context_load;
  logic                  context_second;
  logic                  slot_done;
  logic                  drain_request;
  logic [1:0]            drain_slot;

  corr_schedule u_schedule (
    .clk            (clk),
    .rst_n          (rst_n),
    .tile_id        (tile_id),
    .sample_valid   (sample_valid),
    .sample_index   (sample_index),
    .read_active    (read_active),
    .read_second    (read_second),
    .read_group     (read_group),
    .write_second   (write_second),
    .write_group    (write_group),
    .context_load   (context_load),
    .context_second (context_second),
    .slot_done      (slot_done),
    .drain_request  (drain_request),
    .drain_slot     (drain_slot)
  );

  // The registers start anywhere, so the first cycle is a reset.
  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
    if (started && read_active) begin
      assert (read_group < GROUP_BITS'(GROUPS));
    end
  end

endmodule
