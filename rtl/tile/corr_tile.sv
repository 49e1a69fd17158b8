// Correlator tile of four signal slots
//
// After each sample, unit 0 passes over the tap groups of slots 0 and 1 and
// unit 1 over those of slots 2 and 3, one group a cycle, on one shared
// schedule. The slot contexts and the 14-bit tap sums are held in clock-gated
// register files. The slot whose period starts at the sample drains its old
// sums to the top, marked partial when the period was disturbed or disabled.
module corr_tile
  import sdm_pkg::*;
(
  input  logic         clk_corr,
  input  logic         rst_n,
  input  logic [3:0]   tile_id,

  input  logic         sample_valid,
  input  logic [3:0]   sample_lower,
  input  logic [3:0]   sample_upper,
  input  logic [8:0]   sample_index,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,

  output logic         drain_valid,
  output logic         drain_first,
  output logic [1:0]   drain_slot,
  output logic [2:0]   drain_group,
  output logic         drain_partial,
  output logic [3:0]   drain_assign,
  output logic [111:0] drain_data,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int CONTEXT_BITS = 137;

  // sample register
  logic                  sample_q_valid;
  logic [3:0]            sample_q_lower;
  logic [3:0]            sample_q_upper;
  logic [INDEX_BITS-1:0] sample_q_index;

  // schedule
  logic                  read_active;
  logic                  read_second;
  logic [GROUP_BITS-1:0] read_group;
  logic                  write_second;
  logic [GROUP_BITS-1:0] write_group;
  logic                  context_load;
  logic                  context_second;
  logic                  slot_done;
  logic                  drain_request;
  logic [1:0]            request_slot;

  // slot configuration
  logic [SLOTS-1:0]       enable;
  logic [SLOTS-1:0]       band;
  logic [SLOTS-1:0][31:0] carrier_rate;
  logic [SLOTS-1:0][31:0] code_rate;
  logic [SLOTS-1:0][13:0] lfsr_a_init;
  logic [SLOTS-1:0][13:0] lfsr_a_taps;
  logic [SLOTS-1:0][13:0] lfsr_b_init;
  logic [SLOTS-1:0][13:0] lfsr_b_taps;
  logic [SLOTS-1:0][13:0] a_end_state;
  logic [SLOTS-1:0]       a_end_enable;
  logic [SLOTS-1:0][13:0] code_length;
  logic [TAPS-1:0][4:0]   tap_map;
  logic [SLOTS-1:0]       restart;
  logic [SLOTS-1:0]       restart_pending;
  logic [SLOTS-1:0]       disturb;
  logic [SLOTS-1:0][3:0]  assignment;
  logic [SLOTS-1:0][3:0]  period_assignment;
  logic [SLOTS-1:0]       partial;

  // units and files
  logic [1:0][CONTEXT_BITS-1:0] context_read;
  logic [1:0]                   context_write;
  logic [1:0]                   context_write_second;
  logic [1:0][CONTEXT_BITS-1:0] context_write_data;
  logic [1:0]                   slot_second;
  logic [1:0]                   slot_active;
  logic [1:0]                   slot_start;
  logic [1:0][2:0]              carrier_phase;
  logic [1:0][31:0]             delay_next;
  logic [1:0][ENTRY_BITS-1:0]   entry_read;
  logic [1:0]                   entry_write;
  logic [1:0][ENTRY_BITS-1:0]   entry_write_data;
  logic [ENTRY_BITS-1:0]        drain_entry;

  corr_sample_register u_sample_register (
    .clk          (clk_corr),
    .rst_n        (rst_n),
    .sample_valid (sample_valid),
    .sample_lower (sample_lower),
    .sample_upper (sample_upper),
    .sample_index (sample_index),
    .valid        (sample_q_valid),
    .lower        (sample_q_lower),
    .upper        (sample_q_upper),
    .index        (sample_q_index)
  );

  corr_schedule u_schedule (
    .clk            (clk_corr),
    .rst_n          (rst_n),
    .tile_id        (tile_id),
    .sample_valid   (sample_q_valid),
    .sample_index   (sample_q_index),
    .read_active    (read_active),
    .read_second    (read_second),
    .read_group     (read_group),
    .write_second   (write_second),
    .write_group    (write_group),
    .context_load   (context_load),
    .context_second (context_second),
    .slot_done      (slot_done),
    .drain_request  (drain_request),
    .drain_slot     (request_slot)
  );

  corr_slot_config u_slot_config (
    .clk             (clk_corr),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .tile_id         (tile_id),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .context_load    (context_load),
    .context_second  (context_second),
    .read_active     (read_active),
    .read_second     (read_second),
    .slot_done       (slot_done),
    .assignment      (assignment),
    .enable          (enable),
    .band            (band),
    .carrier_rate    (carrier_rate),
    .code_rate       (code_rate),
    .lfsr_a_init     (lfsr_a_init),
    .lfsr_a_taps     (lfsr_a_taps),
    .lfsr_b_init     (lfsr_b_init),
    .lfsr_b_taps     (lfsr_b_taps),
    .a_end_state     (a_end_state),
    .a_end_enable    (a_end_enable),
    .code_length     (code_length),
    .tap_map         (tap_map),
    .restart         (restart),
    .restart_pending (restart_pending),
    .disturb         (disturb)
  );

  corr_assignment u_assignment (
    .clk               (clk_corr),
    .rst_n             (rst_n),
    .restart           (restart),
    .slot_done         (slot_done),
    .done_second       (read_second),
    .assignment        (assignment),
    .period_assignment (period_assignment)
  );

  corr_partial_tracker u_partial_tracker (
    .clk            (clk_corr),
    .rst_n          (rst_n),
    .disturb        (disturb),
    .context_load   (context_load),
    .context_second (context_second),
    .slot_done      (slot_done),
    .done_second    (read_second),
    .slot_active    (slot_active),
    .drain_request  (drain_request),
    .drain_slot     (request_slot),
    .partial        (partial)
  );

  corr_context_file #(
    .WIDTH (CONTEXT_BITS)
  ) u_context_file (
    .clk          (clk_corr),
    .scan_en      (scan_en),
    .read_second  (context_second),
    .read_data    (context_read),
    .write_enable (context_write),
    .write_second (context_write_second),
    .write_data   (context_write_data)
  );

  // correlator units
  for (genvar u = 0; u < 2; u++) begin : g_unit
    logic first_pass;

    assign first_pass = drain_request && request_slot == {u[0], read_second};
    assign context_write_second[u] = slot_second[u];

    corr_code_generator #(
      .CONTEXT_BITS (CONTEXT_BITS)
    ) u_code_generator (
      .clk                (clk_corr),
      .context_load       (context_load),
      .context_second     (context_second),
      .context_read       (context_read[u]),
      .enable             (enable[2 * u +: 2]),
      .restart            (restart_pending[2 * u +: 2]),
      .carrier_rate       (carrier_rate[2 * u +: 2]),
      .code_rate          (code_rate[2 * u +: 2]),
      .lfsr_a_init        (lfsr_a_init[2 * u +: 2]),
      .lfsr_a_taps        (lfsr_a_taps[2 * u +: 2]),
      .lfsr_b_init        (lfsr_b_init[2 * u +: 2]),
      .lfsr_b_taps        (lfsr_b_taps[2 * u +: 2]),
      .a_end_state        (a_end_state[2 * u +: 2]),
      .a_end_enable       (a_end_enable[2 * u +: 2]),
      .code_length        (code_length[2 * u +: 2]),
      .slot_second        (slot_second[u]),
      .slot_active        (slot_active[u]),
      .slot_start         (slot_start[u]),
      .carrier_phase      (carrier_phase[u]),
      .delay_next         (delay_next[u]),
      .context_write      (context_write[u]),
      .context_write_data (context_write_data[u])
    );

    corr_unit u_unit (
      .clk           (clk_corr),
      .read_active   (read_active),
      .read_group    (read_group),
      .first_pass    (first_pass),
      .slot_start    (slot_start[u]),
      .slot_active   (slot_active[u]),
      .slot_second   (slot_second[u]),
      .band          (band[2 * u +: 2]),
      .sample_lower  (sample_q_lower),
      .sample_upper  (sample_q_upper),
      .carrier_phase (carrier_phase[u]),
      .delay_next    (delay_next[u]),
      .tap_map       (tap_map),
      .read_data     (entry_read[u]),
      .write_enable  (entry_write[u]),
      .write_data    (entry_write_data[u])
    );
  end

  corr_accumulator_file u_accumulator_file (
    .clk          (clk_corr),
    .scan_en      (scan_en),
    .read_second  (read_second),
    .read_group   (read_group),
    .read_data    (entry_read),
    .write_enable (entry_write),
    .write_second (write_second),
    .write_group  (write_group),
    .write_data   (entry_write_data),
    .drain_slot   (request_slot),
    .drain_data   (drain_entry)
  );

  corr_drain_port u_drain_port (
    .clk               (clk_corr),
    .rst_n             (rst_n),
    .read_active       (read_active),
    .read_second       (read_second),
    .read_group        (read_group),
    .drain_request     (drain_request),
    .request_slot      (request_slot),
    .partial           (partial),
    .period_assignment (period_assignment),
    .entry_data        (drain_entry),
    .drain_valid       (drain_valid),
    .drain_first       (drain_first),
    .drain_slot        (drain_slot),
    .drain_group       (drain_group),
    .drain_partial     (drain_partial),
    .drain_assign      (drain_assign),
    .drain_data        (drain_data)
  );

  // The scan chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
