// Broadcast latency to every tile, crossing bus delay and tile 0's write-back
`timescale 1ns/1ps
module broadcast_crossing_tb;

  localparam int RESET_CYCLES = 64;
  localparam int SAMPLES = 40;
  localparam int BUS_BITS = 288;
  localparam int HISTORY = 8;
  localparam int WINDOW = 16;

  logic                clk_corr = 1'b0;
  logic                pclk = 1'b0;
  logic                rst_corr_n = 1'b0;
  logic                presetn = 1'b0;
  logic [7:0]          scan_out;
  logic                sample_valid = 1'b0;
  logic [3:0]          sample_lower = '0;
  logic [3:0]          sample_upper = '0;
  logic [15:0]         apb_paddr = '0;
  logic                apb_psel = 1'b0;
  logic                apb_penable = 1'b0;
  logic                apb_pwrite = 1'b0;
  logic [31:0]         apb_pwdata = '0;
  logic [31:0]         apb_prdata;
  logic                apb_pready;
  logic                apb_pslverr;
  logic [63:0]         metric_data;
  logic                metric_valid;
  logic [BUS_BITS-1:0] mem_wr_in = '0;
  logic [BUS_BITS-1:0] mem_wr_out;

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

  // probes into the tiles, bound to RTL registers or netlist nets by the check
  logic [11:0]     sample_register_valid;
  logic            read_active;
  logic            read_second;
  logic [2:0]      read_group;
  logic [3:0][4:0] entry_enable;

  `include "probes.svh"

  // cycle count and stimulus log, one step per falling edge
  int cycle = 0;
  bit configured = 1'b0;
  int configured_cycle = 0;
  logic [BUS_BITS-1:0] bus_history [HISTORY];
  int port_cycle = -1;
  int sent = 0;

  // broadcast
  int latency [12];
  int latency_low = 1000;
  int latency_high = -1;
  int arrivals [12];
  bit [11:0] valid_before = '0;

  // crossing
  int bus_checked = 0;
  int bus_wrong [1:HISTORY-1];
  logic [BUS_BITS-1:0] bus_previous;
  logic [BUS_BITS-1:0] bus_rose = '0;
  logic [BUS_BITS-1:0] bus_fell = '0;

  // write-back
  int last_read [4][5];
  int writes = 0;
  int orphan_writes = 0;
  int reads = 0;
  int unwritten = 0;
  int writeback_worst = -1;
  bit pending [4][5];
  int pending_since [4][5];

  initial begin
    for (int delay = 1; delay < HISTORY; delay++) bus_wrong[delay] = 0;
    for (int slot = 0; slot < 4; slot++) begin
      for (int group = 0; group < 5; group++) begin
        last_read[slot][group] = -1000;
        pending[slot][group] = 1'b0;
      end
    end
  end

  always @(negedge clk_corr) begin
    cycle++;

    // tile sample registers against the last sample at the port
    if (rst_corr_n) begin
      for (int tile = 0; tile < 12; tile++) begin
        if (sample_register_valid[tile] === 1'b1 && !valid_before[tile] && sent > 0) begin
          latency[tile] = cycle - port_cycle;
          arrivals[tile]++;
          if (latency[tile] < latency_low) latency_low = latency[tile];
          if (latency[tile] > latency_high) latency_high = latency[tile];
        end
        valid_before[tile] = sample_register_valid[tile] === 1'b1;
      end
    end

    // crossing bus against each delay
    if (cycle > HISTORY) begin
      bus_checked++;
      for (int delay = 1; delay < HISTORY; delay++) begin
        if (mem_wr_out !== bus_history[(cycle - delay) % HISTORY]) bus_wrong[delay]++;
      end
      bus_rose |= mem_wr_out & ~bus_previous;
      bus_fell |= ~mem_wr_out & bus_previous;
    end
    bus_previous = mem_wr_out;

    // reads by both units, then writes of the entries by their clock gates
    if (read_active === 1'b1) begin
      for (int unit = 0; unit < 2; unit++) begin
        automatic int slot = 2 * unit + read_second;
        last_read[slot][read_group] = cycle;
        if (configured && cycle > configured_cycle + 20) begin
          reads++;
          pending[slot][read_group] = 1'b1;
          pending_since[slot][read_group] = cycle;
        end
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      for (int group = 0; group < 5; group++) begin
        if (entry_enable[slot][group] === 1'b1) begin
          // the write lands on the next rising edge
          automatic int delay = cycle + 1 - last_read[slot][group];
          writes++;
          if (delay > WINDOW) orphan_writes++;
          else if (delay > writeback_worst) writeback_worst = delay;
          pending[slot][group] = 1'b0;
        end else if (pending[slot][group] && cycle - pending_since[slot][group] > WINDOW) begin
          unwritten++;
          pending[slot][group] = 1'b0;
        end
      end
    end

    // next inputs: samples fifteen cycles apart once tile 0 is configured
    sample_valid = 1'b0;
    if (configured && sent < SAMPLES && cycle >= port_cycle + 15) begin
      sample_valid = 1'b1;
      sample_lower = 4'($urandom);
      sample_upper = 4'($urandom);
      port_cycle = cycle;
      sent++;
    end
    for (int word = 0; word < BUS_BITS / 32; word++) mem_wr_in[32 * word +: 32] = $urandom;
    bus_history[cycle % HISTORY] = mem_wr_in;
  end

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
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

  initial begin
    repeat (RESET_CYCLES) @(negedge clk_corr);
    rst_corr_n = 1'b1;
    presetn = 1'b1;

    // all four slots of tile 0 on
    for (int slot = 0; slot < 4; slot++) apb_write(16'h1018 + 16'(32 * slot), 32'h1);
    @(negedge clk_corr);
    configured = 1'b1;
    configured_cycle = cycle;

    wait (sent == SAMPLES);
    repeat (WINDOW + 4) @(negedge clk_corr);

    for (int tile = 0; tile < 12; tile++) begin
      $display("BROADCAST tile %0d samples %0d latency %0d", tile, arrivals[tile], latency[tile]);
    end
    $display("BROADCAST sent %0d latency %0d to %0d", SAMPLES, latency_low, latency_high);
    for (int delay = 1; delay < HISTORY; delay++) begin
      if (bus_wrong[delay] == 0) $display("CROSSING delay %0d", delay);
    end
    $display("CROSSING cycles %0d wrong %0d rose %0d fell %0d of %0d", bus_checked, bus_wrong[3],
             $countones(bus_rose), $countones(bus_fell), BUS_BITS);
    $display("WRITEBACK reads %0d writes %0d worst %0d orphan %0d unwritten %0d", reads, writes,
             writeback_worst, orphan_writes, unwritten);
    $finish;
  end

endmodule
