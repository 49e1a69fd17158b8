// Coherent sum SRAM behind registered enables and address
module sram_coherent (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= enable;
      write_q <= enable & write;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      address_q <= address;
    end
  end

  // Write data comes straight from the coherent stage's result register,
  // which is loaded in the same cycle as these and serves every bank.
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
