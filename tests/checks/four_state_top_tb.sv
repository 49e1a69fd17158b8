// Four-state run of the top from an unknown start: control outputs of the top
// and of every tile after reset
`timescale 1ns/1ps
`define TILE_CONTROL(t) {dut.u_tile_``t``.drain_valid, dut.u_tile_``t``.drain_first, \
                         dut.u_tile_``t``.drain_partial, dut.u_tile_``t``.cfg_rdata}
module four_state_top_tb;

  localparam int RESET_CYCLES = 64;
  localparam int SAMPLES = 160;

  logic         clk_corr = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_corr_n = 1'b0;
  logic         presetn = 1'b0;
  logic [7:0]   scan_out;
  logic         sample_valid = 1'b0;
  logic [3:0]   sample_lower = '0;
  logic [3:0]   sample_upper = '0;
  logic [15:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [63:0]  metric_data;
  logic         metric_valid;
  logic [287:0] mem_wr_in = '0;
  logic [287:0] mem_wr_out;

  ahvaz_sdm dut (
    .clk_corr     (clk_corr),
    .rst_corr_n   (rst_corr_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out),
    .sample_valid (sample_valid),
    .sample_lower (sample_lower),
    .sample_upper (sample_upper),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .metric_data  (metric_data),
    .metric_valid (metric_valid),
    .metric_ready (1'b1),
    .mem_wr_in    (mem_wr_in),
    .mem_wr_out   (mem_wr_out)
  );

  always #0.4445 clk_corr = ~clk_corr;
  always #5 pclk = ~pclk;

  // control outputs, from the first edge after reset
  logic [11:0][34:0] tile_control;
  int cycles = 0;
  int unknown = 0;

  assign tile_control = {`TILE_CONTROL(11), `TILE_CONTROL(10), `TILE_CONTROL(9), `TILE_CONTROL(8),
                         `TILE_CONTROL(7), `TILE_CONTROL(6), `TILE_CONTROL(5), `TILE_CONTROL(4),
                         `TILE_CONTROL(3), `TILE_CONTROL(2), `TILE_CONTROL(1), `TILE_CONTROL(0)};

  always @(negedge clk_corr) begin
    if (rst_corr_n && presetn) begin
      cycles++;
      if ($isunknown({metric_valid, apb_pready, apb_pslverr, scan_out})) begin
        if (unknown < 10) begin
          $display("UNKNOWN cycle %0d: metric_valid %b apb_pready %b apb_pslverr %b scan_out %b",
                   cycles, metric_valid, apb_pready, apb_pslverr, scan_out);
        end
        unknown++;
      end
      for (int tile = 0; tile < 12; tile++) begin
        if ($isunknown(tile_control[tile])) begin
          if (unknown < 10) begin
            $display("UNKNOWN cycle %0d: tile %0d drain_valid, drain_first, drain_partial, cfg_rdata %b",
                     cycles, tile, tile_control[tile]);
          end
          unknown++;
        end
      end
    end
  end

  task automatic apb(input bit write, input logic [15:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 40 && apb_pready !== 1'b1; wait_cycles++) begin
      @(negedge pclk);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // samples ten cycles apart and a busy crossing bus
  initial begin
    wait (rst_corr_n);
    for (int sample = 0; sample < SAMPLES; sample++) begin
      @(negedge clk_corr);
      sample_valid = 1'b1;
      sample_lower = 4'($urandom);
      sample_upper = 4'($urandom);
      @(negedge clk_corr);
      sample_valid = 1'b0;
      repeat (8) @(negedge clk_corr);
    end
  end

  always @(negedge clk_corr) begin
    for (int word = 0; word < 9; word++) mem_wr_in[32 * word +: 32] = $urandom;
  end

  initial begin
    repeat (RESET_CYCLES) @(negedge clk_corr);
    rst_corr_n = 1'b1;
    presetn = 1'b1;

    // a short signal configuration, two slots of tile 0 on, reads back
    apb(1'b1, 16'h0100, 32'h0000_0000);
    apb(1'b1, 16'h1018, 32'h1);
    apb(1'b1, 16'h1038, 32'h1);
    apb(1'b0, 16'h0000, 32'h0);
    apb(1'b0, 16'h1018, 32'h0);
    apb(1'b0, 16'h0024, 32'h0);

    wait (cycles > SAMPLES * 10 + 100);
    $display("FOUR-STATE cycles %0d unknown %0d", cycles, unknown);
    $finish;
  end

endmodule
