// Accumulator file, one clock-gated entry per slot and tap group
module corr_accumulator_file
  import sdm_pkg::*;
#(
  localparam int GROUP_BITS = $clog2(GROUPS)
) (
  input  logic                       clk,
  input  logic                       scan_en,

  input  logic                       read_second,
  input  logic [GROUP_BITS-1:0]      read_group,
  output logic [1:0][ENTRY_BITS-1:0] read_data,

  input  logic [1:0]                 write_enable,
  input  logic                       write_second,
  input  logic [GROUP_BITS-1:0]      write_group,
  input  logic [1:0][ENTRY_BITS-1:0] write_data,

  input  logic [1:0]                 drain_slot,
  output logic [ENTRY_BITS-1:0]      drain_data
);

  logic [ENTRY_BITS-1:0] entry [SLOTS][GROUPS];
  logic                  entry_clk [SLOTS][GROUPS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      clock_gate u_gate (
        .clk       (clk),
        .enable    (write_enable[s / 2] && write_second == s[0] && write_group == GROUP_BITS'(g)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk[s][g])
      );

      logic [ENTRY_BITS-1:0] stored;

      always_ff @(posedge entry_clk[s][g]) begin
        stored <= write_data[s / 2];
      end

      assign entry[s][g] = stored;
    end
  end

  // read-modify-write ports, each on its unit's two slots
  for (genvar u = 0; u < 2; u++) begin : g_read
    assign read_data[u] = entry[{u[0], read_second}][read_group];
  end

  // drain port
  assign drain_data = entry[drain_slot][read_group];

endmodule
