// Request register

module lbc_port_request (
  input  logic              clk_p2,
  input  logic              reset,

  // P3 message
  input  logic              p3_valid,
  input  logic              p3_lookup,
  input  logic [2:0]        p3_kind,
  input  logic [7:0]        p3_seq,
  input  logic              p3_ebit,
  input  logic [6:0]        p3_subseq,
  input  logic              p3_hit,
  input  logic [7:0]        p3_flow,
  input  logic              p3_track,
  input  logic              p3_restart,
  input  logic [1:0]        p3_window_class,
  input  logic [19:0]       p3_symbol,
  input  logic [19:0]       p3_symbol_floor,
  input  logic [31:0]       p3_arrival,
  input  logic [31:0]       p3_expiry_floor,

  // P4 request
  output logic              request_valid,
  output lbc_pkg::request_t request,

  // P4 verdict fields of every start of packet
  output logic [2:0]        info_kind,
  output logic [1:0]        info_class,
  output logic [7:0]        info_flow,

  // P4 counter events
  output logic              count_frame,
  output logic              count_parse_error,
  output logic              count_no_flow
);

  import lbc_pkg::KIND_PARSE;
  import lbc_pkg::KIND_NO_FLOW;
  import lbc_pkg::KIND_CHECKED;
  import lbc_pkg::CLASS_NONE;

  logic       reset_q;
  logic       checked;
  logic [2:0] kind;
  logic [1:0] class_code;

  // register the clk_core reset request on clk_p2
  always_ff @(posedge clk_p2) begin
    reset_q <= reset;
  end

  // final kind and class
  assign checked = p3_lookup && p3_hit;

  always_comb begin
    if (!p3_lookup) begin
      kind       = p3_kind;
      class_code = CLASS_NONE;
    end else if (p3_hit) begin
      kind       = KIND_CHECKED;
      class_code = p3_window_class;
    end else begin
      kind       = KIND_NO_FLOW;
      class_code = p3_window_class;
    end
  end

  // P4
  always_ff @(posedge clk_p2) begin
    if (reset_q) begin
      request_valid     <= 1'b0;
      count_frame       <= 1'b0;
      count_parse_error <= 1'b0;
      count_no_flow     <= 1'b0;
    end else begin
      request_valid     <= p3_valid && checked;
      count_frame       <= p3_valid;
      count_parse_error <= p3_valid && (kind == KIND_PARSE);
      count_no_flow     <= p3_valid && (kind == KIND_NO_FLOW);
    end
  end

  always_ff @(posedge clk_p2) begin
    info_kind  <= kind;
    info_class <= class_code;
    info_flow  <= checked ? p3_flow : 8'd0;
  end

  always_ff @(posedge clk_p2) begin
    request.flow         <= p3_flow;
    request.track        <= p3_track;
    request.restart      <= p3_restart;
    request.class_code   <= p3_window_class;
    request.seq          <= p3_seq;
    request.ebit         <= p3_ebit;
    request.subseq       <= p3_subseq;
    request.symbol       <= p3_symbol;
    request.symbol_floor <= p3_symbol_floor;
    request.time_arrival <= p3_arrival;
    request.expiry_floor <= p3_expiry_floor;
  end

endmodule
