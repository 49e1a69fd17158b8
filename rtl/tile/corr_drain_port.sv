// Drain port of the tile
module corr_drain_port
  import sdm_pkg::*;
#(
  localparam int GROUP_BITS = $clog2(GROUPS)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   read_active,
  input  logic                   read_second,
  input  logic [GROUP_BITS-1:0]  read_group,
  input  logic                   drain_request,
  input  logic [1:0]             request_slot,
  input  logic [SLOTS-1:0]       partial,
  input  logic [SLOTS-1:0][3:0]  period_assignment,
  input  logic [ENTRY_BITS-1:0]  entry_data,

  output logic                   drain_valid,
  output logic                   drain_first,
  output logic [1:0]             drain_slot,
  output logic [2:0]             drain_group,
  output logic                   drain_partial,
  output logic [3:0]             drain_assign,
  output logic [ENTRY_BITS-1:0]  drain_data
);

  logic beat;

  // Each entry is read in the same cycle as the first pass of the new period
  // reads it, before the write of the new sums. A reset clears a drain that
  // is under way, and every drain output with it.
  assign beat = rst_n && read_active && drain_request && read_second == request_slot[0];

  always_ff @(posedge clk) begin
    drain_valid <= beat;
  end

  always_ff @(posedge clk) begin
    drain_first <= beat && read_group == '0;
    drain_slot <= beat ? request_slot : '0;
    drain_group <= beat ? 3'(read_group) : '0;
    drain_partial <= beat && partial[request_slot];
    drain_assign <= beat ? period_assignment[request_slot] : '0;
    drain_data <= beat ? entry_data : '0;
  end

endmodule
