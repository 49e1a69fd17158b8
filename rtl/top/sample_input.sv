// Sample port registers, spacing check and sample index.
// A sample is accepted when the spacing counter has run out, ten cycles after the
// last accepted one, and an earlier sample is flagged as early and dropped. After
// reset the release counter holds samples off until the tenth or eleventh clock
// edge after rst_corr_n rises, when the tiles are out of reset.
module sample_input
  import sdm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  sample_valid,
  input  logic [3:0]            sample_lower,
  input  logic [3:0]            sample_upper,
  output logic                  accept,
  output logic                  early,
  output logic [3:0]            lower,
  output logic [3:0]            upper,
  output logic [INDEX_BITS-1:0] index
);

  localparam logic [3:0] SPACING_RELOAD = 4'(SAMPLE_SPACING - 1);

  // Port registers, broadcast stage 1
  logic port_valid;

  always_ff @(posedge clk) begin
    port_valid <= sample_valid;
    lower      <= sample_lower;
    upper      <= sample_upper;
  end

  // Release after reset
  logic [2:0] release_count;
  logic       released;

  assign released = &release_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_count <= '0;
    end else if (!released) begin
      release_count <= release_count + 3'd1;
    end
  end

  // Spacing check
  logic [3:0] spacing_count;
  logic       spacing_done;

  assign spacing_done = (spacing_count == '0);
  assign accept       = port_valid && released && spacing_done;
  assign early        = port_valid && released && !spacing_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing_count <= '0;
    end else if (accept) begin
      spacing_count <= SPACING_RELOAD;
    end else if (!spacing_done) begin
      spacing_count <= spacing_count - 4'd1;
    end
  end

  // Sample index
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index <= '0;
    end else if (accept) begin
      index <= index + 1'b1;
    end
  end

endmodule
