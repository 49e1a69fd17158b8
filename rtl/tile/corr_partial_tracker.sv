// Partial drain tracking of each slot
//
// A write that disturbs a slot takes effect at the slot's next context load,
// since the slot configuration holds a write that arrives in the slot's pass
// until the pass ends, and it counts against that sample alone. A period is
// partial when the slot was disabled or disturbed at one of its samples, or
// was disturbed at one of the QUIET samples before the period's first.
module corr_partial_tracker
  import sdm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [SLOTS-1:0] disturb,
  input  logic             context_load,
  input  logic             context_second,
  input  logic             slot_done,
  input  logic             done_second,
  input  logic [1:0]       slot_active,
  input  logic             drain_request,
  input  logic [1:0]       drain_slot,
  output logic [SLOTS-1:0] partial
);

  // The delay line holds the old code for 31 samples after a restart.
  localparam int QUIET = 31;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic       load;
    logic       done;
    logic       period_start;
    logic       active;
    logic       pending;
    logic       disturbed;
    logic [4:0] quiet;

    assign load = context_load && context_second == s[0];
    assign done = slot_done && done_second == s[0];
    assign period_start = drain_request && drain_slot == 2'(s);
    assign active = slot_active[s / 2];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending <= 1'b0;
      end else begin
        pending <= !load && (disturb[s] || pending);
      end
    end

    // A tap map write that waited for the other slots' pass takes effect in
    // this slot's load cycle, and counts against that load alone.
    always_ff @(posedge clk) begin
      if (load) begin
        disturbed <= disturb[s] || pending;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        quiet <= '0;
        partial[s] <= 1'b1;
      end else if (done) begin
        quiet <= disturbed ? '0 : quiet + 5'(quiet != 5'(QUIET));
        if (period_start) begin
          partial[s] <= disturbed || !active || quiet != 5'(QUIET);
        end else begin
          partial[s] <= partial[s] || disturbed || !active;
        end
      end
    end
  end

endmodule
