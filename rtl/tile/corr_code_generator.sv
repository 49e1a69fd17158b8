// Code and carrier state of one correlator unit
//
// The context register takes a slot's context, or its initial context on a
// restart, together with the slot's rates one cycle before its first group.
// The next cycle adds the code rate and evaluates the LFSR feedback and the
// compares, and the cycle after steps the LFSRs and the chip count, adds the
// carrier rate and writes the context back. The context keeps 31 chips of the
// delay line, because the oldest chip is shifted out before any tap sees it.
module corr_code_generator
  import sdm_pkg::*;
#(
  parameter int CONTEXT_BITS = 137
) (
  input  logic                    clk,

  input  logic                    context_load,
  input  logic                    context_second,
  input  logic [CONTEXT_BITS-1:0] context_read,
  input  logic [1:0]              enable,
  input  logic [1:0]              restart,

  input  logic [1:0][31:0]        carrier_rate,
  input  logic [1:0][31:0]        code_rate,
  input  logic [1:0][13:0]        lfsr_a_init,
  input  logic [1:0][13:0]        lfsr_a_taps,
  input  logic [1:0][13:0]        lfsr_b_init,
  input  logic [1:0][13:0]        lfsr_b_taps,
  input  logic [1:0][13:0]        a_end_state,
  input  logic [1:0]              a_end_enable,
  input  logic [1:0][13:0]        code_length,

  output logic                    slot_second,
  output logic                    slot_active,
  output logic                    slot_start,
  output logic [2:0]              carrier_phase,
  output logic [31:0]             delay_next,

  output logic                    context_write,
  output logic [CONTEXT_BITS-1:0] context_write_data
);

  logic [31:0] carrier;
  logic [31:0] code;
  logic [13:0] lfsr_a;
  logic [13:0] lfsr_b;
  logic [13:0] chip_count;
  logic [30:0] delay;
  logic        chip;
  logic [31:0] carrier_step;
  logic [31:0] code_step;

  logic [31:0] code_next;
  logic        code_carry;
  logic        code_wrap;
  logic        a_end_hit;
  logic        a_feedback;
  logic        b_feedback;

  logic [31:0] carrier_next;
  logic [13:0] lfsr_a_next;
  logic [13:0] lfsr_b_next;
  logic [13:0] chip_count_next;

  // context register
  always_ff @(posedge clk) begin
    if (context_load) begin
      slot_second <= context_second;
      slot_active <= enable[context_second];
      carrier_step <= carrier_rate[context_second];
      code_step <= code_rate[context_second];
      if (restart[context_second]) begin
        carrier <= '0;
        code <= '0;
        lfsr_a <= lfsr_a_init[context_second];
        lfsr_b <= lfsr_b_init[context_second];
        chip_count <= '0;
        delay <= '0;
      end else begin
        {carrier, code, lfsr_a, lfsr_b, chip_count, delay} <= context_read;
      end
    end
  end

  assign chip = lfsr_a[13] ^ lfsr_b[13];
  assign delay_next = {delay, chip};
  assign carrier_phase = carrier[31:29];

  // This stage loads every cycle. It is valid in the cycle after the slot's
  // first group, while the context register still holds the slot.
  always_ff @(posedge clk) begin
    slot_start <= context_load;
    {code_carry, code_next} <= {1'b0, code} + {1'b0, code_step};
    code_wrap <= chip_count == code_length[slot_second];
    a_end_hit <= a_end_enable[slot_second] && lfsr_a == a_end_state[slot_second];
    a_feedback <= ^(lfsr_a & lfsr_a_taps[slot_second]);
    b_feedback <= ^(lfsr_b & lfsr_b_taps[slot_second]);
  end

  // chip step
  assign carrier_next = carrier + carrier_step;

  always_comb begin
    lfsr_a_next = lfsr_a;
    lfsr_b_next = lfsr_b;
    chip_count_next = chip_count;
    if (code_carry) begin
      if (code_wrap) begin
        lfsr_a_next = lfsr_a_init[slot_second];
        lfsr_b_next = lfsr_b_init[slot_second];
        chip_count_next = '0;
      end else begin
        lfsr_a_next = a_end_hit ? lfsr_a_init[slot_second] : {lfsr_a[12:0], a_feedback};
        lfsr_b_next = {lfsr_b[12:0], b_feedback};
        chip_count_next = chip_count + 1'b1;
      end
    end
  end

  // write back
  always_ff @(posedge clk) begin
    context_write <= slot_start && slot_active;
  end

  assign context_write_data = {carrier_next, code_next, lfsr_a_next, lfsr_b_next, chip_count_next, delay_next[30:0]};

endmodule
