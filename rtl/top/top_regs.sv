// Top registers kept beside the sample input: ID, STATUS.early, EARLY_COUNT and
// SAMPLE_INDEX. The engine answers the rest of the top space, including its own
// STATUS bits. The read word is held from one access to the next, because the
// bridge takes it together with the bus response several cycles later.
module top_regs
  import sdm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  issue,
  input  logic                  request,
  input  logic                  write,
  input  logic [11:0]           addr,
  input  logic                  clear_early,
  input  logic                  early,
  input  logic                  accept,
  input  logic [INDEX_BITS-1:0] accept_index,
  output logic [31:0]           rdata
);

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_EARLY_COUNT  = 12'h010;
  localparam logic [11:0] ADDR_SAMPLE_INDEX = 12'h024;

  localparam logic [31:0] ID_VALUE = {16'hAD5D, 8'(TAPS), 8'h02};

  logic write_status;
  logic write_early_count;

  assign write_status      = request && write && (addr == ADDR_STATUS);
  assign write_early_count = request && write && (addr == ADDR_EARLY_COUNT);

  // STATUS.early, write 1 to clear
  // An early sample in the cycle of a clear sets the bit again, and one in the
  // cycle of a counter write counts as 1, so that no event is lost.
  logic status_early;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_early <= 1'b0;
    end else if (early) begin
      status_early <= 1'b1;
    end else if (write_status && clear_early) begin
      status_early <= 1'b0;
    end
  end

  // EARLY_COUNT, saturating, cleared by any write
  logic [15:0] early_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_count <= '0;
    end else if (write_early_count) begin
      early_count <= {15'd0, early};
    end else if (early && !(&early_count)) begin
      early_count <= early_count + 16'd1;
    end
  end

  // SAMPLE_INDEX
  logic [INDEX_BITS-1:0] sample_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_index <= '0;
    end else if (accept) begin
      sample_index <= accept_index;
    end
  end

  // Read word
  // Only the low half is registered. The high half is the constant part of ID,
  // so one flag stands for it rather than sixteen registers of which most would
  // be constant.
  logic        read;
  logic [15:0] read_low;
  logic        read_id_q;
  logic [15:0] read_low_q;

  assign read = request && !write;

  always_comb begin
    if (read) begin
      case (addr)
        ADDR_ID:           read_low = ID_VALUE[15:0];
        ADDR_STATUS:       read_low = {15'd0, status_early};
        ADDR_EARLY_COUNT:  read_low = early_count;
        ADDR_SAMPLE_INDEX: read_low = 16'(sample_index);
        default:           read_low = '0;
      endcase
    end else begin
      read_low = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_id_q  <= read && (addr == ADDR_ID);
      read_low_q <= read_low;
    end
  end

  assign rdata = {read_id_q ? ID_VALUE[31:16] : 16'd0, read_low_q};

endmodule
