// Context file, one clock-gated entry per slot
module corr_context_file
  import sdm_pkg::*;
#(
  parameter int WIDTH = 137
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  read_second,
  output logic [1:0][WIDTH-1:0] read_data,
  input  logic [1:0]            write_enable,
  input  logic [1:0]            write_second,
  input  logic [1:0][WIDTH-1:0] write_data
);

  logic [WIDTH-1:0] entry [SLOTS];
  logic [SLOTS-1:0] entry_clk;

  for (genvar s = 0; s < SLOTS; s++) begin : g_entry
    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable[s / 2] && write_second[s / 2] == s[0]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[s])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[s]) begin
      stored <= write_data[s / 2];
    end

    assign entry[s] = stored;
  end

  // a unit reads its own two slots
  for (genvar u = 0; u < 2; u++) begin : g_read
    assign read_data[u] = entry[{u[0], read_second}];
  end

endmodule
