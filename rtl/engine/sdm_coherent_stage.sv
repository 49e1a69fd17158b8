// Adds each drained tap into its signal's 32-bit I and Q sums in the
// coherent SRAMs. A tap is written back three cycles after its read, and taps
// are issued every second cycle, so reads and writes fall on opposite cycles
// and never meet at the single-port SRAM. The first drain of a coherent
// interval skips the read and writes the drain's own sums.
module sdm_coherent_stage
  import sdm_pkg::*;
#(
  localparam int TAP_INDEX_BITS = $clog2(TAPS)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      issue_valid,
  input  logic [TAP_INDEX_BITS-1:0] issue_tap,
  input  logic [1:0]                issue_bank,
  input  logic [3:0]                issue_block,
  input  logic                      issue_read,
  input  logic [1:0]                bank,
  input  logic [3:0]                block,
  input  logic                      coherent_add,
  output logic [TAP_INDEX_BITS-1:0] buffer_tap,
  input  logic [TAP_BITS-1:0]       buffer_data,
  output logic [BANKS-1:0]          sram_enable,
  output logic                      sram_write,
  output logic [7:0]                sram_address,
  input  logic [BANKS-1:0][63:0]    sram_read_data,
  output logic                      sum_valid,
  output logic [TAP_INDEX_BITS-1:0] sum_tap,
  output logic [63:0]               sum,
  output logic [63:0]               sum_copy
);

  function automatic logic [7:0] word_of(input logic [3:0] block_index,
                                         input logic [TAP_INDEX_BITS-1:0] tap);
    word_of = 8'(block_index * TAPS) + 8'(tap);
  endfunction

  logic [3:1]                valid;
  logic [TAP_INDEX_BITS-1:0] tap [3:1];
  logic [63:0]               old_sums;
  logic [TAP_BITS-1:0]       drain_sums;
  logic [31:0]               new_i;
  logic [31:0]               new_q;
  logic [63:0]               read_data;

  // tap pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 3'd0;
      sum_valid <= 1'b0;
    end else begin
      valid <= {valid[2:1], issue_valid};
      sum_valid <= valid[3];
    end
  end

  always_ff @(posedge clk) begin
    tap[1] <= issue_tap;
    tap[2] <= tap[1];
    tap[3] <= tap[2];
    sum_tap <= tap[3];
  end

  // read data and drain taps
  assign buffer_tap = tap[2];

  always_comb begin
    read_data = 64'd0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank == 2'(b)) begin
        read_data = sram_read_data[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      old_sums <= coherent_add ? read_data : 64'd0;
      drain_sums <= buffer_data;
    end
  end

  // add
  assign new_i = old_sums[31:0] + 32'(signed'(drain_sums[SUM_BITS-1:0]));
  assign new_q = old_sums[63:32] + 32'(signed'(drain_sums[TAP_BITS-1:SUM_BITS]));

  // The power stage gets a copy of its own, away from the SRAM write data.
  always_ff @(posedge clk) begin
    if (valid[3]) begin
      sum <= {new_q, new_i};
      sum_copy <= {new_q, new_i};
    end
  end

  // SRAM requests
  for (genvar b = 0; b < BANKS; b++) begin : gen_enable
    assign sram_enable[b] = (valid[3] && bank == 2'(b))
                          | (issue_valid && issue_read && issue_bank == 2'(b));
  end

  assign sram_write = valid[3];
  assign sram_address = valid[3] ? word_of(block, tap[3]) : word_of(issue_block, issue_tap);

endmodule
