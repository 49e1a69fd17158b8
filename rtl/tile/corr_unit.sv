// Correlator unit of four complex taps
//
// In the slot's first group cycle the unit rotates the slot's sample by the
// carrier phase. Each group cycle then reads one accumulator entry, picks the
// four code bits from the new delay line through the tap map, adds plus or
// minus the rotated sample to the entry's eight sums and writes it back two
// cycles after the read. The first pass of a period adds to zero instead.
module corr_unit
  import sdm_pkg::*;
#(
  localparam int GROUP_BITS = $clog2(GROUPS)
) (
  input  logic                           clk,

  input  logic                           read_active,
  input  logic [GROUP_BITS-1:0]          read_group,
  input  logic                           first_pass,

  input  logic                           slot_start,
  input  logic                           slot_active,
  input  logic                           slot_second,
  input  logic [1:0]                     band,
  input  logic [3:0]                     sample_lower,
  input  logic [3:0]                     sample_upper,
  input  logic [2:0]                     carrier_phase,
  input  logic [31:0]                    delay_next,
  input  logic [GROUPS-1:0][3:0][4:0]    tap_map,

  input  logic [ENTRY_BITS-1:0]          read_data,
  output logic                           write_enable,
  output logic [ENTRY_BITS-1:0]          write_data
);

  logic [3:0]            sample;
  logic signed [4:0]     rotated_i;
  logic signed [4:0]     rotated_q;
  logic signed [4:0]     plus_i;
  logic signed [4:0]     plus_q;
  logic signed [4:0]     minus_i;
  logic signed [4:0]     minus_q;

  logic [3:0]            code_bit;
  logic [3:0]            tap_bit;
  logic [ENTRY_BITS-1:0] entry;
  logic                  add_enable;
  logic [ENTRY_BITS-1:0] sum;

  // wipe-off
  assign sample = band[slot_second] ? sample_upper : sample_lower;

  corr_wipeoff u_wipeoff (
    .phase     (carrier_phase),
    .sample    (sample),
    .rotated_i (rotated_i),
    .rotated_q (rotated_q)
  );

  // The rotated values are held from the slot's first group cycle because the
  // sample register can take the next sample before the slot's last add.
  always_ff @(posedge clk) begin
    if (slot_start) begin
      plus_i <= rotated_i;
      plus_q <= rotated_q;
      minus_i <= -rotated_i;
      minus_q <= -rotated_q;
    end
  end

  // tap crossbar
  for (genvar j = 0; j < 4; j++) begin : g_crossbar
    assign code_bit[j] = delay_next[tap_map[read_group][j]];
  end

  // read stage
  always_ff @(posedge clk) begin
    tap_bit <= code_bit;
    entry <= first_pass ? '0 : read_data;
    add_enable <= read_active && slot_active;
  end

  // add stage
  for (genvar j = 0; j < 4; j++) begin : g_tap
    logic signed [4:0]          step_i;
    logic signed [4:0]          step_q;

    assign step_i = tap_bit[j] ? minus_i : plus_i;
    assign step_q = tap_bit[j] ? minus_q : plus_q;
    assign sum[TAP_BITS * j +: SUM_BITS] = entry[TAP_BITS * j +: SUM_BITS] + SUM_BITS'(step_i);
    assign sum[TAP_BITS * j + SUM_BITS +: SUM_BITS] = entry[TAP_BITS * j + SUM_BITS +: SUM_BITS] + SUM_BITS'(step_q);
  end

  always_ff @(posedge clk) begin
    write_enable <= add_enable;
    write_data <= sum;
  end

endmodule
