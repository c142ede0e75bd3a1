// Port partition

module lbc_port (
  input  logic         clk_core,

  // ingress
  input  logic [255:0] rx_data,
  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [4:0]   rx_empty,
  input  logic         rx_err,
  output logic         rx_ready,

  // egress
  output logic [255:0] tx_data,
  output logic         tx_valid,
  output logic         tx_sop,
  output logic         tx_eop,
  output logic [4:0]   tx_empty,
  output logic         tx_err,
  output logic [31:0]  tx_verdict,

  // request to the top
  output logic         req_valid,
  output logic [7:0]   req_flow,
  output logic         req_track,
  output logic         req_restart,
  output logic [1:0]   req_class,
  output logic [7:0]   req_seq,
  output logic         req_ebit,
  output logic [6:0]   req_subseq,
  output logic [19:0]  req_symbol,
  output logic [19:0]  req_symbol_floor,
  output logic [31:0]  req_time,
  output logic [31:0]  req_expiry_floor,

  // response from the top
  input  logic         rsp_valid,
  input  logic [1:0]   rsp_seq,
  input  logic         rsp_correlated,
  input  logic [15:0]  rsp_transit,

  // register access
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  input  logic [1:0]   cfg_tag,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rtag,

  // radio time and control
  input  logic [31:0]  rt_time,
  input  logic         ctl_div_sync,
  input  logic         ctl_rst_n,
  input  logic         ctl_ready,
  input  logic [2:0]   ctl_numerology,
  input  logic [7:0]   ctl_expiry,
  output logic         ctl_phase_error,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int LOOKUP_ENTRIES = 64;
  localparam int INDEX_WIDTH = $clog2(LOOKUP_ENTRIES);

  // clocks and resets
  logic                   clk_p2;
  logic                   core_reset;
  logic                   pipeline_reset;
  logic                   div_sync;
  logic                   divider_loaded;
  logic                   divider_phase_error;
  logic [1:0]             divider_count;
  logic                   port_ready;

  // boundary values for the clk_p2 side
  logic [31:0]            radio_time;
  logic [2:0]             numerology;
  logic [7:0]             expiry;
  logic                   response_valid;
  logic [1:0]             response_seq;
  logic                   response_correlated;
  logic [15:0]            response_transit;
  logic                   access_pending;
  logic                   access_write;
  logic [9:2]             access_addr;
  logic [31:0]            access_wdata;
  logic [1:0]             access_tag;
  logic                   answer_valid;
  logic [31:0]            answer_data;
  logic [1:0]             answer_tag;

  // P0 and the last rank
  logic [255:0]           p0_data;
  logic                   p0_valid;
  logic                   p0_sop;
  logic                   p0_eop;
  logic                   leaving_valid;
  logic                   leaving_sop;
  logic                   leaving_eop;

  // P1 and P2
  logic [17:0]            p1_key;
  logic [15:0]            p1_symbol_scaled;
  logic [19:0]            p1_symbol_base;
  logic [31:0]            p1_arrival;
  logic                   p2_lookup_enable;

  // P3
  logic                   p3_valid;
  logic                   p3_lookup;
  logic [2:0]             p3_kind;
  logic [7:0]             p3_seq;
  logic                   p3_ebit;
  logic [6:0]             p3_subseq;
  logic                   p3_hit;
  logic [7:0]             p3_flow;
  logic                   p3_track;
  logic                   p3_restart;
  logic [1:0]             p3_window_class;
  logic [19:0]            p3_symbol;
  logic [19:0]            p3_symbol_floor;
  logic [31:0]            p3_arrival;
  logic [31:0]            p3_expiry_floor;

  // P4
  logic                   p4_request_valid;
  lbc_pkg::request_t      p4_request;
  logic [2:0]             p4_info_kind;
  logic [1:0]             p4_info_class;
  logic [7:0]             p4_info_flow;
  logic                   count_frame;
  logic                   count_parse_error;
  logic                   count_no_flow;

  // registers
  logic [31:0]            early_edge;
  logic [31:0]            late_edge;
  logic                   lookup_write;
  logic [INDEX_WIDTH-1:0] lookup_index;
  logic [27:0]            lookup_wdata;
  logic [27:0]            lookup_rdata;

  lbc_port_boundary u_boundary (
    .clk_core            (clk_core),
    .req_valid           (req_valid),
    .req_flow            (req_flow),
    .req_track           (req_track),
    .req_restart         (req_restart),
    .req_class           (req_class),
    .req_seq             (req_seq),
    .req_ebit            (req_ebit),
    .req_subseq          (req_subseq),
    .req_symbol          (req_symbol),
    .req_symbol_floor    (req_symbol_floor),
    .req_time            (req_time),
    .req_expiry_floor    (req_expiry_floor),
    .rsp_valid           (rsp_valid),
    .rsp_seq             (rsp_seq),
    .rsp_correlated      (rsp_correlated),
    .rsp_transit         (rsp_transit),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_tag             (cfg_tag),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .cfg_rtag            (cfg_rtag),
    .rt_time             (rt_time),
    .ctl_div_sync        (ctl_div_sync),
    .ctl_rst_n           (ctl_rst_n),
    .ctl_ready           (ctl_ready),
    .ctl_numerology      (ctl_numerology),
    .ctl_expiry          (ctl_expiry),
    .ctl_phase_error     (ctl_phase_error),
    .core_reset          (core_reset),
    .div_sync            (div_sync),
    .divider_loaded      (divider_loaded),
    .divider_phase_error (divider_phase_error),
    .divider_phase       (divider_count[0]),
    .pipeline_reset      (pipeline_reset),
    .port_ready          (port_ready),
    .radio_time          (radio_time),
    .numerology          (numerology),
    .expiry              (expiry),
    .request_valid       (p4_request_valid),
    .request             (p4_request),
    .response_valid      (response_valid),
    .response_seq        (response_seq),
    .response_correlated (response_correlated),
    .response_transit    (response_transit),
    .access_pending      (access_pending),
    .access_write        (access_write),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .access_tag          (access_tag),
    .answer_valid        (answer_valid),
    .answer_data         (answer_data),
    .answer_tag          (answer_tag)
  );

  lbc_divider #(.RATIO(2)) u_divider (
    .clk_core    (clk_core),
    .rst         (core_reset),
    .test_mode   (test_mode),
    .sync_pulse  (div_sync),
    .clk_div     (clk_p2),
    .loaded      (divider_loaded),
    .phase_error (divider_phase_error),
    .count       (divider_count)
  );

  lbc_port_delay u_delay (
    .clk_p2        (clk_p2),
    .reset         (pipeline_reset),
    .accept        (port_ready),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .rx_sop        (rx_sop),
    .rx_eop        (rx_eop),
    .rx_empty      (rx_empty),
    .rx_err        (rx_err),
    .rx_ready      (rx_ready),
    .p0_data       (p0_data),
    .p0_valid      (p0_valid),
    .p0_sop        (p0_sop),
    .p0_eop        (p0_eop),
    .leaving_valid (leaving_valid),
    .leaving_sop   (leaving_sop),
    .leaving_eop   (leaving_eop),
    .tx_data       (tx_data),
    .tx_valid      (tx_valid),
    .tx_sop        (tx_sop),
    .tx_eop        (tx_eop),
    .tx_empty      (tx_empty),
    .tx_err        (tx_err)
  );

  lbc_port_parser u_parser (
    .clk_p2           (clk_p2),
    .reset            (pipeline_reset),
    .numerology       (numerology),
    .radio_time       (radio_time),
    .p0_data          (p0_data),
    .p0_valid         (p0_valid),
    .p0_sop           (p0_sop),
    .p0_eop           (p0_eop),
    .p1_key           (p1_key),
    .p1_symbol_scaled (p1_symbol_scaled),
    .p1_symbol_base   (p1_symbol_base),
    .p1_arrival       (p1_arrival),
    .p2_lookup        (p2_lookup_enable),
    .p3_valid         (p3_valid),
    .p3_lookup        (p3_lookup),
    .p3_kind          (p3_kind),
    .p3_seq           (p3_seq),
    .p3_ebit          (p3_ebit),
    .p3_subseq        (p3_subseq)
  );

  lbc_port_lookup #(.ENTRIES(LOOKUP_ENTRIES)) u_lookup (
    .clk_p2      (clk_p2),
    .reset       (pipeline_reset),
    .test_mode   (test_mode),
    .p1_key      (p1_key),
    .p2_enable   (p2_lookup_enable),
    .p3_hit      (p3_hit),
    .p3_flow     (p3_flow),
    .p3_track    (p3_track),
    .p3_restart  (p3_restart),
    .index       (lookup_index),
    .write_valid (lookup_write),
    .write_data  (lookup_wdata),
    .read_data   (lookup_rdata)
  );

  lbc_port_classify u_classify (
    .clk_p2           (clk_p2),
    .numerology       (numerology),
    .expiry           (expiry),
    .early_edge       (early_edge),
    .late_edge        (late_edge),
    .p1_symbol_scaled (p1_symbol_scaled),
    .p1_symbol_base   (p1_symbol_base),
    .p1_arrival       (p1_arrival),
    .p3_window_class  (p3_window_class),
    .p3_symbol        (p3_symbol),
    .p3_symbol_floor  (p3_symbol_floor),
    .p3_arrival       (p3_arrival),
    .p3_expiry_floor  (p3_expiry_floor)
  );

  lbc_port_request u_request (
    .clk_p2            (clk_p2),
    .reset             (pipeline_reset),
    .p3_valid          (p3_valid),
    .p3_lookup         (p3_lookup),
    .p3_kind           (p3_kind),
    .p3_seq            (p3_seq),
    .p3_ebit           (p3_ebit),
    .p3_subseq         (p3_subseq),
    .p3_hit            (p3_hit),
    .p3_flow           (p3_flow),
    .p3_track          (p3_track),
    .p3_restart        (p3_restart),
    .p3_window_class   (p3_window_class),
    .p3_symbol         (p3_symbol),
    .p3_symbol_floor   (p3_symbol_floor),
    .p3_arrival        (p3_arrival),
    .p3_expiry_floor   (p3_expiry_floor),
    .request_valid     (p4_request_valid),
    .request           (p4_request),
    .info_kind         (p4_info_kind),
    .info_class        (p4_info_class),
    .info_flow         (p4_info_flow),
    .count_frame       (count_frame),
    .count_parse_error (count_parse_error),
    .count_no_flow     (count_no_flow)
  );

  lbc_port_verdict u_verdict (
    .clk_p2              (clk_p2),
    .reset               (pipeline_reset),
    .info_request        (p4_request_valid),
    .info_kind           (p4_info_kind),
    .info_class          (p4_info_class),
    .info_flow           (p4_info_flow),
    .response_valid      (response_valid),
    .response_seq        (response_seq),
    .response_correlated (response_correlated),
    .response_transit    (response_transit),
    .leaving_valid       (leaving_valid),
    .leaving_sop         (leaving_sop),
    .leaving_eop         (leaving_eop),
    .tx_verdict          (tx_verdict)
  );

  lbc_port_regs #(.ENTRIES(LOOKUP_ENTRIES)) u_regs (
    .clk_p2            (clk_p2),
    .reset             (pipeline_reset),
    .test_mode         (test_mode),
    .access_pending    (access_pending),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_tag        (access_tag),
    .answer_valid      (answer_valid),
    .answer_data       (answer_data),
    .answer_tag        (answer_tag),
    .early_edge        (early_edge),
    .late_edge         (late_edge),
    .lookup_write      (lookup_write),
    .lookup_index      (lookup_index),
    .lookup_wdata      (lookup_wdata),
    .lookup_rdata      (lookup_rdata),
    .count_frame       (count_frame),
    .count_request     (p4_request_valid),
    .count_parse_error (count_parse_error),
    .count_no_flow     (count_no_flow)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
