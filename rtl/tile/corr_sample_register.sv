// Tile stage of the sample broadcast
module corr_sample_register
  import sdm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  sample_valid,
  input  logic [3:0]            sample_lower,
  input  logic [3:0]            sample_upper,
  input  logic [INDEX_BITS-1:0] sample_index,
  output logic                  valid,
  output logic [3:0]            lower,
  output logic [3:0]            upper,
  output logic [INDEX_BITS-1:0] index
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= sample_valid;
    end
  end

  // held for the whole sample period
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      lower <= sample_lower;
      upper <= sample_upper;
      index <= sample_index;
    end
  end

endmodule
