// T0 capture and port rotation

module lbc_rotation (
  input  logic                         clk_core,
  input  logic                         reset,
  input  logic [1:0]                   phase,

  // request pins of the four partitions
  input  logic [3:0]                   req_valid,
  input  lbc_pkg::request_t [3:0]      req_request,

  // slot mux to the engine
  output logic                         sel_valid,
  output logic [1:0]                   sel_port,
  output logic [1:0]                   sel_hold,
  output lbc_pkg::request_t            sel_request
);

  logic [3:0]                   t0_valid;
  lbc_pkg::request_t [3:0]      t0_request;
  logic [3:0][1:0]              t0_hold;
  logic [3:0]                   slot;

  // capture requests at T0
  // phase is the clk_t4 count of the last edge, so a request captured now
  // meets its slot after w = (port - phase - 2) mod 4 cycles and is held
  // 3 - w = (phase + 1 - port) mod 4 cycles after R.
  always_ff @(posedge clk_core) begin
    for (int port = 0; port < 4; port++) begin
      if (req_valid[port]) begin
        t0_request[port] <= req_request[port];
        t0_hold[port]    <= phase + 2'd1 - 2'(port);
      end
    end
  end

  // hold each request until its slot
  always_ff @(posedge clk_core) begin
    if (reset) begin
      t0_valid <= 4'd0;
    end else begin
      t0_valid <= req_valid | (t0_valid & ~slot);
    end
  end

  // The slot sampled at edge c belongs to port c mod 4. Register it one
  // cycle ahead as a one-hot select to keep the mux to the macro address short.
  always_ff @(posedge clk_core) begin
    sel_port <= phase + 2'd2;
    for (int port = 0; port < 4; port++) begin
      slot[port] <= (phase + 2'd2 == 2'(port));
    end
  end

  // select the request of the slot
  always_comb begin
    sel_valid   = 1'b0;
    sel_hold    = 2'd0;
    sel_request = '0;
    for (int port = 0; port < 4; port++) begin
      if (slot[port]) begin
        sel_valid   = sel_valid | t0_valid[port];
        sel_hold    = sel_hold | t0_hold[port];
        sel_request = sel_request | t0_request[port];
      end
    end
  end

endmodule
