// Memory write bus from north to south through three register stages
module crossing_bus #(
  parameter int WIDTH = 288
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] mem_wr_in,
  output logic [WIDTH-1:0] mem_wr_out
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_qn;
  logic [WIDTH-1:0] stage3_qn;

  // The kit's scan flops have only an inverted output. Stage 1 is a true-output
  // flop that stays off the scan chains, and stages 2 and 3 are scan flops whose
  // two inversions cancel.
  for (genvar i = 0; i < WIDTH; i++) begin : u_stage1_bit
    DFFHQx4_ASAP7_75t_R u_flop (
      .CLK (clk),
      .D   (mem_wr_in[i]),
      .Q   (stage1_q[i])
    );
  end

  for (genvar i = 0; i < WIDTH; i++) begin : u_stage2_bit
    SDFHx1_ASAP7_75t_R u_flop (
      .CLK (clk),
      .D   (stage1_q[i]),
      .SE  (scan_en),
      .SI  (1'b0),
      .QN  (stage2_qn[i])
    );
  end

  for (genvar i = 0; i < WIDTH; i++) begin : u_stage3_bit
    SDFHx1_ASAP7_75t_R u_flop (
      .CLK (clk),
      .D   (stage2_qn[i]),
      .SE  (scan_en),
      .SI  (1'b0),
      .QN  (stage3_qn[i])
    );
  end

  assign mem_wr_out = stage3_qn;

endmodule
