// Two-flop synchroniser for one bit into the clock domain of clk
module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  (* async_reg = "true" *) logic first_stage;
  (* async_reg = "true" *) logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= d;
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
