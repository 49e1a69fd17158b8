// Holds the engine's registers: status flags, event counts, prompt floor and
// signal configuration. The request is registered here first, with its address
// already decoded into one select per register, so a write takes effect at the
// end of the cycle after the request. Read data is registered from the selects,
// so it appears two cycles after the request, and it is zero for any address
// that is not ours, STATUS bit 0 included.
module sdm_engine_regs
  import sdm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               reg_valid,
  input  logic               reg_write,
  input  logic [11:0]        reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic [31:0]        reg_rdata,
  input  logic               collision_event,
  input  logic               dropped_event,
  input  logic               lost_event,
  input  logic [5:0]         config_select,
  output logic [7:0]         coherent_length,
  output logic [7:0]         noncoherent_length,
  output logic [4:0]         shift,
  output logic [31:0]        prompt_floor,
  output logic [SIGNALS-1:0] config_clear,
  input  logic               saturated_event
);

  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] DROP_WORD = 10'h005;
  localparam logic [9:0] LOST_WORD = 10'h006;
  localparam logic [9:0] COLLISION_WORD = 10'h007;
  localparam logic [9:0] FLOOR_WORD = 10'h008;
  localparam logic [9:0] SATURATED_WORD = 10'h00A;
  localparam logic [3:0] CONFIG_PAGE = 4'h1;

  logic [9:0]         word;
  logic               unused_byte_offset;
  logic               write;
  logic               read;
  logic [31:0]        wdata;
  logic               status_hit;
  logic               drop_hit;
  logic               lost_hit;
  logic               collision_hit;
  logic               floor_hit;
  logic               saturated_hit;
  logic [SIGNALS-1:0] config_hit;
  logic [20:0]        signal_config [SIGNALS];
  logic [20:0]        selected_config;
  logic [20:0]        addressed_config;
  logic               collision_flag;
  logic               dropped_flag;
  logic               lost_flag;
  logic               saturated_flag;
  logic [15:0]        collision_count;
  logic [15:0]        drop_count;
  logic [15:0]        lost_count;
  logic [15:0]        saturated_count;
  logic               status_write;
  logic [31:0]        read_value;

  // request and address selects
  assign word = reg_addr[11:2];
  assign unused_byte_offset = ^reg_addr[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write <= 1'b0;
      read <= 1'b0;
    end else begin
      write <= reg_valid & reg_write;
      read <= reg_valid & ~reg_write;
    end
  end

  always_ff @(posedge clk) begin
    wdata <= reg_wdata;
    status_hit <= word == STATUS_WORD;
    drop_hit <= word == DROP_WORD;
    lost_hit <= word == LOST_WORD;
    collision_hit <= word == COLLISION_WORD;
    floor_hit <= word == FLOOR_WORD;
    saturated_hit <= word == SATURATED_WORD;
    for (int g = 0; g < SIGNALS; g++) begin
      config_hit[g] <= word == {CONFIG_PAGE, 6'(g)};
    end
  end

  assign status_write = write & status_hit;
  assign config_clear = {SIGNALS{write}} & config_hit;

  // status and counts
  sdm_event_counter u_collision (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (collision_event),
    .clear_flag  (status_write & wdata[1]),
    .clear_count (write & collision_hit),
    .flag        (collision_flag),
    .count       (collision_count)
  );

  sdm_event_counter u_dropped (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (dropped_event),
    .clear_flag  (status_write & wdata[2]),
    .clear_count (write & drop_hit),
    .flag        (dropped_flag),
    .count       (drop_count)
  );

  sdm_event_counter u_lost (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (lost_event),
    .clear_flag  (status_write & wdata[3]),
    .clear_count (write & lost_hit),
    .flag        (lost_flag),
    .count       (lost_count)
  );

  sdm_event_counter u_saturated (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (saturated_event),
    .clear_flag  (status_write & wdata[4]),
    .clear_count (write & saturated_hit),
    .flag        (saturated_flag),
    .count       (saturated_count)
  );

  // prompt floor and signal configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prompt_floor <= 32'd0;
    end else if (write && floor_hit) begin
      prompt_floor <= wdata;
    end
  end

  for (genvar g = 0; g < SIGNALS; g++) begin : gen_config
    logic        config_clk;
    logic [20:0] config_value;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n || config_clear[g]),
      .scan_en   (scan_en),
      .gated_clk (config_clk)
    );

    always_ff @(posedge config_clk) begin
      if (!rst_n) begin
        config_value <= 21'd0;
      end else begin
        config_value <= wdata[20:0];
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
      addressed_config = addressed_config | (config_hit[g] ? signal_config[g] : 21'd0);
    end
  end

  assign coherent_length = selected_config[7:0];
  assign noncoherent_length = selected_config[15:8];
  assign shift = selected_config[20:16];

  // read data
  // The selects are one-hot, so the words are simply ORed.
  assign read_value = {11'd0, addressed_config}
                    | (status_hit ? {27'd0, saturated_flag, lost_flag, dropped_flag, collision_flag, 1'b0} : 32'd0)
                    | (drop_hit ? {16'd0, drop_count} : 32'd0)
                    | (lost_hit ? {16'd0, lost_count} : 32'd0)
                    | (collision_hit ? {16'd0, collision_count} : 32'd0)
                    | (floor_hit ? prompt_floor : 32'd0)
                    | (saturated_hit ? {16'd0, saturated_count} : 32'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else if (read) begin
      reg_rdata <= read_value;
    end else begin
      reg_rdata <= 32'd0;
    end
  end

endmodule
