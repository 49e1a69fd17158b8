// APB3 slave on pclk that carries each access to clk_corr by a four-phase
// request and acknowledge handshake. The pclk side holds the address and write
// data while the request is up, and the clk_corr side holds the read data while
// the acknowledge is up. While the clk_corr domain is seen in reset, every access
// is answered with an error and has no effect.
module apb_bridge
  import sdm_pkg::*;
(
  // APB side
  input  logic        pclk,
  input  logic        presetn,
  input  logic [15:2] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // clk_corr side
  input  logic        clk_corr,
  input  logic        corr_rst_n,
  output logic        bus_issue,
  output logic        bus_top,
  output logic        bus_tile,
  output logic        bus_write,
  output logic [11:2] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        response_valid,
  input  logic [31:0] response_rdata
);

  logic        request;
  logic        ack;
  logic [31:0] read_hold;

  // pclk reset and the views of the clk_corr domain
  logic prst_n;
  logic corr_ready;
  logic ack_seen;

  sync_bit u_presetn_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (prst_n)
  );

  sync_bit u_corr_ready_sync (
    .clk (pclk),
    .d   (corr_rst_n),
    .q   (corr_ready)
  );

  sync_bit u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_seen)
  );

  // APB transfer control
  logic access;
  logic start;
  logic complete;
  logic fail;

  assign access   = apb_psel && apb_penable && !apb_pready;
  assign start    = access && corr_ready && !request && !ack_seen;
  assign complete = request && corr_ready && ack_seen;
  assign fail     = (access || request) && !corr_ready;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (fail || complete) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= fail || complete;
      apb_pslverr <= fail;
    end
  end

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      apb_prdata <= '0;
    end else if (complete) begin
      apb_prdata <= read_hold;
    end else if (fail) begin
      apb_prdata <= '0;
    end
  end

  // Held access
  logic [11:2] held_addr;
  logic        held_write;
  logic [31:0] held_wdata;
  logic        held_top;
  logic        held_tile;

  always_ff @(posedge pclk) begin
    if (start) begin
      held_addr  <= apb_paddr[11:2];
      held_write <= apb_pwrite;
      held_wdata <= apb_pwdata;
      held_top   <= (apb_paddr[15:12] == 4'h0);
      held_tile  <= (apb_paddr[15:12] == 4'h1) && (apb_paddr[11:8] < 4'(TILES));
    end
  end

  // clk_corr side handshake
  logic request_seen;
  logic armed;
  logic accept;
  logic issue;

  sync_bit u_request_sync (
    .clk (clk_corr),
    .d   (request),
    .q   (request_seen)
  );

  // A request is taken only after the line has been seen low since reset or since
  // the last request, so an access cut by a clk_corr reset is never replayed.
  assign accept = request_seen && armed;

  always_ff @(posedge clk_corr) begin
    if (!corr_rst_n) begin
      armed <= 1'b0;
      ack   <= 1'b0;
      issue <= 1'b0;
    end else begin
      issue <= accept;

      if (accept) begin
        armed <= 1'b0;
      end else if (!request_seen) begin
        armed <= 1'b1;
      end

      if (response_valid) begin
        ack <= 1'b1;
      end else if (!request_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // Bus request, captured from the held pclk registers
  logic select_top;
  logic select_tile;

  always_ff @(posedge clk_corr) begin
    if (accept) begin
      bus_addr    <= held_addr;
      bus_write   <= held_write;
      bus_wdata   <= held_wdata;
      select_top  <= held_top;
      select_tile <= held_tile;
    end
  end

  assign bus_issue = issue;
  assign bus_top   = issue && select_top;
  assign bus_tile  = issue && select_tile;

  // Read data, held while the acknowledge is up
  always_ff @(posedge clk_corr) begin
    if (response_valid) begin
      read_hold <= response_rdata;
    end
  end

endmodule
