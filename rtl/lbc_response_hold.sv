// Response hold and delivery

module lbc_response_hold (
  input  logic             clk_core,
  input  logic             reset,

  // stage R of the engine
  input  logic             res_valid,
  input  logic [1:0]       res_port,
  input  logic [1:0]       res_hold,
  input  logic [1:0]       res_seq,
  input  logic             res_correlated,
  input  logic [15:0]      res_transit,

  // response pins of the four partitions
  output logic [3:0]       rsp_valid,
  output logic [3:0][1:0]  rsp_seq,
  output logic [3:0]       rsp_correlated,
  output logic [3:0][15:0] rsp_transit
);

  typedef struct packed {
    logic [1:0]  port;
    logic [1:0]  hold;
    logic [1:0]  seq;
    logic        correlated;
    logic [15:0] transit;
  } entry_t;

  entry_t [3:0]      entry;
  logic   [3:0]      entry_valid;
  entry_t [3:1]      delayed;
  logic   [3:1]      delayed_valid;
  logic   [3:0]      load;
  logic   [3:0]      second;

  // Entry 0 is the R register of the engine. An entry moves down one stage
  // per cycle and leaves for its port from stage hold, so every response of
  // a port reaches the port register at the same count.
  assign entry[0].port       = res_port;
  assign entry[0].hold       = res_hold;
  assign entry[0].seq        = res_seq;
  assign entry[0].correlated = res_correlated;
  assign entry[0].transit    = res_transit;
  assign entry[3:1]          = delayed;
  assign entry_valid[0]      = res_valid;
  assign entry_valid[3:1]    = delayed_valid;

  always_ff @(posedge clk_core) begin
    delayed <= entry[2:0];
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      delayed_valid <= 3'd0;
    end else begin
      for (int index = 1; index < 4; index++) begin
        delayed_valid[index] <= entry_valid[index - 1] & (entry[index - 1].hold >= 2'(index));
      end
    end
  end

  // hold each response for two cycles
  always_ff @(posedge clk_core) begin
    if (reset) begin
      rsp_valid <= 4'd0;
      second    <= 4'd0;
    end else begin
      rsp_valid <= load | second;
      second    <= load;
    end
  end

  for (genvar port = 0; port < 4; port++) begin : gen_port
    logic [3:0] due;
    entry_t     selected;

    // find the entry due for this port
    for (genvar index = 0; index < 4; index++) begin : gen_due
      assign due[index] = entry_valid[index]
                        & (entry[index].port == 2'(port))
                        & (entry[index].hold == 2'(index));
    end

    assign load[port] = |due;

    always_comb begin
      selected = '0;
      for (int index = 0; index < 4; index++) begin
        if (due[index]) begin
          selected = selected | entry[index];
        end
      end
    end

    always_ff @(posedge clk_core) begin
      if (load[port]) begin
        rsp_seq[port]        <= selected.seq;
        rsp_correlated[port] <= selected.correlated;
        rsp_transit[port]    <= selected.transit;
      end
    end
  end

endmodule
