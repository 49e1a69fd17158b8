// Keeps for each signal the drains done in its coherent interval, the
// coherent intervals done in its non-coherent interval and its clip flag.
// The first beat of a full drain compares the counts with the signal's
// configuration, which gives the drain's decisions, and advances them. A
// partial drain or a write of the signal's configuration clears them.
module sdm_signal_state
  import sdm_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [5:0] drain_signal,
  input  logic       drain_start,
  input  logic       drain_partial,
  input  logic [7:0] coherent_length,
  input  logic [7:0] noncoherent_length,
  input  logic       config_clear,
  input  logic [5:0] config_signal,
  input  logic       clip_set,
  input  logic [5:0] clip_signal,
  output logic       coherent_add,
  output logic       power_enable,
  output logic       power_add,
  output logic       record,
  output logic       clip
);

  logic [7:0] coherent_count [SIGNALS];
  logic [7:0] noncoherent_count [SIGNALS];
  logic       clipped [SIGNALS];

  logic [7:0] coherent_current;
  logic [7:0] noncoherent_current;
  logic       coherent_last;
  logic       noncoherent_last;
  logic [7:0] coherent_next;
  logic [7:0] noncoherent_next;

  // decisions for the starting drain
  always_comb begin
    coherent_current = 8'd0;
    noncoherent_current = 8'd0;
    clip = 1'b0;
    for (int g = 0; g < SIGNALS; g++) begin
      if (drain_signal == 6'(g)) begin
        coherent_current = coherent_count[g];
        noncoherent_current = noncoherent_count[g];
      end
      if (clip_signal == 6'(g)) begin
        clip = clipped[g];
      end
    end
  end

  assign coherent_last = coherent_current == coherent_length;
  assign noncoherent_last = noncoherent_current == noncoherent_length;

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

    assign clear = (config_clear && config_signal == 6'(g))
                 | (drain_partial && drain_signal == 6'(g));
    assign advance = drain_start && drain_signal == 6'(g);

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
