// Window classification

module lbc_port_classify (
  input  logic        clk_p2,
  input  logic [2:0]  numerology,
  input  logic [7:0]  expiry,
  input  logic [31:0] early_edge,
  input  logic [31:0] late_edge,

  // P1 message
  input  logic [15:0] p1_symbol_scaled,
  input  logic [19:0] p1_symbol_base,
  input  logic [31:0] p1_arrival,

  // P3 result
  output logic [1:0]  p3_window_class,
  output logic [19:0] p3_symbol,
  output logic [19:0] p3_symbol_floor,
  output logic [31:0] p3_arrival,
  output logic [31:0] p3_expiry_floor
);

  import lbc_pkg::CLASS_ON_TIME;
  import lbc_pkg::CLASS_EARLY;
  import lbc_pkg::CLASS_LATE;
  import lbc_pkg::symbol_period;

  logic [2:0]         mu;
  logic [19:0]        period;
  logic [19:0]        half_period;
  logic [7:0]         expiry_symbols;

  logic [19:0]        scaled_symbol;
  logic signed [20:0] raw_offset;
  logic signed [20:0] p2_raw_offset;
  logic [19:0]        p2_symbol;
  logic [31:0]        p2_arrival;

  logic [19:0]        offset;
  logic signed [31:0] difference;
  logic               early;
  logic               late;
  logic [19:0]        arrival_symbol;
  logic [19:0]        symbol_floor;
  logic [19:0]        expiry_symbol;

  // numerology and the period of the frame number in symbols
  always_ff @(posedge clk_p2) begin
    mu             <= (numerology > 3'd4) ? 3'd4 : numerology;
    period         <= symbol_period(numerology);
    half_period    <= symbol_period(numerology) >> 1;
    expiry_symbols <= expiry;
  end

  // P2 running symbol number and arrival minus tag in symbols
  // The tag has no fraction, so only the symbol part of the difference is
  // computed and wrapped. Both sums read the parts directly, so neither waits
  // for the other.
  assign scaled_symbol = 20'(p1_symbol_scaled) << mu;
  assign raw_offset    = $signed({1'b0, p1_arrival[31:12]})
                       - $signed({1'b0, p1_symbol_base})
                       - $signed({1'b0, scaled_symbol});

  always_ff @(posedge clk_p2) begin
    p2_raw_offset <= raw_offset;
    p2_symbol     <= scaled_symbol + p1_symbol_base;
    p2_arrival    <= p1_arrival;
  end

  // P3 difference taken into [-P/2, P/2) symbols
  always_comb begin
    if (p2_raw_offset >= $signed({1'b0, half_period})) begin
      offset = 20'(p2_raw_offset - $signed({1'b0, period}));
    end else if (p2_raw_offset < -$signed({1'b0, half_period})) begin
      offset = 20'(p2_raw_offset + $signed({1'b0, period}));
    end else begin
      offset = 20'(p2_raw_offset);
    end
  end

  // P3 window edges
  assign difference = $signed({offset, p2_arrival[11:0]});
  assign early      = (difference < $signed(early_edge));
  assign late       = (difference > $signed(late_edge));

  // P3 symbol half a period earlier, modulo the period
  always_comb begin
    if (p2_symbol >= half_period) begin
      symbol_floor = p2_symbol - half_period;
    end else begin
      symbol_floor = p2_symbol + half_period;
    end
  end

  // P3 arrival less the expiry, modulo the period
  assign arrival_symbol = p2_arrival[31:12];

  always_comb begin
    if (arrival_symbol >= 20'(expiry_symbols)) begin
      expiry_symbol = arrival_symbol - 20'(expiry_symbols);
    end else begin
      expiry_symbol = arrival_symbol - 20'(expiry_symbols) + period;
    end
  end

  always_ff @(posedge clk_p2) begin
    if (early) begin
      p3_window_class <= CLASS_EARLY;
    end else if (late) begin
      p3_window_class <= CLASS_LATE;
    end else begin
      p3_window_class <= CLASS_ON_TIME;
    end
    p3_symbol       <= p2_symbol;
    p3_symbol_floor <= symbol_floor;
    p3_arrival      <= p2_arrival;
    p3_expiry_floor <= {expiry_symbol, p2_arrival[11:0]};
  end

endmodule
