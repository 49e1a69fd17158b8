// Drain port of the tile
//
// When a slot's period starts, the drain port reads each of the slot's
// entries in the same cycle as the first pass reads it, so it takes the sums
// of the period just ended before the write replaces them. The beats leave
// on registered outputs, one group a cycle, and the outputs are 0 between
// drains.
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

  assign beat = read_active && drain_request && read_second == request_slot[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= beat;
    end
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
