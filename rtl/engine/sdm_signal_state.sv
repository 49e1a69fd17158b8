// Keeps for each signal the drains done in its coherent interval, the
// coherent intervals done in its non-coherent interval and its clip flag.
// The first beat of a full drain reads the signal's counts and lengths into
// registers, and in the next cycle they are compared, which gives the drain's
// decisions, and the advanced counts are written back. A partial drain or a
// write of the signal's configuration clears them.
module sdm_signal_state
  import sdm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [5:0]         drain_signal,
  input  logic               drain_start,
  input  logic               drain_partial,
  input  logic [7:0]         coherent_length,
  input  logic [7:0]         noncoherent_length,
  input  logic [SIGNALS-1:0] config_clear,
  input  logic               clip_set,
  input  logic [5:0]         clip_signal,
  output logic               coherent_add,
  output logic               power_enable,
  output logic               power_add,
  output logic               record,
  output logic               clip
);

  logic [7:0] coherent_count [SIGNALS];
  logic [7:0] noncoherent_count [SIGNALS];
  logic       clipped [SIGNALS];

  logic [7:0] coherent_read;
  logic [7:0] noncoherent_read;
  logic       cleared_read;
  logic       clip_read;

  logic       decide;
  logic [5:0] decide_signal;
  logic       decide_cleared;
  logic [7:0] coherent_current;
  logic [7:0] noncoherent_current;
  logic [7:0] coherent_limit;
  logic [7:0] noncoherent_limit;
  logic       coherent_last;
  logic       noncoherent_last;
  logic [7:0] coherent_next;
  logic [7:0] noncoherent_next;

  // read of the starting drain's entry
  always_comb begin
    coherent_read = 8'd0;
    noncoherent_read = 8'd0;
    cleared_read = 1'b0;
    clip_read = 1'b0;
    for (int g = 0; g < SIGNALS; g++) begin
      if (drain_signal == 6'(g)) begin
        coherent_read = coherent_count[g];
        noncoherent_read = noncoherent_count[g];
        cleared_read = config_clear[g];
      end
      if (clip_signal == 6'(g)) begin
        clip_read = clipped[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide <= 1'b0;
    end else begin
      decide <= drain_start;
    end
  end

  // A configuration write in the read cycle has already cleared the entry, so
  // the write-back is dropped to keep the clear.
  always_ff @(posedge clk) begin
    if (drain_start) begin
      decide_signal <= drain_signal;
      decide_cleared <= cleared_read;
      coherent_current <= coherent_read;
      noncoherent_current <= noncoherent_read;
      coherent_limit <= coherent_length;
      noncoherent_limit <= noncoherent_length;
    end
  end

  // The clip flag is registered on its way to the metric FIFO. A drain's last
  // clip comes more than ten cycles before its last beat, so the lag is safe.
  always_ff @(posedge clk) begin
    clip <= clip_read;
  end

  // decisions
  assign coherent_last = coherent_current == coherent_limit;
  assign noncoherent_last = noncoherent_current == noncoherent_limit;

  assign coherent_add = coherent_current != 8'd0;
  assign power_enable = coherent_last;
  assign power_add = noncoherent_current != 8'd0;
  assign record = coherent_last & noncoherent_last;

  assign coherent_next = coherent_last ? 8'd0 : coherent_current + 8'd1;
  assign noncoherent_next = !coherent_last ? noncoherent_current
                          : noncoherent_last ? 8'd0
                          : noncoherent_current + 8'd1;

  // per-signal update
  for (genvar g = 0; g < SIGNALS; g++) begin : gen_signal
    logic       clear;
    logic       advance;
    logic       count_clk;
    logic [7:0] coherent;
    logic [7:0] noncoherent;

    assign clear = config_clear[g] | (drain_partial && drain_signal == 6'(g));
    assign advance = decide && !decide_cleared && decide_signal == 6'(g);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n || clear || advance),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n || clear) begin
        coherent <= 8'd0;
        noncoherent <= 8'd0;
      end else begin
        coherent <= coherent_next;
        noncoherent <= noncoherent_next;
      end
    end

    assign coherent_count[g] = coherent;
    assign noncoherent_count[g] = noncoherent;

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        clipped[g] <= 1'b0;
      end else if (clip_set && clip_signal == 6'(g)) begin
        clipped[g] <= 1'b1;
      end else if (advance && coherent_last && !power_add) begin
        clipped[g] <= 1'b0;
      end
    end
  end

endmodule
