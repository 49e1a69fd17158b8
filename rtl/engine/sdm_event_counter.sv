// Status flag and saturating 16-bit event count
module sdm_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_pulse,
  input  logic        clear_flag,
  input  logic        clear_count,
  output logic        flag,
  output logic [15:0] count
);

  // An event in the cycle of a clear is kept, so none is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag <= 1'b0;
    end else if (event_pulse) begin
      flag <= 1'b1;
    end else if (clear_flag) begin
      flag <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 16'd0;
    end else if (clear_count) begin
      count <= {15'd0, event_pulse};
    end else if (event_pulse && count != 16'hFFFF) begin
      count <= count + 16'd1;
    end
  end

endmodule
