// Carrier wipe-off of one sample
module corr_wipeoff (
  input  logic              [2:0] phase,
  input  logic              [3:0] sample,
  output logic signed       [4:0] rotated_i,
  output logic signed       [4:0] rotated_q
);

  logic signed [4:0] in_i;
  logic signed [4:0] in_q;
  logic signed [4:0] cosine;
  logic signed [4:0] sine;

  // sign and magnitude bits of I and Q
  assign in_i = sample[3] ? (sample[2] ? -5'sd3 : -5'sd1) : (sample[2] ? 5'sd3 : 5'sd1);
  assign in_q = sample[1] ? (sample[0] ? -5'sd3 : -5'sd1) : (sample[0] ? 5'sd3 : 5'sd1);

  // eight-phase table
  always_comb begin
    case (phase)
      3'd0: begin
        cosine = 5'sd2;
        sine = 5'sd1;
      end
      3'd1: begin
        cosine = 5'sd1;
        sine = 5'sd2;
      end
      3'd2: begin
        cosine = -5'sd1;
        sine = 5'sd2;
      end
      3'd3: begin
        cosine = -5'sd2;
        sine = 5'sd1;
      end
      3'd4: begin
        cosine = -5'sd2;
        sine = -5'sd1;
      end
      3'd5: begin
        cosine = -5'sd1;
        sine = -5'sd2;
      end
      3'd6: begin
        cosine = 5'sd1;
        sine = -5'sd2;
      end
      default: begin
        cosine = 5'sd2;
        sine = -5'sd1;
      end
    endcase
  end

  assign rotated_i = in_i * cosine + in_q * sine;
  assign rotated_q = in_q * cosine - in_i * sine;

endmodule
