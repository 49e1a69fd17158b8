// Slot and tap map registers of the tile
//
// Decodes the configuration bus for this tile, holds the slot registers and
// the tap map, and returns read data one cycle after a read. A unit reads a
// slot's registers and the tap map from the slot's context load to its last
// group, so a write that arrives in that pass is held until the pass ends:
// each write then reaches every sample of a slot whole, and takes effect at
// the first sample whose context load comes after it. Each write also reports
// the slots that it disturbs when it takes effect. A restart request stays
// pending until the slot's context is next loaded, which is at the next
// sample. The registers are written rarely, so each slot word and the tap map
// sit behind a clock gate that opens on a write to them or in reset.
module corr_slot_config
  import sdm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [3:0]                  tile_id,

  input  logic                        cfg_valid,
  input  logic                        cfg_write,
  input  logic [11:0]                 cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic [31:0]                 cfg_rdata,

  input  logic                        context_load,
  input  logic                        context_second,
  input  logic                        read_active,
  input  logic                        read_second,
  input  logic                        slot_done,
  input  logic [SLOTS-1:0][3:0]       assignment,

  output logic [SLOTS-1:0]            enable,
  output logic [SLOTS-1:0]            band,
  output logic [SLOTS-1:0][31:0]      carrier_rate,
  output logic [SLOTS-1:0][31:0]      code_rate,
  output logic [SLOTS-1:0][13:0]      lfsr_a_init,
  output logic [SLOTS-1:0][13:0]      lfsr_a_taps,
  output logic [SLOTS-1:0][13:0]      lfsr_b_init,
  output logic [SLOTS-1:0][13:0]      lfsr_b_taps,
  output logic [SLOTS-1:0][13:0]      a_end_state,
  output logic [SLOTS-1:0]            a_end_enable,
  output logic [SLOTS-1:0][13:0]      code_length,
  output logic [TAPS-1:0][4:0]        tap_map,

  output logic [SLOTS-1:0]            restart,
  output logic [SLOTS-1:0]            restart_pending,
  output logic [SLOTS-1:0]            disturb
);

  // register numbers within a slot
  localparam int CARRIER_RATE = 0;
  localparam int CODE_RATE = 1;
  localparam int LFSR_A = 2;
  localparam int LFSR_B = 3;
  localparam int A_END = 4;
  localparam int CODE_LEN = 5;
  localparam int CONTROL = 6;
  localparam int SLOT_WORDS = 8;
  localparam int MAP_WORDS = 32;

  logic        hit;
  logic        write;
  logic        read;
  logic [1:0]  in_pass;
  logic        hold_write;
  logic        held;
  logic        held_half;
  logic [7:2]  held_addr;
  logic [31:0] held_wdata;
  logic        held_clk;
  logic        commit;
  logic        apply;
  logic [7:2]  apply_addr;
  logic [31:0] apply_wdata;
  logic        map_space;
  logic [1:0]  slot_select;
  logic [2:0]  word_select;
  logic [4:0]  map_select;
  logic        map_write;
  logic [31:0] read_word;
  logic [31:0] slot_word [SLOTS][SLOT_WORDS];
  logic [31:0] map_word [MAP_WORDS];
  logic        unused_byte_address;

  // address decode
  assign hit = cfg_valid && cfg_addr[11:8] == tile_id;
  assign write = hit && cfg_write;
  assign read = hit && !cfg_write;

  // byte address bits are ignored
  assign unused_byte_address = ^cfg_addr[1:0];

  // The pass of the first slots (0 and 2) and of the second slots (1 and 3):
  // from the cycle of the context load to the cycle before the last group.
  // The last group's cycle is outside, since a write takes effect at its end.
  assign in_pass[0] = (context_load && !context_second) || (read_active && !read_second && !slot_done);
  assign in_pass[1] = (context_load && context_second) || (read_active && read_second && !slot_done);

  // A write to a slot in its pass waits for that pass, and a tap map write
  // waits for the pass under way. Writes reach a tile one APB access apart,
  // far more than a pass, so one held write is enough.
  assign hold_write = write && (cfg_addr[7] ? |in_pass : in_pass[cfg_addr[5]]);
  assign commit = held && !in_pass[held_half];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (hold_write) begin
      held <= 1'b1;
    end else if (commit) begin
      held <= 1'b0;
    end
  end

  clock_gate u_held_gate (
    .clk       (clk),
    .enable    (hold_write),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_half <= cfg_addr[7] ? in_pass[1] : cfg_addr[5];
    held_addr <= cfg_addr[7:2];
    held_wdata <= cfg_wdata;
  end

  // the write that takes effect in this cycle
  assign apply = held ? commit : write && !hold_write;
  assign apply_addr = held ? held_addr : cfg_addr[7:2];
  assign apply_wdata = held ? held_wdata : cfg_wdata;

  assign map_space = apply_addr[7];
  assign slot_select = apply_addr[6:5];
  assign word_select = apply_addr[4:2];
  assign map_select = apply_addr[6:2];
  assign map_write = apply && map_space && map_select < 5'(TAPS);

  // slot registers
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                  slot_write;
    logic [SLOT_WORDS-1:0] word_write;
    logic [CONTROL-1:0]    word_clk;

    assign slot_write = apply && !map_space && slot_select == 2'(s);
    for (genvar w = 0; w < SLOT_WORDS; w++) begin : g_word
      assign word_write[w] = slot_write && word_select == 3'(w);
    end

    // A gated word loads on its write and clears in reset, so its
    // flops need no hold path.
    for (genvar w = 0; w < CONTROL; w++) begin : g_gate
      clock_gate u_gate (
        .clk       (clk),
        .enable    (word_write[w] || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (word_clk[w])
      );
    end

    always_ff @(posedge word_clk[CARRIER_RATE]) begin
      carrier_rate[s] <= rst_n ? apply_wdata : '0;
    end

    always_ff @(posedge word_clk[CODE_RATE]) begin
      code_rate[s] <= rst_n ? apply_wdata : '0;
    end

    always_ff @(posedge word_clk[LFSR_A]) begin
      lfsr_a_init[s] <= rst_n ? apply_wdata[13:0] : '0;
      lfsr_a_taps[s] <= rst_n ? apply_wdata[29:16] : '0;
    end

    always_ff @(posedge word_clk[LFSR_B]) begin
      lfsr_b_init[s] <= rst_n ? apply_wdata[13:0] : '0;
      lfsr_b_taps[s] <= rst_n ? apply_wdata[29:16] : '0;
    end

    always_ff @(posedge word_clk[A_END]) begin
      a_end_state[s] <= rst_n ? apply_wdata[13:0] : '0;
      a_end_enable[s] <= rst_n && apply_wdata[16];
    end

    always_ff @(posedge word_clk[CODE_LEN]) begin
      code_length[s] <= rst_n ? apply_wdata[13:0] : '0;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable[s] <= 1'b0;
        band[s] <= 1'b0;
      end else if (word_write[CONTROL]) begin
        enable[s] <= apply_wdata[0];
        band[s] <= apply_wdata[1];
      end
    end

    // restart on request or on enable from 0 to 1
    assign restart[s] = word_write[CONTROL] && (apply_wdata[2] || (apply_wdata[0] && !enable[s]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        restart_pending[s] <= 1'b0;
      end else if (restart[s]) begin
        restart_pending[s] <= 1'b1;
      end else if (context_load && context_second == s[0]) begin
        restart_pending[s] <= 1'b0;
      end
    end

    // Word 7 of a slot is not a register, and writing it disturbs nothing.
    assign disturb[s] = (slot_write && word_select != 3'd7) || map_write;

    // read words
    assign slot_word[s][CARRIER_RATE] = carrier_rate[s];
    assign slot_word[s][CODE_RATE] = code_rate[s];
    assign slot_word[s][LFSR_A] = {2'b0, lfsr_a_taps[s], 2'b0, lfsr_a_init[s]};
    assign slot_word[s][LFSR_B] = {2'b0, lfsr_b_taps[s], 2'b0, lfsr_b_init[s]};
    assign slot_word[s][A_END] = {15'b0, a_end_enable[s], 2'b0, a_end_state[s]};
    assign slot_word[s][CODE_LEN] = {18'b0, code_length[s]};
    assign slot_word[s][CONTROL] = {20'b0, assignment[s], 6'b0, band[s], enable[s]};
    assign slot_word[s][7] = '0;
  end

  // tap map
  logic map_clk;

  clock_gate u_map_gate (
    .clk       (clk),
    .enable    (map_write || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (map_clk)
  );

  for (genvar n = 0; n < MAP_WORDS; n++) begin : g_map
    if (n < TAPS) begin : g_tap
      always_ff @(posedge map_clk) begin
        if (!rst_n) begin
          tap_map[n] <= '0;
        end else if (map_write && map_select == 5'(n)) begin
          tap_map[n] <= apply_wdata[4:0];
        end
      end

      assign map_word[n] = {27'b0, tap_map[n]};
    end else begin : g_unmapped
      assign map_word[n] = '0;
    end
  end

  // read data
  assign read_word = cfg_addr[7] ? map_word[cfg_addr[6:2]] : slot_word[cfg_addr[6:5]][cfg_addr[4:2]];

  always_ff @(posedge clk) begin
    cfg_rdata <= read ? read_word : '0;
  end

endmodule
