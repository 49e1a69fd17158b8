// Flip-flop cell with true output
module DFFHQx4_ASAP7_75t_R (
  output reg Q,
  input      D,
  input      CLK
);

  always @(posedge CLK) begin
    Q <= D;
  end

endmodule
