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

  // The last stage gives two quotient bits, so 14 stages give the 15.
  localparam int STAGES = 14;

  // The divider stages take P from copies of it, one for every five stages,
  // which keeps the load on each copy small.
  localparam int DIVISOR_COPIES = 3;
  localparam int STAGES_PER_COPY = 5;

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
  logic [31:0] divisor [DIVISOR_COPIES];
  logic [33:0] triple_prompt;
  logic        prompt_full;
  logic [31:0] early;
  logic [33:0] early_less_prompt;
  logic [33:0] early_less_twice_prompt;

  logic [32:0] early_minus_late;
  logic [31:0] late_minus_early;
  logic [31:0] pair_sum;
  logic        sum_borrow;
  logic        unused_sum_top;
  logic [31:0] sum_less_prompt;
  logic        sum_under_twice;
  logic [32:0] unused_sum_less_twice;

  logic        pair_valid;
  logic        sum_entering;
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

  assign taking = power_valid & record;
  assign pair = taking && !power_tap[0] && power_tap != '0;

  // P and E of the spacing
  // E less P and E less 2P are formed with E, so that the pair stage compares
  // E+L with P and 2P by one addition of L each.
  always_ff @(posedge clk) begin
    if (taking && power_tap == '0) begin
      prompt <= power;
      for (int c = 0; c < DIVISOR_COPIES; c++) begin
        divisor[c] <= power;
      end
      triple_prompt <= {2'b0, power} + {1'b0, power, 1'b0};
      prompt_full <= &power;
      beat_floor <= power == 32'd0 || power < prompt_floor;
    end
    if (taking && power_tap[0]) begin
      early <= power;
      early_less_prompt <= {2'b0, power} - {2'b0, prompt};
      early_less_twice_prompt <= {2'b0, power} - {1'b0, prompt, 1'b0};
    end
  end

  // pair stage
  assign early_minus_late = {1'b0, early} - {1'b0, power};
  assign late_minus_early = power - early;
  assign pair_sum = early + power;
  assign {sum_borrow, unused_sum_top, sum_less_prompt} = early_less_prompt + {2'b0, power};
  assign {sum_under_twice, unused_sum_less_twice} = early_less_twice_prompt + {2'b0, power};

  // sum_entering repeats pair_valid, to drive the wide select at stage 2 alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      sum_entering <= 1'b0;
    end else begin
      pair_valid <= pair;
      sum_entering <= pair;
    end
  end

  always_ff @(posedge clk) begin
    if (pair) begin
      negative <= early_minus_late[32];
      magnitude <= early_minus_late[32] ? late_minus_early : early_minus_late[31:0];
      sum_bit <= ~sum_borrow;
      sum_remainder <= sum_borrow ? pair_sum : sum_less_prompt;
      sum_over <= ~sum_under_twice;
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
    logic [3:0]   flags;
    logic [31:0]  remainder;

    if (j == 1) begin : gen_difference_entry
      assign stage_in[j] = difference_entry;

      always_ff @(posedge stage_clk) begin
        quotient <= step[32];
      end
    end else if (j == 2) begin : gen_sum_entry
      assign stage_in[j] = sum_entering ? sum_entry : stage[j-1];

      always_ff @(posedge stage_clk) begin
        quotient <= {sum_entering ? sum_bit : gen_stage[1].quotient, step[32]};
      end
    end else begin : gen_chain
      assign stage_in[j] = stage[j-1];

      always_ff @(posedge stage_clk) begin
        quotient <= {gen_stage[j-1].quotient, step[32]};
      end
    end

    assign step = divide_step(stage_in[j].remainder, divisor[(j - 1) / STAGES_PER_COPY]);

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
      flags <= {stage_in[j].sum_metric, stage_in[j].negative, stage_in[j].over, stage_in[j].sat};
    end

    // The last stage finds the final quotient bit instead of a remainder, for
    // either outcome of its own step, so that only registers feed the
    // formatting and the FIFO. The remainder R is below P whenever the result
    // is not saturated, so 4R is compared with 3P after a subtraction and with
    // P otherwise.
    if (j < STAGES) begin : gen_remainder
      always_ff @(posedge stage_clk) begin
        remainder <= step[31:0];
      end
    end else begin : gen_final
      logic [33:0] quadrupled;
      logic        unused_difference;

      assign quadrupled = {stage_in[j].remainder, 2'b00};
      assign remainder = 32'd0;
      assign unused_difference = ^step[31:0];

      always_ff @(posedge stage_clk) begin
        final_bit <= step[32] ? quadrupled >= triple_prompt
                              : quadrupled >= {2'b0, divisor[DIVISOR_COPIES - 1]};
      end
    end

    assign stage[j] = {valid, flags, remainder};
  end

  // formatting
  assign result = {gen_stage[STAGES].quotient, final_bit};

  // We negate with -q = ~(q-1). An odd q gives ~{h, 0} and an even one gives
  // -h shifted left, which is ready before the final bit, so no carry chain
  // follows that bit.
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
  // The spacing and the first and last flags are counted in registers, because
  // the metric FIFO's admission follows them in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      beat_spacing <= 4'd1;
      beat_first <= 1'b1;
      beat_last <= 1'b0;
    end else if (beat_valid) begin
      beat_spacing <= beat_spacing + 4'd1;
      beat_first <= 1'b0;
      beat_last <= beat_spacing == 4'(SPACINGS - 1);
    end
  end

  assign beat_valid = stage[STAGES].valid & ~stage[STAGES].sum_metric;
  assign beat_sm = sm_hold;
  assign beat_sat = stage[STAGES].sat;

endmodule
