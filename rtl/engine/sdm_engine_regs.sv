// Holds the engine's registers: status flags, event counts, prompt floor and
// signal configuration. A write takes effect at the end of its request cycle.
// Read data is registered, so it appears in the next cycle, and it is zero for
// any address that is not ours, STATUS bit 0 included.
module sdm_engine_regs
  import sdm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic        collision_event,
  input  logic        dropped_event,
  input  logic        lost_event,
  input  logic [5:0]  config_select,
  output logic [7:0]  coherent_length,
  output logic [7:0]  noncoherent_length,
  output logic [4:0]  shift,
  output logic [31:0] prompt_floor,
  output logic        config_clear,
  output logic [5:0]  config_signal
);

  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] DROP_WORD = 10'h005;
  localparam logic [9:0] LOST_WORD = 10'h006;
  localparam logic [9:0] COLLISION_WORD = 10'h007;
  localparam logic [9:0] FLOOR_WORD = 10'h008;

  logic [9:0]  word;
  logic        unused_byte_offset;
  logic        write;
  logic        read;
  logic        config_hit;
  logic [20:0] signal_config [SIGNALS];
  logic [20:0] selected_config;
  logic [20:0] addressed_config;
  logic        collision_flag;
  logic        dropped_flag;
  logic        lost_flag;
  logic [15:0] collision_count;
  logic [15:0] drop_count;
  logic [15:0] lost_count;
  logic        status_write;
  logic [31:0] read_value;
  logic        read_hit;

  // decode
  assign word = reg_addr[11:2];
  assign unused_byte_offset = ^reg_addr[1:0];
  assign write = reg_valid & reg_write;
  assign read = reg_valid & ~reg_write;
  assign config_signal = word[5:0];
  assign config_hit = word[9:6] == 4'h1 && word[5:0] < 6'(SIGNALS);
  assign config_clear = write & config_hit;
  assign status_write = write && word == STATUS_WORD;

  // status and counts
  sdm_event_counter u_collision (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (collision_event),
    .clear_flag  (status_write & reg_wdata[1]),
    .clear_count (write && word == COLLISION_WORD),
    .flag        (collision_flag),
    .count       (collision_count)
  );

  sdm_event_counter u_dropped (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (dropped_event),
    .clear_flag  (status_write & reg_wdata[2]),
    .clear_count (write && word == DROP_WORD),
    .flag        (dropped_flag),
    .count       (drop_count)
  );

  sdm_event_counter u_lost (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (lost_event),
    .clear_flag  (status_write & reg_wdata[3]),
    .clear_count (write && word == LOST_WORD),
    .flag        (lost_flag),
    .count       (lost_count)
  );

  // prompt floor and signal configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prompt_floor <= 32'd0;
    end else if (write && word == FLOOR_WORD) begin
      prompt_floor <= reg_wdata;
    end
  end

  for (genvar g = 0; g < SIGNALS; g++) begin : gen_config
    logic        config_clk;
    logic [20:0] config_value;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n || (config_clear && config_signal == 6'(g))),
      .scan_en   (scan_en),
      .gated_clk (config_clk)
    );

    always_ff @(posedge config_clk) begin
      if (!rst_n) begin
        config_value <= 21'd0;
      end else begin
        config_value <= reg_wdata[20:0];
      end
    end

    assign signal_config[g] = config_value;
  end

  always_comb begin
    selected_config = 21'd0;
    addressed_config = 21'd0;
    for (int g = 0; g < SIGNALS; g++) begin
      if (config_select == 6'(g)) begin
        selected_config = signal_config[g];
      end
      if (config_signal == 6'(g)) begin
        addressed_config = signal_config[g];
      end
    end
  end

  assign coherent_length = selected_config[7:0];
  assign noncoherent_length = selected_config[15:8];
  assign shift = selected_config[20:16];

  // read data
  always_comb begin
    read_hit = 1'b1;
    read_value = 32'd0;
    if (config_hit) begin
      read_value = {11'd0, addressed_config};
    end else begin
      case (word)
        STATUS_WORD:    read_value = {28'd0, lost_flag, dropped_flag, collision_flag, 1'b0};
        DROP_WORD:      read_value = {16'd0, drop_count};
        LOST_WORD:      read_value = {16'd0, lost_count};
        COLLISION_WORD: read_value = {16'd0, collision_count};
        FLOOR_WORD:     read_value = prompt_floor;
        default:        read_hit = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else if (read && read_hit) begin
      reg_rdata <= read_value;
    end else begin
      reg_rdata <= 32'd0;
    end
  end

endmodule
