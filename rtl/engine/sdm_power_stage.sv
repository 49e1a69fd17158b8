// At the end of a coherent interval, squares each tap's new coherent sums
// into its 32-bit power sum. Four registered steps follow the coherent stage
// at a fixed lag: shift and saturation to 16 bits, 8x8 partial products, the
// two squares, and the saturating add, written back three cycles after its
// read on the opposite cycle parity. The first coherent interval of a
// non-coherent interval skips the read.
module sdm_power_stage
  import sdm_pkg::*;
#(
  localparam int TAP_INDEX_BITS = $clog2(TAPS)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      sum_valid,
  input  logic [TAP_INDEX_BITS-1:0] sum_tap,
  input  logic [63:0]               sum,
  input  logic [1:0]                bank,
  input  logic [3:0]                block,
  input  logic                      power_enable,
  input  logic                      power_add,
  input  logic [4:0]                shift,
  output logic                      clip_event,
  output logic [BANKS-1:0]          sram_enable,
  output logic                      sram_write,
  output logic [7:0]                sram_address,
  input  logic [BANKS-1:0][31:0]    sram_read_data,
  output logic                      power_valid,
  output logic [TAP_INDEX_BITS-1:0] power_tap,
  output logic [31:0]               power,
  output logic [31:0]               metric_power
);

  function automatic logic [7:0] word_of(input logic [3:0] block_index,
                                         input logic [TAP_INDEX_BITS-1:0] tap);
    word_of = 8'(block_index * TAPS) + 8'(tap);
  endfunction

  // clip flag in bit 16
  function automatic logic [16:0] saturate(input logic [31:0] value, input logic [4:0] amount);
    logic [31:0] shifted;
    shifted = signed'(value) >>> amount;
    if (shifted[31:15] == {17{shifted[31]}}) begin
      saturate = {1'b0, shifted[15:0]};
    end else begin
      saturate = {1'b1, shifted[31], {15{~shifted[31]}}};
    end
  endfunction

  logic                      entry;
  logic [7:5]                valid;
  logic [TAP_INDEX_BITS-1:0] tap [7:5];
  logic [16:0]               saturated_i;
  logic [16:0]               saturated_q;
  logic [15:0]               value_i;
  logic [15:0]               value_q;
  logic                      clipped;
  logic [15:0]               high_square_i;
  logic [15:0]               high_square_q;
  logic [15:0]               low_square_i;
  logic [15:0]               low_square_q;
  logic signed [16:0]        cross_i;
  logic signed [16:0]        cross_q;
  logic [31:0]               square_i;
  logic [31:0]               square_q;
  logic [31:0]               read_data;
  logic [31:0]               old_power;
  logic [32:0]               total;
  logic [31:0]               new_power;

  assign entry = sum_valid & power_enable;

  // tap pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 3'd0;
      power_valid <= 1'b0;
    end else begin
      valid <= {valid[6:5], entry};
      power_valid <= valid[7];
    end
  end

  always_ff @(posedge clk) begin
    tap[5] <= sum_tap;
    tap[6] <= tap[5];
    tap[7] <= tap[6];
    power_tap <= tap[7];
  end

  // shift and saturate
  assign saturated_i = saturate(sum[31:0], shift);
  assign saturated_q = saturate(sum[63:32], shift);

  always_ff @(posedge clk) begin
    if (entry) begin
      value_i <= saturated_i[15:0];
      value_q <= saturated_q[15:0];
      clipped <= saturated_i[16] | saturated_q[16];
    end
  end

  assign clip_event = valid[5] & clipped;

  // partial products of the signed high byte and the low byte
  always_ff @(posedge clk) begin
    if (valid[5]) begin
      high_square_i <= signed'(value_i[15:8]) * signed'(value_i[15:8]);
      high_square_q <= signed'(value_q[15:8]) * signed'(value_q[15:8]);
      low_square_i <= value_i[7:0] * value_i[7:0];
      low_square_q <= value_q[7:0] * value_q[7:0];
      cross_i <= signed'(value_i[15:8]) * signed'({1'b0, value_i[7:0]});
      cross_q <= signed'(value_q[15:8]) * signed'({1'b0, value_q[7:0]});
    end
  end

  // squares
  always_comb begin
    read_data = 32'd0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank == 2'(b)) begin
        read_data = sram_read_data[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid[6]) begin
      // The high and low squares occupy separate bits, so they are joined.
      square_i <= {high_square_i, low_square_i} + (32'(cross_i) << 9);
      square_q <= {high_square_q, low_square_q} + (32'(cross_q) << 9);
      old_power <= power_add ? read_data : 32'd0;
    end
  end

  // saturating accumulate
  assign total = {1'b0, old_power} + {1'b0, square_i} + {1'b0, square_q};
  assign new_power = total[32] ? 32'hFFFF_FFFF : total[31:0];

  // The SRAM write data and the metric unit get copies of their own, because
  // one register would drive both the SRAM banks and the metric unit's adders.
  always_ff @(posedge clk) begin
    if (valid[7]) begin
      power <= new_power;
      metric_power <= new_power;
    end
  end

  // SRAM requests
  for (genvar b = 0; b < BANKS; b++) begin : gen_enable
    assign sram_enable[b] = (valid[7] && bank == 2'(b))
                          | (entry && power_add && bank == 2'(b));
  end

  assign sram_write = valid[7];
  assign sram_address = valid[7] ? word_of(block, tap[7]) : word_of(block, sum_tap);

endmodule
