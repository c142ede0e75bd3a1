// Verdict delay and queue

module lbc_port_verdict (
  input  logic        clk_p2,
  input  logic        reset,

  // P4 verdict fields
  input  logic        info_request,
  input  logic [2:0]  info_kind,
  input  logic [1:0]  info_class,
  input  logic [7:0]  info_flow,

  // response at B2
  input  logic        response_valid,
  input  logic [1:0]  response_seq,
  input  logic        response_correlated,
  input  logic [15:0] response_transit,

  // word entering the last rank
  input  logic        leaving_valid,
  input  logic        leaving_sop,
  input  logic        leaving_eop,

  // east pin
  output logic [31:0] tx_verdict
);

  import lbc_pkg::KIND_PARSE;
  import lbc_pkg::KIND_CHECKED;
  import lbc_pkg::CLASS_NONE;
  import lbc_pkg::SEQ_NOT_CHECKED;

  // clk_p2 cycles 5 to 9 between P4 and the verdict entry
  localparam int DELAY = 5;

  localparam logic [31:0] ORPHAN_VERDICT = {KIND_PARSE, CLASS_NONE, SEQ_NOT_CHECKED, 25'd0};

  typedef struct packed {
    logic       request;
    logic [2:0] kind;
    logic [1:0] class_code;
    logic [7:0] flow;
  } info_t;

  info_t       stage [DELAY];
  info_t       due;
  logic        reset_q;
  logic [31:0] entry;
  logic [31:0] held;
  logic        open_frame;

  // register the clk_core reset request on clk_p2
  always_ff @(posedge clk_p2) begin
    reset_q <= reset;
  end

  // delay verdict fields to cycle 9
  always_ff @(posedge clk_p2) begin
    stage[0] <= {info_request, info_kind, info_class, info_flow};
    for (int index = 1; index < DELAY; index++) begin
      stage[index] <= stage[index-1];
    end
  end

  assign due = stage[DELAY-1];

  // entry at cycle 10, merged with the response of a request
  always_ff @(posedge clk_p2) begin
    if (!due.request) begin
      entry <= {due.kind, due.class_code, SEQ_NOT_CHECKED, 1'b0, due.flow, 16'd0};
    end else if (response_valid) begin
      entry <= {KIND_CHECKED, due.class_code, response_seq, response_correlated, due.flow,
                response_transit};
    end else begin
      entry <= {KIND_CHECKED, due.class_code, SEQ_NOT_CHECKED, 1'b0, due.flow, 16'd0};
    end
  end

  // holding register, loaded when a start of packet enters the last rank
  always_ff @(posedge clk_p2) begin
    if (leaving_valid && leaving_sop) begin
      held <= entry;
    end
  end

  always_ff @(posedge clk_p2) begin
    if (reset_q) begin
      open_frame <= 1'b0;
    end else if (leaving_valid && leaving_eop) begin
      open_frame <= 1'b0;
    end else if (leaving_valid && leaving_sop) begin
      open_frame <= 1'b1;
    end
  end

  // verdict on the end-of-packet word only
  always_ff @(posedge clk_p2) begin
    if (reset_q) begin
      tx_verdict <= '0;
    end else if (!(leaving_valid && leaving_eop)) begin
      tx_verdict <= '0;
    end else if (leaving_sop) begin
      tx_verdict <= entry;
    end else if (open_frame) begin
      tx_verdict <= held;
    end else begin
      tx_verdict <= ORPHAN_VERDICT;
    end
  end

endmodule
