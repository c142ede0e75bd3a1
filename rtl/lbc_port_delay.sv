// Word delay line

module lbc_port_delay (
  input  logic         clk_p2,
  input  logic         reset,
  input  logic         accept,

  // west pins
  input  logic [255:0] rx_data,
  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [4:0]   rx_empty,
  input  logic         rx_err,
  output logic         rx_ready,

  // P0 word for the parser
  output logic [255:0] p0_data,
  output logic         p0_valid,
  output logic         p0_sop,
  output logic         p0_eop,

  // word entering the last rank
  output logic         leaving_valid,
  output logic         leaving_sop,
  output logic         leaving_eop,

  // east pins
  output logic [255:0] tx_data,
  output logic         tx_valid,
  output logic         tx_sop,
  output logic         tx_eop,
  output logic [4:0]   tx_empty,
  output logic         tx_err
);

  // rank 0 is P0 at the west pins, rank 11 drives the east pins
  localparam int RANKS = 12;

  logic         reset_q;
  logic [255:0] data   [RANKS];
  logic [4:0]   empty  [RANKS];
  logic         valid  [RANKS];
  logic         sop    [RANKS];
  logic         eop    [RANKS];
  logic         err    [RANKS];
  logic         taken;

  // register the clk_core reset request on clk_p2
  always_ff @(posedge clk_p2) begin
    reset_q <= reset;
  end

  // ready
  always_ff @(posedge clk_p2) begin
    if (reset_q) begin
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= accept;
    end
  end

  assign taken = rx_valid && rx_ready;

  // P0
  always_ff @(posedge clk_p2) begin
    data[0]  <= rx_data;
    empty[0] <= rx_empty;
  end

  always_ff @(posedge clk_p2) begin
    if (reset_q) begin
      valid[0] <= 1'b0;
      sop[0]   <= 1'b0;
      eop[0]   <= 1'b0;
      err[0]   <= 1'b0;
    end else begin
      valid[0] <= taken;
      sop[0]   <= taken && rx_sop;
      eop[0]   <= taken && rx_eop;
      err[0]   <= taken && rx_err;
    end
  end

  // ranks 1 to 11
  for (genvar rank = 1; rank < RANKS; rank++) begin : g_rank
    always_ff @(posedge clk_p2) begin
      data[rank]  <= data[rank-1];
      empty[rank] <= empty[rank-1];
    end

    always_ff @(posedge clk_p2) begin
      if (reset_q) begin
        valid[rank] <= 1'b0;
        sop[rank]   <= 1'b0;
        eop[rank]   <= 1'b0;
        err[rank]   <= 1'b0;
      end else begin
        valid[rank] <= valid[rank-1];
        sop[rank]   <= sop[rank-1];
        eop[rank]   <= eop[rank-1];
        err[rank]   <= err[rank-1];
      end
    end
  end

  assign p0_data  = data[0];
  assign p0_valid = valid[0];
  assign p0_sop   = sop[0];
  assign p0_eop   = eop[0];

  assign leaving_valid = valid[RANKS-2];
  assign leaving_sop   = sop[RANKS-2];
  assign leaving_eop   = eop[RANKS-2];

  assign tx_data  = data[RANKS-1];
  assign tx_valid = valid[RANKS-1];
  assign tx_sop   = sop[RANKS-1];
  assign tx_eop   = eop[RANKS-1];
  assign tx_empty = empty[RANKS-1];
  assign tx_err   = err[RANKS-1];

endmodule
