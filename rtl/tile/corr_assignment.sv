// Assignment number of each slot
module corr_assignment
  import sdm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [SLOTS-1:0]      restart,
  input  logic                  slot_done,
  input  logic                  done_second,
  output logic [SLOTS-1:0][3:0] assignment,
  output logic [SLOTS-1:0][3:0] period_assignment
);

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        assignment[s] <= '0;
      end else if (restart[s]) begin
        assignment[s] <= assignment[s] + 1'b1;
      end
    end

    // The drain is tagged with the number copied at the end of the last pass,
    // because a restart can land between a period's last sample and its drain.
    // A restart that arrives during the pass takes effect at its end, with the
    // copy, which still takes the number of the period that ends.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        period_assignment[s] <= '0;
      end else if (slot_done && done_second == s[0]) begin
        period_assignment[s] <= assignment[s];
      end
    end
  end

endmodule
