// One tile with the register-file checkers bound, and its read group forced past the last
// entry for one cycle of a pass
`timescale 1ns/1ps

module register_file_fault_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         sample_valid = 1'b0;
  logic [8:0]   sample_index = '0;
  logic [31:0]  cfg_rdata;
  logic         drain_valid;
  logic         drain_first;
  logic [1:0]   drain_slot;
  logic [2:0]   drain_group;
  logic         drain_partial;
  logic [3:0]   drain_assign;
  logic [111:0] drain_data;
  logic [3:0]   scan_out;
  int           bad_group = 6;

  corr_tile dut (
    .clk_corr      (clk),
    .rst_n         (rst_n),
    .tile_id       (4'd0),
    .sample_valid  (sample_valid),
    .sample_lower  (4'h3),
    .sample_upper  (4'h5),
    .sample_index  (sample_index),
    .cfg_valid     (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      ('0),
    .cfg_wdata     ('0),
    .cfg_rdata     (cfg_rdata),
    .drain_valid   (drain_valid),
    .drain_first   (drain_first),
    .drain_slot    (drain_slot),
    .drain_group   (drain_group),
    .drain_partial (drain_partial),
    .drain_assign  (drain_assign),
    .drain_data    (drain_data),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  always #0.5 clk = ~clk;

  task automatic sample();
    @(negedge clk);
    sample_valid = 1'b1;
    @(negedge clk);
    sample_valid = 1'b0;
    sample_index = sample_index + 1'b1;
    repeat (9) @(negedge clk);
  endtask

  initial begin
    void'($value$plusargs("bad_group=%d", bad_group));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) sample();
    $display("reads checked before the fault: %0d by %0d checkers", register_file_check::reads,
             register_file_check::checkers);

    // a pass in which group 2 is read as bad_group
    @(negedge clk);
    sample_valid = 1'b1;
    @(negedge clk);
    sample_valid = 1'b0;
    repeat (3) @(negedge clk);
    force dut.u_schedule.read_group = 3'(bad_group);
    @(negedge clk);
    release dut.u_schedule.read_group;
    repeat (10) @(negedge clk);
    $display("reads checked: %0d, past the last entry: %0d", register_file_check::reads,
             register_file_check::faults);
    $finish;
  end

endmodule
