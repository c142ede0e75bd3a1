// Port boundary band

module lbc_port_boundary (
  input  logic              clk_core,

  // request pins
  output logic              req_valid,
  output logic [7:0]        req_flow,
  output logic              req_track,
  output logic              req_restart,
  output logic [1:0]        req_class,
  output logic [7:0]        req_seq,
  output logic              req_ebit,
  output logic [6:0]        req_subseq,
  output logic [19:0]       req_symbol,
  output logic [19:0]       req_symbol_floor,
  output logic [31:0]       req_time,
  output logic [31:0]       req_expiry_floor,

  // response pins
  input  logic              rsp_valid,
  input  logic [1:0]        rsp_seq,
  input  logic              rsp_correlated,
  input  logic [15:0]       rsp_transit,

  // register access pins
  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic [9:0]        cfg_addr,
  input  logic [31:0]       cfg_wdata,
  input  logic [1:0]        cfg_tag,
  output logic              cfg_ack,
  output logic [31:0]       cfg_rdata,
  output logic [1:0]        cfg_rtag,

  // radio time and control pins
  input  logic [31:0]       rt_time,
  input  logic              ctl_div_sync,
  input  logic              ctl_rst_n,
  input  logic              ctl_ready,
  input  logic [2:0]        ctl_numerology,
  input  logic [7:0]        ctl_expiry,
  output logic              ctl_phase_error,

  // divider
  output logic              core_reset,
  output logic              div_sync,
  input  logic              divider_loaded,
  input  logic              divider_phase_error,
  input  logic              divider_phase,

  // clk_p2 side
  output logic              pipeline_reset,
  output logic              port_ready,
  output logic [31:0]       radio_time,
  output logic [2:0]        numerology,
  output logic [7:0]        expiry,
  input  logic              request_valid,
  input  lbc_pkg::request_t request,
  output logic              response_valid,
  output logic [1:0]        response_seq,
  output logic              response_correlated,
  output logic [15:0]       response_transit,
  output logic              access_pending,
  output logic              access_write,
  output logic [9:2]        access_addr,
  output logic [31:0]       access_wdata,
  output logic [1:0]        access_tag,
  input  logic              answer_valid,
  input  logic [31:0]       answer_data,
  input  logic [1:0]        answer_tag
);

  logic        reset_n;
  logic        running;
  logic [2:0]  release_delay;
  logic        cfg_valid_q;
  logic        cfg_write_q;
  logic [9:2]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic [1:0]  cfg_tag_q;

  // capture reset and phase pulse
  // Neither register is reset: the first is the reset itself and the second
  // must carry a div_sync pulse that arrives while reset is asserted.
  always_ff @(posedge clk_core) begin
    reset_n  <= ctl_rst_n;
    div_sync <= ctl_div_sync;
  end

  assign core_reset = !reset_n;
  assign running    = reset_n && divider_loaded;

  // hold clk_p2 in reset until the phase load
  // The stretch keeps pipeline_reset high for two clk_p2 edges after the
  // divider starts, because clk_p2 has no edge before the load in simulation
  // and each clk_p2 unit registers the request once more.
  always_ff @(posedge clk_core) begin
    release_delay  <= {release_delay[1:0], !running};
    pipeline_reset <= !running || (|release_delay);
  end

  // control and status
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      port_ready      <= 1'b0;
      ctl_phase_error <= 1'b0;
    end else begin
      port_ready      <= ctl_ready;
      ctl_phase_error <= divider_phase_error;
    end
  end

  // static settings and radio time
  always_ff @(posedge clk_core) begin
    numerology <= ctl_numerology;
    expiry     <= ctl_expiry;
    radio_time <= rt_time;
  end

  // request out, one strobe per clk_p2 cycle
  // divider_phase is low in the clk_core cycle that follows a clk_p2 edge,
  // so the request is presented once and never twice.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= request_valid && !divider_phase;
    end
  end

  always_ff @(posedge clk_core) begin
    req_flow         <= request.flow;
    req_track        <= request.track;
    req_restart      <= request.restart;
    req_class        <= request.class_code;
    req_seq          <= request.seq;
    req_ebit         <= request.ebit;
    req_subseq       <= request.subseq;
    req_symbol       <= request.symbol;
    req_symbol_floor <= request.symbol_floor;
    req_time         <= request.time_arrival;
    req_expiry_floor <= request.expiry_floor;
  end

  // response in
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= rsp_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    response_seq        <= rsp_seq;
    response_correlated <= rsp_correlated;
    response_transit    <= rsp_transit;
  end

  // register access in
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    cfg_write_q <= cfg_write;
    cfg_addr_q  <= cfg_addr[9:2];
    cfg_wdata_q <= cfg_wdata;
    cfg_tag_q   <= cfg_tag;
  end

  // hold an access until the next clk_p2 edge takes it
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      access_pending <= 1'b0;
    end else if (cfg_valid_q) begin
      access_pending <= 1'b1;
    end else if (divider_phase) begin
      access_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (cfg_valid_q) begin
      access_write <= cfg_write_q;
      access_addr  <= cfg_addr_q;
      access_wdata <= cfg_wdata_q;
      access_tag   <= cfg_tag_q;
    end
  end

  // answer out, one strobe per access
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= answer_valid && !divider_phase;
    end
  end

  always_ff @(posedge clk_core) begin
    cfg_rdata <= answer_data;
    cfg_rtag  <= answer_tag;
  end

endmodule
