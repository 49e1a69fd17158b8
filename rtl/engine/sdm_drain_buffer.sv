// Registers the merged drain at the engine: the control fields of every
// beat, and the four taps of each beat into the row of its group. A full
// drain is taken only if the engine is idle when its first beat arrives, and
// its later beats then follow into their rows. Beats of a refused or partial
// drain never reach the rows, so the drain in progress keeps its taps.
module sdm_drain_buffer
  import sdm_pkg::*;
#(
  localparam int TAP_INDEX_BITS = $clog2(TAPS)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      busy,
  input  logic                      merged_valid,
  input  logic                      merged_first,
  input  logic                      merged_partial,
  input  logic [2:0]                merged_group,
  input  logic [5:0]                merged_signal,
  input  logic [3:0]                merged_assignment,
  input  logic [ENTRY_BITS-1:0]     merged_data,
  input  logic                      merged_collision,
  output logic                      beat_valid,
  output logic                      beat_first,
  output logic                      beat_partial,
  output logic                      beat_accepted,
  output logic                      beat_collision,
  output logic [5:0]                beat_signal,
  output logic [3:0]                beat_assignment,
  input  logic [TAP_INDEX_BITS-1:0] read_tap,
  output logic [TAP_BITS-1:0]       read_data
);

  logic                  accept;
  logic                  filling;
  logic                  row_write;
  logic [ENTRY_BITS-1:0] rows [GROUPS];
  logic [ENTRY_BITS-1:0] read_row;

  assign accept = merged_valid & merged_first & ~merged_partial & ~busy;
  assign row_write = merged_valid & (merged_first ? accept : filling);

  // beat control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_accepted <= 1'b0;
      beat_collision <= 1'b0;
      filling <= 1'b0;
    end else begin
      beat_valid <= merged_valid;
      beat_accepted <= accept;
      beat_collision <= merged_collision;
      if (merged_valid) begin
        filling <= row_write & (merged_group != 3'(GROUPS - 1));
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= merged_first;
    beat_partial <= merged_partial;
    beat_signal <= merged_signal;
    beat_assignment <= merged_assignment;
  end

  // tap rows
  for (genvar r = 0; r < GROUPS; r++) begin : gen_row
    logic                  row_clk;
    logic [ENTRY_BITS-1:0] taps;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (row_write && merged_group == 3'(r)),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      taps <= merged_data;
    end

    assign rows[r] = taps;
  end

  always_comb begin
    read_row = '0;
    for (int r = 0; r < GROUPS; r++) begin
      if (read_tap[TAP_INDEX_BITS-1:2] == (TAP_INDEX_BITS - 2)'(r)) begin
        read_row = rows[r];
      end
    end
  end

  assign read_data = read_row[TAP_BITS*read_tap[1:0] +: TAP_BITS];

endmodule
