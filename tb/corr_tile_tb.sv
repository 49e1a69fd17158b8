// Port-level testbench of corr_tile, driven as the top drives a tile
`timescale 1ns/1ps

module corr_tile_tb;

  import sdm_pkg::*;

  // A drain's first beat is on the ports in cycle 3 after the sample's cycle for slots 0 and 2,
  // and GROUPS cycles later for slots 1 and 3: the sample register, the schedule's read cycle
  // and the drain port's output register.
  localparam int DRAIN_LATENCY = 3;

  localparam int REQUEST_GAP = 2 * GROUPS + 2;
  localparam int QUIET = 31;
  localparam int RESET_CYCLES = 8;
  localparam int RESET_ACTS = 2;
  localparam int WATCHDOG_CYCLES = 100000;
  localparam int MAX_MESSAGES = 20;
  localparam int SLOT_WORDS = 8;
  localparam int MAP_WORDS = 32;

  // slot register words
  localparam int CARRIER_RATE = 0;
  localparam int CODE_RATE = 1;
  localparam int LFSR_A = 2;
  localparam int LFSR_B = 3;
  localparam int A_END = 4;
  localparam int CODE_LEN = 5;
  localparam int CONTROL = 6;

  // ports
  logic                  clk_corr = 1'b0;
  logic                  rst_n = 1'b0;
  logic [3:0]            tile_id = '0;
  logic                  sample_valid = 1'b0;
  logic [3:0]            sample_lower = '0;
  logic [3:0]            sample_upper = '0;
  logic [8:0]            sample_index = '0;
  logic                  cfg_valid = 1'b0;
  logic                  cfg_write = 1'b0;
  logic [11:0]           cfg_addr = '0;
  logic [31:0]           cfg_wdata = '0;
  logic [31:0]           cfg_rdata;
  logic                  drain_valid;
  logic                  drain_first;
  logic [1:0]            drain_slot;
  logic [2:0]            drain_group;
  logic                  drain_partial;
  logic [3:0]            drain_assign;
  logic [ENTRY_BITS-1:0] drain_data;
  logic                  scan_en = 1'b0;
  logic [3:0]            scan_in = '0;
  logic [3:0]            scan_out;

  corr_tile dut (
    .clk_corr      (clk_corr),
    .rst_n         (rst_n),
    .tile_id       (tile_id),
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clock
  real period_ns = 0.889;
  int  cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk_corr = ~clk_corr;
    end
  end

  // error reporting
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_MESSAGES) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // register model, as read back
  logic [31:0] slot_reg [SLOTS][SLOT_WORDS];
  logic [4:0]  map_reg [TAPS];
  logic [3:0]  assign_reg [SLOTS];

  function automatic logic [31:0] word_mask(input int word);
    case (word)
      CARRIER_RATE, CODE_RATE: return 32'hFFFF_FFFF;
      LFSR_A, LFSR_B: return 32'h3FFF_3FFF;
      A_END: return 32'h0001_3FFF;
      CODE_LEN: return 32'h0000_3FFF;
      CONTROL: return 32'h0000_0003;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] read_value(input logic [7:0] offset);
    int slot = int'(offset[6:5]);
    int word = int'(offset[4:2]);
    int tap = int'(offset[6:2]);
    if (offset[7]) begin
      return tap < TAPS ? {27'b0, map_reg[tap]} : '0;
    end
    if (word == CONTROL) begin
      return {20'b0, assign_reg[slot], 6'b0, slot_reg[slot][CONTROL][1:0]};
    end
    return slot_reg[slot][word];
  endfunction

  // slot behaviour model
  logic [31:0]         use_reg [SLOTS][SLOT_WORDS];
  logic [4:0]          use_map [SLOTS][TAPS];
  bit                  disturb_pending [SLOTS];
  bit                  restart_pending [SLOTS];
  bit                  dirty [SLOTS];
  int                  quiet [SLOTS];
  logic [3:0]          period_assign [SLOTS];
  logic [31:0]         carrier [SLOTS];
  logic [31:0]         code [SLOTS];
  logic [13:0]         lfsr_a [SLOTS];
  logic [13:0]         lfsr_b [SLOTS];
  logic [13:0]         chips [SLOTS];
  logic [31:0]         delay [SLOTS];
  logic [SUM_BITS-1:0] sum_i [SLOTS][TAPS];
  logic [SUM_BITS-1:0] sum_q [SLOTS][TAPS];

  function automatic int start_index(input int slot);
    return (SAMPLE_SPACING * (SLOTS * int'(tile_id) + slot)) % PERIOD_SAMPLES;
  endfunction

  task automatic model_reset();
    for (int s = 0; s < SLOTS; s++) begin
      for (int w = 0; w < SLOT_WORDS; w++) begin
        slot_reg[s][w] = '0;
        use_reg[s][w] = '0;
      end
      for (int n = 0; n < TAPS; n++) begin
        use_map[s][n] = '0;
        sum_i[s][n] = '0;
        sum_q[s][n] = '0;
      end
      assign_reg[s] = '0;
      disturb_pending[s] = 1'b0;
      restart_pending[s] = 1'b0;
      dirty[s] = 1'b1;
      quiet[s] = 0;
      period_assign[s] = '0;
      carrier[s] = '0;
      code[s] = '0;
      lfsr_a[s] = '0;
      lfsr_b[s] = '0;
      chips[s] = '0;
      delay[s] = '0;
    end
    for (int n = 0; n < TAPS; n++) begin
      map_reg[n] = '0;
    end
  endtask

  task automatic model_write(input logic [7:0] offset, input logic [31:0] data);
    int slot = int'(offset[6:5]);
    int word = int'(offset[4:2]);
    int tap = int'(offset[6:2]);

    if (offset[7]) begin
      if (tap < TAPS) begin
        map_reg[tap] = data[4:0];
        for (int s = 0; s < SLOTS; s++) begin
          disturb_pending[s] = 1'b1;
        end
      end
      return;
    end

    if (word == CONTROL && (data[2] || (data[0] && !slot_reg[slot][CONTROL][0]))) begin
      assign_reg[slot] = assign_reg[slot] + 1'b1;
      restart_pending[slot] = 1'b1;
    end
    slot_reg[slot][word] = data & word_mask(word);
    if (word != 7) begin
      disturb_pending[slot] = 1'b1;
    end
  endtask

  // rotated sample for one carrier phase
  task automatic rotate(input logic [3:0] sample, input logic [2:0] phase, output int i_out,
                        output int q_out);
    int i_in = (sample[3] ? -1 : 1) * (sample[2] ? 3 : 1);
    int q_in = (sample[1] ? -1 : 1) * (sample[0] ? 3 : 1);
    int cosine;
    int sine;
    case (phase)
      3'd0: begin cosine = 2; sine = 1; end
      3'd1: begin cosine = 1; sine = 2; end
      3'd2: begin cosine = -1; sine = 2; end
      3'd3: begin cosine = -2; sine = 1; end
      3'd4: begin cosine = -2; sine = -1; end
      3'd5: begin cosine = -1; sine = -2; end
      3'd6: begin cosine = 1; sine = -2; end
      default: begin cosine = 2; sine = -1; end
    endcase
    i_out = i_in * cosine + q_in * sine;
    q_out = q_in * cosine - i_in * sine;
  endtask

  // one sample of an enabled slot, in the steps of Ahvaz-SDM interface, "Correlation"
  task automatic correlate(input int s, input bit start, input bit restart, input logic [3:0] lower,
                           input logic [3:0] upper);
    int          i_rot;
    int          q_rot;
    logic [32:0] code_sum;

    if (restart) begin
      carrier[s] = '0;
      code[s] = '0;
      lfsr_a[s] = use_reg[s][LFSR_A][13:0];
      lfsr_b[s] = use_reg[s][LFSR_B][13:0];
      chips[s] = '0;
      delay[s] = '0;
    end

    rotate(use_reg[s][CONTROL][1] ? upper : lower, carrier[s][31:29], i_rot, q_rot);
    delay[s] = {delay[s][30:0], lfsr_a[s][13] ^ lfsr_b[s][13]};

    for (int n = 0; n < TAPS; n++) begin
      int sign = delay[s][use_map[s][n]] ? -1 : 1;
      sum_i[s][n] = (start ? '0 : sum_i[s][n]) + SUM_BITS'(sign * i_rot);
      sum_q[s][n] = (start ? '0 : sum_q[s][n]) + SUM_BITS'(sign * q_rot);
    end

    carrier[s] = carrier[s] + use_reg[s][CARRIER_RATE];
    code_sum = {1'b0, code[s]} + {1'b0, use_reg[s][CODE_RATE]};
    code[s] = code_sum[31:0];
    if (code_sum[32]) begin
      if (chips[s] == use_reg[s][CODE_LEN][13:0]) begin
        chips[s] = '0;
        lfsr_a[s] = use_reg[s][LFSR_A][13:0];
        lfsr_b[s] = use_reg[s][LFSR_B][13:0];
      end else begin
        chips[s] = chips[s] + 1'b1;
        if (use_reg[s][A_END][16] && lfsr_a[s] == use_reg[s][A_END][13:0]) begin
          lfsr_a[s] = use_reg[s][LFSR_A][13:0];
        end else begin
          lfsr_a[s] = {lfsr_a[s][12:0], ^(lfsr_a[s] & use_reg[s][LFSR_A][29:16])};
        end
        lfsr_b[s] = {lfsr_b[s][12:0], ^(lfsr_b[s] & use_reg[s][LFSR_B][29:16])};
      end
    end
  endtask

  // expected drain
  int                    drain_at = -1000;
  int                    drain_expected_slot = 0;
  bit                    drain_expected_partial = 1'b0;
  logic [3:0]            drain_expected_assign = '0;
  logic [ENTRY_BITS-1:0] drain_expected_data [GROUPS];
  int                    drains_due = 0;
  int                    drains_seen = 0;
  int                    sums_checked = 0;

  // A write reaches a slot at the first context load after it, which is in the cycle after the
  // sample for slots 0 and 2 and GROUPS cycles later for slots 1 and 3.
  task automatic load_slot(input int s, input int index, input logic [3:0] lower,
                           input logic [3:0] upper, input int sample_cycle);
    bit start = index == start_index(s);
    bit disturbed = disturb_pending[s];
    bit restart = restart_pending[s];
    bit enabled = slot_reg[s][CONTROL][0];

    disturb_pending[s] = 1'b0;
    restart_pending[s] = 1'b0;
    for (int w = 0; w < SLOT_WORDS; w++) begin
      use_reg[s][w] = slot_reg[s][w];
    end
    for (int n = 0; n < TAPS; n++) begin
      use_map[s][n] = map_reg[n];
    end

    if (start) begin
      drain_at = sample_cycle + DRAIN_LATENCY + (s % 2) * GROUPS;
      drain_expected_slot = s;
      drain_expected_partial = dirty[s];
      drain_expected_assign = period_assign[s];
      for (int g = 0; g < GROUPS; g++) begin
        for (int j = 0; j < 4; j++) begin
          drain_expected_data[g][TAP_BITS * j +: TAP_BITS] = {sum_q[s][4 * g + j], sum_i[s][4 * g + j]};
        end
      end
      drains_due++;
      dirty[s] = disturbed || !enabled || quiet[s] != QUIET;
    end else begin
      dirty[s] = dirty[s] || disturbed || !enabled;
    end
    quiet[s] = disturbed ? 0 : (quiet[s] < QUIET ? quiet[s] + 1 : QUIET);
    period_assign[s] = assign_reg[s];

    if (enabled) begin
      correlate(s, start, restart, lower, upper);
    end
  endtask

  // model, on the inputs at each rising edge
  int          reset_edges = 0;
  bit          checking = 1'b0;
  logic [31:0] rdata_expected = '0;
  int          load_first_at = -1;
  int          load_second_at = -1;
  int          load_index = 0;
  logic [3:0]  load_lower = '0;
  logic [3:0]  load_upper = '0;
  int          load_cycle = 0;
  int          reads_checked = 0;

  always @(posedge clk_corr) begin
    bit hit;

    hit = cfg_valid && cfg_addr[11:8] == tile_id;
    rdata_expected = '0;
    if (!rst_n) begin
      model_reset();
      reset_edges++;
      checking = reset_edges >= RESET_ACTS;
      load_first_at = -1;
      load_second_at = -1;
      drain_at = -1000;
    end else begin
      if (cycle == load_first_at) begin
        load_slot(0, load_index, load_lower, load_upper, load_cycle);
        load_slot(2, load_index, load_lower, load_upper, load_cycle);
      end
      if (cycle == load_second_at) begin
        load_slot(1, load_index, load_lower, load_upper, load_cycle);
        load_slot(3, load_index, load_lower, load_upper, load_cycle);
      end
      if (hit && cfg_write) begin
        model_write(cfg_addr[7:0], cfg_wdata);
      end else if (hit) begin
        rdata_expected = read_value(cfg_addr[7:0]);
      end
      if (cfg_valid && !cfg_write) begin
        reads_checked++;
      end
      if (sample_valid) begin
        load_first_at = cycle + 1;
        load_second_at = cycle + 1 + GROUPS;
        load_index = int'(sample_index);
        load_lower = sample_lower;
        load_upper = sample_upper;
        load_cycle = cycle;
      end
    end
    cycle++;
  end

  // port checks, between edges
  always @(negedge clk_corr) begin
    int group;

    if (checking) begin
      if (cfg_rdata !== rdata_expected) begin
        fail($sformatf("cfg_rdata %08h, expected %08h", cfg_rdata, rdata_expected));
      end

      if (cycle >= drain_at && cycle < drain_at + GROUPS) begin
        group = cycle - drain_at;
        if (drain_valid !== 1'b1) begin
          fail($sformatf("no drain beat for group %0d of slot %0d", group, drain_expected_slot));
        end else begin
          if (drain_first !== (group == 0) || drain_group !== 3'(group)) begin
            fail($sformatf("drain beat %0d carries group %0d, drain_first %b", group, drain_group,
                           drain_first));
          end
          if (drain_slot !== 2'(drain_expected_slot)) begin
            fail($sformatf("drain_slot %0d, expected %0d", drain_slot, drain_expected_slot));
          end
          if (drain_partial !== drain_expected_partial) begin
            fail($sformatf("drain_partial %b for slot %0d, expected %b", drain_partial,
                           drain_expected_slot, drain_expected_partial));
          end
          if (drain_assign !== drain_expected_assign) begin
            fail($sformatf("drain_assign %0d for slot %0d, expected %0d", drain_assign,
                           drain_expected_slot, drain_expected_assign));
          end
          if (!drain_expected_partial && drain_data !== drain_expected_data[group]) begin
            fail($sformatf("slot %0d group %0d sums %028h, expected %028h", drain_expected_slot,
                           group, drain_data, drain_expected_data[group]));
          end
          if (group == GROUPS - 1) begin
            drains_seen++;
            if (!drain_expected_partial) begin
              sums_checked++;
            end
          end
        end
      end else if ({drain_valid, drain_first, drain_slot, drain_group, drain_partial, drain_assign,
                    drain_data} !== '0) begin
        fail($sformatf("drain outputs not 0 outside a drain: valid %b first %b slot %0d group %0d",
                       drain_valid, drain_first, drain_slot, drain_group));
      end
    end
  end

  // stimulus
  typedef struct packed {
    int          due;
    bit          write;
    logic [3:0]  tile;
    logic [7:0]  offset;
    logic [31:0] data;
    bit          late;
  } request_t;

  request_t requests [$];
  int       sample_number = 0;

  // Inputs that are not in use carry noise, which the tile must ignore.
  task automatic tick();
    @(negedge clk_corr);
    sample_valid = 1'b0;
    sample_lower = 4'($urandom);
    sample_upper = 4'($urandom);
    sample_index = 9'($urandom);
    cfg_valid = 1'b0;
    cfg_write = 1'($urandom);
    cfg_addr = 12'($urandom);
    cfg_wdata = $urandom;
  endtask

  task automatic request(input request_t item);
    tick();
    cfg_valid = 1'b1;
    cfg_write = item.write;
    cfg_addr = {item.tile, item.offset[7:2], 2'($urandom)};
    cfg_wdata = item.write ? item.data : $urandom;
  endtask

  task automatic access(input bit write, input logic [3:0] tile, input logic [7:0] offset,
                        input logic [31:0] data);
    request('{due: 0, write: write, tile: tile, offset: offset, data: data, late: 1'b0});
    repeat (REQUEST_GAP - 1) tick();
  endtask

  task automatic schedule(input int due, input bit write, input logic [7:0] offset,
                          input logic [31:0] data, input bit late = 1'b0);
    requests.push_back('{due: due, write: write, tile: tile_id, offset: offset, data: data,
                         late: late});
  endtask

  function automatic logic [7:0] slot_offset(input int slot, input int word);
    return 8'(32 * slot + 4 * word);
  endfunction

  // Samples come at least 2*GROUPS cycles apart, and a request that is due takes the gap
  // before the sample, widened so that requests stay more than 2*GROUPS cycles apart. A late
  // request lands in the pass of slots 1 and 3 with the next sample 2*GROUPS cycles on, so it
  // is held and reaches slots 0 and 2 in their context load cycle.
  task automatic run_samples(input int last);
    while (sample_number <= last) begin
      int gap = SAMPLE_SPACING + $urandom_range(0, 2);
      int spent = 0;
      bit late;

      if (requests.size() > 0 && requests[0].due <= sample_number) begin
        late = requests[0].late;
        repeat (late ? GROUPS + 1 : 3) tick();
        request(requests.pop_front());
        spent = late ? GROUPS + 2 : 4;
        gap = late ? SAMPLE_SPACING : (gap < REQUEST_GAP ? REQUEST_GAP : gap);
      end
      repeat (gap - spent - 1) tick();

      tick();
      sample_valid = 1'b1;
      sample_index = 9'(sample_number % PERIOD_SAMPLES);
      sample_number++;
    end
  endtask

  int          tile = 5;
  string       test = "drains";
  int          rounds = 3;
  int          first;
  logic [31:0] data;

  initial begin
    void'($value$plusargs("tile=%d", tile));
    void'($value$plusargs("test=%s", test));
    tile_id = 4'(tile);

    // reset
    repeat (RESET_CYCLES) tick();
    rst_n = 1'b1;
    repeat (4) tick();

    // reset values
    for (int offset = 0; offset < 256; offset += 4) begin
      access(1'b0, tile_id, 8'(offset), '0);
    end

    // write and read back every word, slots disabled
    for (int s = 0; s < SLOTS; s++) begin
      for (int w = 0; w < SLOT_WORDS; w++) begin
        data = $urandom;
        if (w == CONTROL) begin
          data[0] = 1'b0;
        end
        access(1'b1, tile_id, slot_offset(s, w), data);
        access(1'b0, tile_id, slot_offset(s, w), '0);
      end
    end
    for (int n = 0; n < MAP_WORDS; n++) begin
      access(1'b1, tile_id, 8'(128 + 4 * n), $urandom);
      access(1'b0, tile_id, 8'(128 + 4 * n), '0);
    end

    // other tiles see nothing of ours, and we nothing of theirs
    for (int other = 0; other < TILES; other++) begin
      if (other != tile) begin
        access(1'b1, 4'(other), 8'($urandom), $urandom);
        access(1'b0, 4'(other), 8'($urandom), '0);
      end
    end

    // The first period of each slot that starts 32 samples or more after the enables is full.
    first = start_index(0);
    if (first < 40) begin
      first += PERIOD_SAMPLES;
    end

    // round 1: enable every slot, full drains one period on
    for (int s = 0; s < SLOTS; s++) begin
      schedule(0, 1'b1, slot_offset(s, CONTROL), {30'($urandom), 1'($urandom), 1'b1});
    end

    // round 2: restart slot 0, disable slot 1, writes that disturb nothing
    schedule(first + PERIOD_SAMPLES + 100, 1'b1, slot_offset(0, CONTROL),
             {29'b0, 1'b1, 1'($urandom), 1'b1});
    schedule(first + PERIOD_SAMPLES + 150, 1'b1, slot_offset(1, CONTROL), '0);
    schedule(first + PERIOD_SAMPLES + 200, 1'b1, slot_offset(2, 7), $urandom);
    if (TAPS < MAP_WORDS) begin
      schedule(first + PERIOD_SAMPLES + 210, 1'b1, 8'(128 + 4 * TAPS), $urandom);
    end
    for (int offset = 0; offset < 256; offset += 4) begin
      schedule(first + PERIOD_SAMPLES + 220, 1'b0, 8'(offset), '0);
    end

    // round 3: enable slot 1 again, then a tap map write disturbs all four
    schedule(first + 2 * PERIOD_SAMPLES + 50, 1'b1, slot_offset(1, CONTROL), 32'h1);
    if (test == "map_commit") begin
      // Held to slot 0's load at the 32nd sample before its next period, the write disturbs
      // that sample alone, so slot 0's round 4 period is full.
      rounds = 4;
      schedule(first + 3 * PERIOD_SAMPLES - QUIET - 1, 1'b1,
               8'(128 + 4 * $urandom_range(0, TAPS - 1)), $urandom, 1'b1);
    end else begin
      schedule(first + 2 * PERIOD_SAMPLES + 100, 1'b1, 8'(128 + 4 * $urandom_range(0, TAPS - 1)),
               $urandom);
    end

    run_samples(first + rounds * PERIOD_SAMPLES + SAMPLE_SPACING * (SLOTS - 1));
    repeat (DRAIN_LATENCY + 2 * GROUPS + 4) tick();

    // every drain came, and full ones were compared
    if (drains_seen != drains_due || drains_seen < SLOTS * (rounds + 1)) begin
      fail($sformatf("%0d drains seen, %0d due", drains_seen, drains_due));
    end
    if (sums_checked < SLOTS + 2) begin
      fail($sformatf("only %0d full drains compared", sums_checked));
    end
    $display("tile %0d: %0d samples, %0d drains, %0d with sums, %0d reads, %0d cycles", tile,
             sample_number, drains_seen, sums_checked, reads_checked, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #1;
    #(WATCHDOG_CYCLES * period_ns);
    fail($sformatf("watchdog: no end after %0d cycles", WATCHDOG_CYCLES));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
