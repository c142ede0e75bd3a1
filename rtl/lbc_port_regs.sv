// Port register block

module lbc_port_regs #(
  parameter int ENTRIES = 64,
  parameter int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic                   clk_p2,
  input  logic                   reset,
  input  logic                   test_mode,

  // access held by the boundary band
  input  logic                   access_pending,
  input  logic                   access_write,
  input  logic [9:2]             access_addr,
  input  logic [31:0]            access_wdata,
  input  logic [1:0]             access_tag,

  // answer
  output logic                   answer_valid,
  output logic [31:0]            answer_data,
  output logic [1:0]             answer_tag,

  // window edges
  output logic [31:0]            early_edge,
  output logic [31:0]            late_edge,

  // lookup entries, {valid, track, flow, key}
  output logic                   lookup_write,
  output logic [INDEX_WIDTH-1:0] lookup_index,
  output logic [27:0]            lookup_wdata,
  input  logic [27:0]            lookup_rdata,

  // counter events
  input  logic                   count_frame,
  input  logic                   count_request,
  input  logic                   count_parse_error,
  input  logic                   count_no_flow
);

  import lbc_pkg::EARLY_RESET;
  import lbc_pkg::LATE_RESET;

  // word addresses within the port block
  localparam logic [7:0] EARLY_WORD        = 8'h00;
  localparam logic [7:0] LATE_WORD         = 8'h01;
  localparam logic [7:0] FRAMES_WORD       = 8'h02;
  localparam logic [7:0] REQUESTS_WORD     = 8'h03;
  localparam logic [7:0] PARSE_ERRORS_WORD = 8'h04;
  localparam logic [7:0] NO_FLOW_WORD      = 8'h05;
  localparam logic [1:0] LOOKUP_PAGE       = 2'b01;

  logic        reset_q;
  logic        command_valid;
  logic        command_write;
  logic [7:0]  command_word;
  logic [31:0] command_data;
  logic [1:0]  command_tag;

  logic        select_lookup;
  logic        early_enable;
  logic        early_clock;
  logic        late_enable;
  logic        late_clock;
  logic [31:0] read_value;

  logic [31:0] frames;
  logic [31:0] requests;
  logic [31:0] parse_errors;
  logic [31:0] no_flow;

  // register the clk_core reset request on clk_p2
  always_ff @(posedge clk_p2) begin
    reset_q <= reset;
  end

  // take the access at a clk_p2 edge
  always_ff @(posedge clk_p2) begin
    if (reset_q) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= access_pending;
    end
  end

  always_ff @(posedge clk_p2) begin
    command_write <= access_write;
    command_word  <= access_addr;
    command_data  <= access_wdata;
    command_tag   <= access_tag;
  end

  // decode
  assign select_lookup = (command_word[7:6] == LOOKUP_PAGE)
                      && (32'(command_word[5:0]) < ENTRIES);

  assign early_enable = reset_q || (command_valid && command_write && (command_word == EARLY_WORD));
  assign late_enable  = reset_q || (command_valid && command_write && (command_word == LATE_WORD));

  // window edges
  lbc_clock_gate u_early_gate (
    .clk         (clk_p2),
    .enable      (early_enable),
    .test_enable (test_mode),
    .gated_clk   (early_clock)
  );

  lbc_clock_gate u_late_gate (
    .clk         (clk_p2),
    .enable      (late_enable),
    .test_enable (test_mode),
    .gated_clk   (late_clock)
  );

  always_ff @(posedge early_clock) begin
    if (reset_q) begin
      early_edge <= EARLY_RESET;
    end else begin
      early_edge <= command_data;
    end
  end

  always_ff @(posedge late_clock) begin
    if (reset_q) begin
      late_edge <= LATE_RESET;
    end else begin
      late_edge <= command_data;
    end
  end

  // lookup entry write and read
  assign lookup_write = command_valid && command_write && select_lookup;
  assign lookup_index = command_word[INDEX_WIDTH-1:0];
  assign lookup_wdata = {command_data[31:30], command_data[25:0]};

  // read multiplexer
  always_comb begin
    read_value = '0;
    if (select_lookup) begin
      read_value = {lookup_rdata[27:26], 4'd0, lookup_rdata[25:0]};
    end else begin
      case (command_word)
        EARLY_WORD:        read_value = early_edge;
        LATE_WORD:         read_value = late_edge;
        FRAMES_WORD:       read_value = frames;
        REQUESTS_WORD:     read_value = requests;
        PARSE_ERRORS_WORD: read_value = parse_errors;
        NO_FLOW_WORD:      read_value = no_flow;
        default:           read_value = '0;
      endcase
    end
  end

  // answer, zero data for a write
  always_ff @(posedge clk_p2) begin
    if (reset_q) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= command_valid;
    end
  end

  always_ff @(posedge clk_p2) begin
    answer_data <= command_write ? 32'd0 : read_value;
    answer_tag  <= command_tag;
  end

  // counters
  always_ff @(posedge clk_p2) begin
    if (reset_q) begin
      frames       <= '0;
      requests     <= '0;
      parse_errors <= '0;
      no_flow      <= '0;
    end else begin
      frames       <= frames + 32'(count_frame);
      requests     <= requests + 32'(count_request);
      parse_errors <= parse_errors + 32'(count_parse_error);
      no_flow      <= no_flow + 32'(count_no_flow);
    end
  end

endmodule
