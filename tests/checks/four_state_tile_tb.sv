// Four-state run of the tile from an unknown start: control outputs after reset
`timescale 1ns/1ps
module four_state_tile_tb;

  localparam int RESET_CYCLES = 8;
  localparam int SAMPLES = 48;

  logic         clk_corr = 1'b0;
  logic         rst_n = 1'b0;
  logic         sample_valid = 1'b0;
  logic [3:0]   sample_lower = '0;
  logic [3:0]   sample_upper = '0;
  logic [8:0]   sample_index = '0;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic [31:0]  cfg_rdata;
  logic         drain_valid;
  logic         drain_first;
  logic [1:0]   drain_slot;
  logic [2:0]   drain_group;
  logic         drain_partial;
  logic [3:0]   drain_assign;
  logic [111:0] drain_data;
  logic [3:0]   scan_out;

  corr_tile dut (
    .clk_corr      (clk_corr),
    .rst_n         (rst_n),
    .tile_id       (4'd0),
    .sample_valid  (sample_valid),
    .sample_lower  (sample_lower),
    .sample_upper  (sample_upper),
    .sample_index  (sample_index),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .drain_valid   (drain_valid),
    .drain_first   (drain_first),
    .drain_slot    (drain_slot),
    .drain_group   (drain_group),
    .drain_partial (drain_partial),
    .drain_assign  (drain_assign),
    .drain_data    (drain_data),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  always #0.5 clk_corr = ~clk_corr;

  // control outputs, from the first edge after reset
  int cycles = 0;
  int unknown = 0;

  always @(negedge clk_corr) begin
    if (rst_n) begin
      cycles++;
      if ($isunknown({drain_valid, drain_first, drain_partial, cfg_rdata})) begin
        if (unknown < 10) begin
          $display("UNKNOWN cycle %0d: drain_valid %b drain_first %b drain_partial %b cfg_rdata %h",
                   cycles, drain_valid, drain_first, drain_partial, cfg_rdata);
        end
        unknown++;
      end
    end
  end

  task automatic configure(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(negedge clk_corr);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge clk_corr);
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
  endtask

  initial begin
    repeat (RESET_CYCLES) @(negedge clk_corr);
    rst_n = 1'b1;

    // slots 0 and 2 on, a tap map entry, read back
    configure(1'b1, 12'h018, 32'h1);
    configure(1'b1, 12'h058, 32'h3);
    configure(1'b1, 12'h084, 32'h5);
    configure(1'b0, 12'h018, 32'h0);
    configure(1'b0, 12'h084, 32'h0);

    // samples ten cycles apart, through the drains of all four slots
    for (int sample = 0; sample < SAMPLES; sample++) begin
      @(negedge clk_corr);
      sample_valid = 1'b1;
      sample_lower = 4'($urandom);
      sample_upper = 4'($urandom);
      sample_index = 9'(sample);
      @(negedge clk_corr);
      sample_valid = 1'b0;
      repeat (8) @(negedge clk_corr);
    end
    repeat (20) @(negedge clk_corr);

    $display("FOUR-STATE cycles %0d unknown %0d", cycles, unknown);
    $finish;
  end

endmodule
