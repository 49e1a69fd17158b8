// At the end of a non-coherent interval, turns the new power sums of P and
// of each early and late pair into (E-L)/P and (E+L)/2P. As soon as L is
// known the pair stage forms |E-L| and E+L, and both go down one restoring
// divider with one 33-bit compare-subtract a step. E+L takes its first step in
// the pair stage and enters one stage later, so the two quotients of a
// spacing finish in consecutive cycles and leave as one beat.
module sdm_metric_unit
  import sdm_pkg::*;
#(
  localparam int TAP_INDEX_BITS = $clog2(TAPS)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      start,
  input  logic                      record,
  input  logic [31:0]               prompt_floor,
  input  logic                      power_valid,
  input  logic [TAP_INDEX_BITS-1:0] power_tap,
  input  logic [31:0]               power,
  output logic                      beat_valid,
  output logic                      beat_first,
  output logic                      beat_last,
  output logic [3:0]                beat_spacing,
  output logic [15:0]               beat_dl,
  output logic [15:0]               beat_sm,
  output logic                      beat_floor,
  output logic                      beat_sat
);

  // The last divider step feeds the metric FIFO without a register.
  localparam int STAGES = 14;

  typedef struct packed {
    logic        valid;
    logic        sum_metric;
    logic        negative;
    logic        over;
    logic        sat;
    logic [31:0] remainder;
  } division_t;

  // Returns the quotient bit above the new remainder. The remainder stays
  // below the divisor, so bit 32 of the difference is never needed.
  function automatic logic [32:0] divide_step(input logic [31:0] remainder,
                                              input logic [31:0] divisor);
    logic [32:0] doubled;
    logic        borrow;
    logic        unused_top;
    logic [31:0] difference;
    doubled = {remainder, 1'b0};
    {borrow, unused_top, difference} = {1'b0, doubled} - {2'b0, divisor};
    if (borrow) begin
      divide_step = {1'b0, doubled[31:0]};
    end else begin
      divide_step = {1'b1, difference};
    end
  endfunction

  logic        taking;
  logic        pair;
  logic [31:0] prompt;
  logic        prompt_full;
  logic [31:0] early;

  logic [32:0] early_minus_late;
  logic [31:0] late_minus_early;
  logic [32:0] pair_sum;
  logic        sum_borrow;
  logic        unused_sum_top;
  logic [31:0] sum_less_prompt;

  logic        pair_valid;
  logic [31:0] magnitude;
  logic        negative;
  logic        sum_bit;
  logic [31:0] sum_remainder;
  logic        sum_over;
  logic        pair_sat;

  division_t   difference_entry;
  division_t   sum_entry;
  division_t   stage_in [1:STAGES];
  division_t   stage [1:STAGES];

  logic        final_bit;
  logic [14:0] result;
  logic [13:0] half;
  logic [14:0] negated_half;
  logic [15:0] negated;
  logic [15:0] sm_value;
  logic [15:0] sm_hold;
  logic [3:0]  beat_count;

  assign taking = power_valid & record;
  assign pair = taking && !power_tap[0] && power_tap != '0;

  // P and E of the spacing
  always_ff @(posedge clk) begin
    if (taking && power_tap == '0) begin
      prompt <= power;
      prompt_full <= &power;
      beat_floor <= power == 32'd0 || power < prompt_floor;
    end
    if (taking && power_tap[0]) begin
      early <= power;
    end
  end

  // pair stage
  assign early_minus_late = {1'b0, early} - {1'b0, power};
  assign late_minus_early = power - early;
  assign pair_sum = {1'b0, early} + {1'b0, power};
  assign {sum_borrow, unused_sum_top, sum_less_prompt} = {1'b0, pair_sum} - {2'b0, prompt};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= pair;
    end
  end

  always_ff @(posedge clk) begin
    if (pair) begin
      negative <= early_minus_late[32];
      magnitude <= early_minus_late[32] ? late_minus_early : early_minus_late[31:0];
      sum_bit <= ~sum_borrow;
      sum_remainder <= sum_borrow ? pair_sum[31:0] : sum_less_prompt;
      sum_over <= pair_sum >= {prompt, 1'b0};
      pair_sat <= prompt_full | (&early) | (&power);
    end
  end

  // divider entries
  always_comb begin
    difference_entry.valid = pair_valid;
    difference_entry.sum_metric = 1'b0;
    difference_entry.negative = negative;
    difference_entry.over = magnitude >= prompt;
    difference_entry.sat = pair_sat;
    difference_entry.remainder = magnitude;

    sum_entry.valid = pair_valid;
    sum_entry.sum_metric = 1'b1;
    sum_entry.negative = 1'b0;
    sum_entry.over = sum_over;
    sum_entry.sat = 1'b0;
    sum_entry.remainder = sum_remainder;
  end

  // divider stages, each with the quotient bits found so far and clocked
  // only when it takes a step
  for (genvar j = 1; j <= STAGES; j++) begin : gen_stage
    logic [32:0]  step;
    logic [j-1:0] quotient;
    logic         stage_clk;
    logic         valid;
    logic [35:0]  held;       // fields of division_t below valid

    if (j == 1) begin : gen_difference_entry
      assign stage_in[j] = difference_entry;

      always_ff @(posedge stage_clk) begin
        quotient <= step[32];
      end
    end else if (j == 2) begin : gen_sum_entry
      assign stage_in[j] = pair_valid ? sum_entry : stage[j-1];

      always_ff @(posedge stage_clk) begin
        quotient <= {pair_valid ? sum_bit : gen_stage[1].quotient, step[32]};
      end
    end else begin : gen_chain
      assign stage_in[j] = stage[j-1];

      always_ff @(posedge stage_clk) begin
        quotient <= {gen_stage[j-1].quotient, step[32]};
      end
    end

    assign step = divide_step(stage_in[j].remainder, prompt);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_in[j].valid),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= stage_in[j].valid;
      end
    end

    always_ff @(posedge stage_clk) begin
      held <= {stage_in[j].sum_metric, stage_in[j].negative, stage_in[j].over,
               stage_in[j].sat, step[31:0]};
    end

    assign stage[j] = {valid, held};
  end

  // last step and formatting
  assign final_bit = {stage[STAGES].remainder, 1'b0} >= {1'b0, prompt};
  assign result = {gen_stage[STAGES].quotient, final_bit};

  // We negate with -q = ~(q-1). An odd q gives ~{h, 0} and an even one gives
  // -h shifted left, which is ready before the last compare, so no carry
  // chain follows that compare.
  assign half = gen_stage[STAGES].quotient;
  assign negated_half = -{1'b0, half};
  assign negated = final_bit ? {1'b1, ~half, 1'b1} : {negated_half, 1'b0};

  assign sm_value = beat_floor ? 16'h8000
                  : stage[STAGES].over ? 16'h7FFF
                  : {1'b0, result};

  always_comb begin
    if (beat_floor) begin
      beat_dl = 16'h8000;
    end else if (stage[STAGES].over) begin
      beat_dl = stage[STAGES].negative ? 16'h8001 : 16'h7FFF;
    end else if (stage[STAGES].negative) begin
      beat_dl = negated;
    end else begin
      beat_dl = {1'b0, result};
    end
  end

  always_ff @(posedge clk) begin
    if (stage[STAGES].valid && stage[STAGES].sum_metric) begin
      sm_hold <= sm_value;
    end
  end

  // beats
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      beat_count <= 4'd0;
    end else if (beat_valid) begin
      beat_count <= beat_count + 4'd1;
    end
  end

  assign beat_valid = stage[STAGES].valid & ~stage[STAGES].sum_metric;
  assign beat_sm = sm_hold;
  assign beat_sat = stage[STAGES].sat;
  assign beat_spacing = beat_count + 4'd1;
  assign beat_first = beat_count == 4'd0;
  assign beat_last = beat_count == 4'(SPACINGS - 1);

endmodule
