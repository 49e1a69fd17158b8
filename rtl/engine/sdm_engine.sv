// Merges the tiles' drains along the spine into the drain buffer. Each full
// drain then runs tap by tap through the coherent stage, through the power
// stage at the end of a coherent interval and through the metric unit at the
// end of a non-coherent interval, and the metric FIFO sends the records out.
module sdm_engine
  import sdm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [TILES-1:0]            drain_valid,
  input  logic [TILES-1:0]            drain_first,
  input  logic [2*TILES-1:0]          drain_slot,
  input  logic [3*TILES-1:0]          drain_group,
  input  logic [TILES-1:0]            drain_partial,
  input  logic [4*TILES-1:0]          drain_assign,
  input  logic [TILES*ENTRY_BITS-1:0] drain_data,
  input  logic                        reg_valid,
  input  logic                        reg_write,
  input  logic [11:0]                 reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic [31:0]                 reg_rdata,
  output logic [63:0]                 metric_data,
  output logic                        metric_valid,
  input  logic                        metric_ready
);

  localparam int TAP_INDEX_BITS = $clog2(TAPS);

  // merged drain
  logic                  merged_valid;
  logic                  merged_first;
  logic                  merged_partial;
  logic [2:0]            merged_group;
  logic [5:0]            merged_signal;
  logic [3:0]            merged_assignment;
  logic [ENTRY_BITS-1:0] merged_data;
  logic                  merged_collision;

  // buffered beat
  logic                      beat_valid;
  logic                      beat_first;
  logic                      beat_partial;
  logic                      beat_accepted;
  logic                      beat_collision;
  logic [5:0]                beat_signal;
  logic [3:0]                beat_assignment;
  logic [TAP_INDEX_BITS-1:0] buffer_tap;
  logic [TAP_BITS-1:0]       buffer_data;

  // drain context
  logic                      busy;
  logic                      issue_valid;
  logic [TAP_INDEX_BITS-1:0] issue_tap;
  logic [1:0]                issue_bank;
  logic [3:0]                issue_block;
  logic                      issue_read;
  logic [5:0]                signal;
  logic [3:0]                assignment;
  logic [1:0]                bank;
  logic [3:0]                block;
  logic                      coherent_add;
  logic                      power_enable;
  logic                      power_add;
  logic                      record;
  logic [4:0]                shift;

  // signal state and registers
  logic               decide_coherent_add;
  logic               decide_power_enable;
  logic               decide_power_add;
  logic               decide_record;
  logic [7:0]         coherent_length;
  logic [7:0]         noncoherent_length;
  logic [4:0]         start_shift;
  logic [31:0]        prompt_floor;
  logic [SIGNALS-1:0] config_clear;
  logic               clip;
  logic               clip_event;
  logic               lost_event;
  logic               dropped_event;

  // stages
  logic [BANKS-1:0]          coherent_enable;
  logic                      coherent_write;
  logic [7:0]                coherent_address;
  logic [BANKS-1:0][63:0]    coherent_read_data;
  logic                      sum_valid;
  logic [TAP_INDEX_BITS-1:0] sum_tap;
  logic [63:0]               sum;
  logic [63:0]               sum_copy;
  logic [BANKS-1:0]          power_sram_enable;
  logic                      power_sram_write;
  logic [7:0]                power_sram_address;
  logic [BANKS-1:0][31:0]    power_sram_read_data;
  logic                      power_valid;
  logic [TAP_INDEX_BITS-1:0] power_tap;
  logic [31:0]               power;
  logic [31:0]               metric_power;

  // metric beats
  logic        metric_beat_valid;
  logic        metric_beat_first;
  logic        metric_beat_last;
  logic [3:0]  metric_beat_spacing;
  logic [15:0] metric_beat_dl;
  logic [15:0] metric_beat_sm;
  logic        metric_beat_floor;
  logic        metric_beat_sat;
  logic [48:0] metric_beat;

  // saturated records
  logic        record_sat_seen;
  logic        saturated_event;

  // drain merge and buffer
  sdm_drain_merge u_merge (
    .clk               (clk),
    .rst_n             (rst_n),
    .drain_valid       (drain_valid),
    .drain_first       (drain_first),
    .drain_slot        (drain_slot),
    .drain_group       (drain_group),
    .drain_partial     (drain_partial),
    .drain_assign      (drain_assign),
    .drain_data        (drain_data),
    .merged_valid      (merged_valid),
    .merged_first      (merged_first),
    .merged_partial    (merged_partial),
    .merged_group      (merged_group),
    .merged_signal     (merged_signal),
    .merged_assignment (merged_assignment),
    .merged_data       (merged_data),
    .merged_collision  (merged_collision)
  );

  sdm_drain_buffer u_buffer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .busy              (busy),
    .merged_valid      (merged_valid),
    .merged_first      (merged_first),
    .merged_partial    (merged_partial),
    .merged_group      (merged_group),
    .merged_signal     (merged_signal),
    .merged_assignment (merged_assignment),
    .merged_data       (merged_data),
    .merged_collision  (merged_collision),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_partial      (beat_partial),
    .beat_accepted     (beat_accepted),
    .beat_collision    (beat_collision),
    .beat_signal       (beat_signal),
    .beat_assignment   (beat_assignment),
    .read_tap          (buffer_tap),
    .read_data         (buffer_data)
  );

  // drain decisions
  sdm_signal_state u_signal_state (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .drain_signal       (beat_signal),
    .drain_start        (beat_accepted),
    .drain_partial      (beat_valid & beat_first & beat_partial),
    .coherent_length    (coherent_length),
    .noncoherent_length (noncoherent_length),
    .config_clear       (config_clear),
    .clip_set           (clip_event),
    .clip_signal        (signal),
    .coherent_add       (decide_coherent_add),
    .power_enable       (decide_power_enable),
    .power_add          (decide_power_add),
    .record             (decide_record),
    .clip               (clip)
  );

  sdm_drain_control u_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .start               (beat_accepted),
    .start_signal        (beat_signal),
    .start_assignment    (beat_assignment),
    .decide_coherent_add (decide_coherent_add),
    .decide_power_enable (decide_power_enable),
    .decide_power_add    (decide_power_add),
    .decide_record       (decide_record),
    .start_shift         (start_shift),
    .busy                (busy),
    .issue_valid         (issue_valid),
    .issue_tap           (issue_tap),
    .issue_bank          (issue_bank),
    .issue_block         (issue_block),
    .issue_read          (issue_read),
    .signal              (signal),
    .assignment          (assignment),
    .bank                (bank),
    .block               (block),
    .coherent_add        (coherent_add),
    .power_enable        (power_enable),
    .power_add           (power_add),
    .record              (record),
    .shift               (shift)
  );

  // coherent stage
  sdm_coherent_stage u_coherent (
    .clk             (clk),
    .rst_n           (rst_n),
    .issue_valid     (issue_valid),
    .issue_tap       (issue_tap),
    .issue_bank      (issue_bank),
    .issue_block     (issue_block),
    .issue_read      (issue_read),
    .bank            (bank),
    .block           (block),
    .coherent_add    (coherent_add),
    .buffer_tap      (buffer_tap),
    .buffer_data     (buffer_data),
    .sram_enable     (coherent_enable),
    .sram_write      (coherent_write),
    .sram_address    (coherent_address),
    .sram_read_data  (coherent_read_data),
    .sum_valid       (sum_valid),
    .sum_tap         (sum_tap),
    .sum             (sum),
    .sum_copy        (sum_copy)
  );

  sram_coherent u_coh_bank_0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (coherent_enable[0]),
    .write      (coherent_write),
    .address    (coherent_address),
    .write_data (sum),
    .read_data  (coherent_read_data[0])
  );

  sram_coherent u_coh_bank_1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (coherent_enable[1]),
    .write      (coherent_write),
    .address    (coherent_address),
    .write_data (sum),
    .read_data  (coherent_read_data[1])
  );

  sram_coherent u_coh_bank_2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (coherent_enable[2]),
    .write      (coherent_write),
    .address    (coherent_address),
    .write_data (sum),
    .read_data  (coherent_read_data[2])
  );

  // power stage
  sdm_power_stage u_power (
    .clk             (clk),
    .rst_n           (rst_n),
    .sum_valid       (sum_valid),
    .sum_tap         (sum_tap),
    .sum             (sum_copy),
    .bank            (bank),
    .block           (block),
    .power_enable    (power_enable),
    .power_add       (power_add),
    .shift           (shift),
    .clip_event      (clip_event),
    .sram_enable     (power_sram_enable),
    .sram_write      (power_sram_write),
    .sram_address    (power_sram_address),
    .sram_read_data  (power_sram_read_data),
    .power_valid     (power_valid),
    .power_tap       (power_tap),
    .power           (power),
    .metric_power    (metric_power)
  );

  sram_power u_pow_bank_0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (power_sram_enable[0]),
    .write      (power_sram_write),
    .address    (power_sram_address),
    .write_data (power),
    .read_data  (power_sram_read_data[0])
  );

  sram_power u_pow_bank_1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (power_sram_enable[1]),
    .write      (power_sram_write),
    .address    (power_sram_address),
    .write_data (power),
    .read_data  (power_sram_read_data[1])
  );

  sram_power u_pow_bank_2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (power_sram_enable[2]),
    .write      (power_sram_write),
    .address    (power_sram_address),
    .write_data (power),
    .read_data  (power_sram_read_data[2])
  );

  // The fourth bank of each kind exists only at TAPS = 20.
  if (BANKS > 3) begin : gen_bank_3
    sram_coherent u_coh_bank_3 (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (coherent_enable[3]),
      .write      (coherent_write),
      .address    (coherent_address),
      .write_data (sum),
      .read_data  (coherent_read_data[3])
    );

    sram_power u_pow_bank_3 (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (power_sram_enable[3]),
      .write      (power_sram_write),
      .address    (power_sram_address),
      .write_data (power),
      .read_data  (power_sram_read_data[3])
    );
  end

  // metric unit and FIFO
  sdm_metric_unit u_metric (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (beat_accepted),
    .record       (record),
    .prompt_floor (prompt_floor),
    .power_valid  (power_valid),
    .power_tap    (power_tap),
    .power        (metric_power),
    .beat_valid   (metric_beat_valid),
    .beat_first   (metric_beat_first),
    .beat_last    (metric_beat_last),
    .beat_spacing (metric_beat_spacing),
    .beat_dl      (metric_beat_dl),
    .beat_sm      (metric_beat_sm),
    .beat_floor   (metric_beat_floor),
    .beat_sat     (metric_beat_sat)
  );

  assign metric_beat = {metric_beat_last, assignment, metric_beat_sat, metric_beat_floor,
                        metric_beat_spacing, signal, metric_beat_sm, metric_beat_dl};

  sdm_metric_fifo u_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .beat_valid   (metric_beat_valid),
    .beat_first   (metric_beat_first),
    .beat_last    (metric_beat_last),
    .beat_data    (metric_beat),
    .record_sat   (clip),
    .dropped      (dropped_event),
    .metric_valid (metric_valid),
    .metric_data  (metric_data),
    .metric_ready (metric_ready)
  );

  // saturated records
  // A record is saturated when any of its beats would leave with sat set, and
  // for the last beat that includes the clip flag, which the FIFO ORs in. We
  // judge it here, ahead of admission, so that dropped records count too, and
  // register the pulse before it travels to the registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_sat_seen <= 1'b0;
    end else if (metric_beat_valid) begin
      record_sat_seen <= ~metric_beat_last & (metric_beat_sat | (~metric_beat_first & record_sat_seen));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated_event <= 1'b0;
    end else begin
      saturated_event <= metric_beat_valid & metric_beat_last & (metric_beat_sat | record_sat_seen | clip);
    end
  end

  // registers
  assign lost_event = beat_valid & beat_first & ~beat_partial & ~beat_accepted;

  sdm_engine_regs u_regs (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .collision_event    (beat_collision),
    .dropped_event      (dropped_event),
    .lost_event         (lost_event),
    .config_select      (beat_signal),
    .coherent_length    (coherent_length),
    .noncoherent_length (noncoherent_length),
    .shift              (start_shift),
    .prompt_floor       (prompt_floor),
    .config_clear       (config_clear),
    .saturated_event    (saturated_event)
  );

endmodule
