// Holds 16 metric beats, 15 in a circular store and one in the output
// register that drives the stream. A record is admitted at its first beat
// only if all its beats fit, else it is dropped whole. Its beats become
// readable together with its last one, because the signal's clip flag, which
// sets the sat bit of every beat, is final only after the whole drain.
module sdm_metric_fifo
  import sdm_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int BEAT_BITS = 49,
  parameter int SAT_BIT = 43
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 beat_valid,
  input  logic                 beat_first,
  input  logic                 beat_last,
  input  logic [BEAT_BITS-1:0] beat_data,
  input  logic                 record_sat,
  output logic                 dropped,
  output logic                 metric_valid,
  output logic [63:0]          metric_data,
  input  logic                 metric_ready
);

  localparam int STORE = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [BEAT_BITS-2:0]    store [STORE];
  logic [STORE-1:0]        store_sat;
  logic [BEAT_BITS-2:0]    write_fields;
  logic [STORE-1:0]        pending;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   occupancy;
  logic [COUNT_BITS-1:0]   occupancy_kept;
  logic [COUNT_BITS-1:0]   readable;
  logic [COUNT_BITS-1:0]   readable_kept;
  logic                    leaving;
  logic                    room;
  logic                    admitting;
  logic                    write;
  logic                    commit;
  logic                    load;
  logic [BEAT_BITS-1:0]    write_data;
  logic [BEAT_BITS-1:0]    head;
  logic [BEAT_BITS-1:0]    output_data;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    advance = pointer == POINTER_BITS'(STORE - 1) ? '0 : pointer + 1'b1;
  endfunction

  // admission
  // Occupancy counts the store and the output register together. A record's
  // last beat is never its first, so its commit needs no room check.
  assign room = occupancy <= COUNT_BITS'(DEPTH - SPACINGS);
  assign write = beat_valid & (beat_first ? room : admitting);
  assign dropped = beat_valid & beat_first & ~room;
  assign commit = beat_valid & beat_last & admitting;
  assign leaving = metric_valid & metric_ready;
  assign load = readable != '0 && (!metric_valid || metric_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admitting <= 1'b0;
    end else if (beat_valid) begin
      admitting <= write & ~beat_last;
    end
  end

  // store
  always_comb begin
    write_data = beat_data;
    write_data[SAT_BIT] = beat_data[SAT_BIT] | (beat_last & record_sat);
  end

  assign write_fields = {write_data[BEAT_BITS-1:SAT_BIT+1], write_data[SAT_BIT-1:0]};

  // The sat bit of an entry can be set after the entry was written, so it
  // stays on the free clock while the rest of the entry is gated.
  for (genvar i = 0; i < STORE; i++) begin : gen_entry
    logic                 here;
    logic                 entry_clk;
    logic [BEAT_BITS-2:0] fields;

    assign here = write && write_pointer == POINTER_BITS'(i);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (here),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fields <= write_fields;
    end

    assign store[i] = fields;

    always_ff @(posedge clk) begin
      if (here) begin
        store_sat[i] <= write_data[SAT_BIT];
      end else if (commit && pending[i] && record_sat) begin
        store_sat[i] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[i] <= 1'b0;
      end else if (here) begin
        pending[i] <= ~beat_last;
      end else if (commit) begin
        pending[i] <= 1'b0;
      end
    end
  end

  // pointers and counts
  // The sums without the output side are formed first, so that metric_ready
  // only picks one of two values.
  assign occupancy_kept = occupancy + COUNT_BITS'(write);
  assign readable_kept = readable + (commit ? COUNT_BITS'(SPACINGS) : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      readable <= '0;
    end else begin
      if (write) begin
        write_pointer <= advance(write_pointer);
      end
      if (load) begin
        read_pointer <= advance(read_pointer);
      end
      occupancy <= leaving ? occupancy_kept - 1'b1 : occupancy_kept;
      readable <= load ? readable_kept - 1'b1 : readable_kept;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      metric_valid <= 1'b0;
    end else if (load) begin
      metric_valid <= 1'b1;
    end else if (metric_ready) begin
      metric_valid <= 1'b0;
    end
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < STORE; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        head = {store[i][BEAT_BITS-2:SAT_BIT], store_sat[i], store[i][SAT_BIT-1:0]};
      end
    end
  end

  // The output word is loaded through a clock gate, because the load follows
  // metric_ready late in the cycle and would otherwise steer every bit.
  logic output_clk;

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data <= head;
  end

  assign metric_data = {{(64 - BEAT_BITS){1'b0}}, output_data};

endmodule
