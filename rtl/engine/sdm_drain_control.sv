// Runs each accepted drain for a fixed 2*TAPS + 20 cycles and issues one tap
// to the coherent stage every second cycle, which the later stages follow at
// fixed lags. The drain's decisions, address, shift and assignment are held
// in the context for the whole run. Tap 0 is issued in the start cycle itself,
// from the beat's own fields, before the context has been loaded. The
// decisions are registered from the signal state, which holds them from the
// cycle after the start to the next start, so they are ready in time for
// their first use two cycles after the start.
module sdm_drain_control
  import sdm_pkg::*;
#(
  localparam int TAP_INDEX_BITS = $clog2(TAPS)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic [5:0]                start_signal,
  input  logic [3:0]                start_assignment,
  input  logic                      decide_coherent_add,
  input  logic                      decide_power_enable,
  input  logic                      decide_power_add,
  input  logic                      decide_record,
  input  logic [4:0]                start_shift,
  output logic                      busy,
  output logic                      issue_valid,
  output logic [TAP_INDEX_BITS-1:0] issue_tap,
  output logic [1:0]                issue_bank,
  output logic [3:0]                issue_block,
  output logic                      issue_read,
  output logic [5:0]                signal,
  output logic [3:0]                assignment,
  output logic [1:0]                bank,
  output logic [3:0]                block,
  output logic                      coherent_add,
  output logic                      power_enable,
  output logic                      power_add,
  output logic                      record,
  output logic [4:0]                shift
);

  localparam int LAST_STEP = 2 * TAPS + 19;

  logic [5:0] step;
  logic [1:0] start_bank;
  logic [3:0] start_block;

  assign start_bank = 2'(start_signal % 6'(BANKS));
  assign start_block = 4'(start_signal / 6'(BANKS));

  // run counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 6'd0;
    end else if (start) begin
      step <= 6'd1;
    end else if (step == 6'(LAST_STEP)) begin
      step <= 6'd0;
    end else if (step != 6'd0) begin
      step <= step + 6'd1;
    end
  end

  // The last cycle of a run is already free, so the next drain can be taken
  // in it and start as this one writes its last metric beat.
  assign busy = start | (step != 6'd0 && step != 6'(LAST_STEP));

  // context
  always_ff @(posedge clk) begin
    if (start) begin
      signal <= start_signal;
      assignment <= start_assignment;
      bank <= start_bank;
      block <= start_block;
      shift <= start_shift;
    end
  end

  always_ff @(posedge clk) begin
    coherent_add <= decide_coherent_add;
    power_enable <= decide_power_enable;
    power_add <= decide_power_add;
    record <= decide_record;
  end

  // tap issue
  // Tap 0 is read whether or not the drain adds to the old sums, because the
  // decision is not known yet. The coherent stage drops the read data then.
  assign issue_valid = start | (step[0] == 1'b0 && step != 6'd0 && step < 6'(2 * TAPS));
  assign issue_tap = start ? '0 : step[TAP_INDEX_BITS:1];
  assign issue_bank = start ? start_bank : bank;
  assign issue_block = start ? start_block : block;
  assign issue_read = start | coherent_add;

endmodule
