// clk_corr reset: input synchroniser, then a register pipeline along the spine.
// Stage 1 resets the top's own logic in the west strip. Stages 2 to 4 follow the
// broadcast along the spine, and stage 4 has one copy for each tile column
// (tiles c and 11 - c face each other across the spine).
module reset_tree (
  input  logic       clk,
  input  logic       rst_async_n,
  output logic       rst_west_n,
  output logic [5:0] rst_column_n,
  output logic       rst_engine_n
);

  logic rst_sync_n;

  sync_bit u_sync (
    .clk (clk),
    .d   (rst_async_n),
    .q   (rst_sync_n)
  );

  // The engine gets a synchroniser of its own, placed beside it, because
  // metric_valid must fall within four cycles of the reset and the pipeline
  // would take seven.
  sync_bit u_engine_sync (
    .clk (clk),
    .d   (rst_async_n),
    .q   (rst_engine_n)
  );

  // Stages 1 and 2: west strip, centre of the spine
  logic centre_q;

  always_ff @(posedge clk) begin
    rst_west_n <= rst_sync_n;
    centre_q   <= rst_west_n;
  end

  // Stage 3: centre of each half, kept apart for placement
  (* keep *) logic [1:0] half_q;

  always_ff @(posedge clk) begin
    half_q <= {2{centre_q}};
  end

  // Stage 4: tile columns 0-2 from the west half, 3-5 from the east
  (* keep *) logic [5:0] column_q;

  always_ff @(posedge clk) begin
    column_q <= {{3{half_q[1]}}, {3{half_q[0]}}};
  end

  assign rst_column_n = column_q;

endmodule
