// Sample broadcast stages 2 (centre of the spine) and 3 (centre of each half).
// The stages have no reset because accept is held low through reset, so they
// are empty long before the reset ends.
module sample_broadcast
  import sdm_pkg::*;
(
  input  logic                       clk,
  input  logic                       accept,
  input  logic [3:0]                 lower,
  input  logic [3:0]                 upper,
  input  logic [INDEX_BITS-1:0]      index,
  output logic [1:0]                 half_valid,
  output logic [1:0][3:0]            half_lower,
  output logic [1:0][3:0]            half_upper,
  output logic [1:0][INDEX_BITS-1:0] half_index
);

  // Stage 2
  logic                  centre_valid;
  logic [3:0]            centre_lower;
  logic [3:0]            centre_upper;
  logic [INDEX_BITS-1:0] centre_index;

  always_ff @(posedge clk) begin
    centre_valid <= accept;
    centre_lower <= lower;
    centre_upper <= upper;
    centre_index <= index;
  end

  // Stage 3, one copy for each half
  for (genvar h = 0; h < 2; h++) begin : g_half
    (* keep *) logic                  valid_q;
    (* keep *) logic [3:0]            lower_q;
    (* keep *) logic [3:0]            upper_q;
    (* keep *) logic [INDEX_BITS-1:0] index_q;

    always_ff @(posedge clk) begin
      valid_q <= centre_valid;
      lower_q <= centre_lower;
      upper_q <= centre_upper;
      index_q <= centre_index;
    end

    assign half_valid[h] = valid_q;
    assign half_lower[h] = lower_q;
    assign half_upper[h] = upper_q;
    assign half_index[h] = index_q;
  end

endmodule
