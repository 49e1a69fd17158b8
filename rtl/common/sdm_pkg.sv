// Ahvaz-SDM sizes shared by the tile and the top
package sdm_pkg;

  // taps per signal: 12, 16 or 20
  localparam int TAPS = 20;

  localparam int GROUPS = TAPS / 4;
  localparam int SPACINGS = (TAPS - 2) / 2;
  localparam int TILES = 12;
  localparam int SLOTS = 4;
  localparam int SIGNALS = TILES * SLOTS;

  // sums and words
  localparam int SUM_BITS = 14;
  localparam int TAP_BITS = 2 * SUM_BITS;
  localparam int ENTRY_BITS = 4 * TAP_BITS;
  localparam int INDEX_BITS = 9;
  localparam int PERIOD_SAMPLES = 512;
  localparam int SAMPLE_SPACING = 10;

  // SRAM banks: signal g in bank g mod BANKS at word (g div BANKS) * TAPS + tap
  localparam int BANKS = (TAPS > 16) ? 4 : 3;

endpackage
