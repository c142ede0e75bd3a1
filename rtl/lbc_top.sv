// Gilgit-LBC top level

module lbc_top (
  input  logic         clk_core,
  input  logic         div_sync,
  input  logic         rst_n,
  input  logic         rst_axi_n,

  // port 0
  input  logic [255:0] rx0_data,
  input  logic         rx0_valid,
  input  logic         rx0_sop,
  input  logic         rx0_eop,
  input  logic [4:0]   rx0_empty,
  input  logic         rx0_err,
  output logic         rx0_ready,
  output logic [255:0] tx0_data,
  output logic         tx0_valid,
  output logic         tx0_sop,
  output logic         tx0_eop,
  output logic [4:0]   tx0_empty,
  output logic         tx0_err,
  output logic [31:0]  tx0_verdict,

  // port 1
  input  logic [255:0] rx1_data,
  input  logic         rx1_valid,
  input  logic         rx1_sop,
  input  logic         rx1_eop,
  input  logic [4:0]   rx1_empty,
  input  logic         rx1_err,
  output logic         rx1_ready,
  output logic [255:0] tx1_data,
  output logic         tx1_valid,
  output logic         tx1_sop,
  output logic         tx1_eop,
  output logic [4:0]   tx1_empty,
  output logic         tx1_err,
  output logic [31:0]  tx1_verdict,

  // port 2
  input  logic [255:0] rx2_data,
  input  logic         rx2_valid,
  input  logic         rx2_sop,
  input  logic         rx2_eop,
  input  logic [4:0]   rx2_empty,
  input  logic         rx2_err,
  output logic         rx2_ready,
  output logic [255:0] tx2_data,
  output logic         tx2_valid,
  output logic         tx2_sop,
  output logic         tx2_eop,
  output logic [4:0]   tx2_empty,
  output logic         tx2_err,
  output logic [31:0]  tx2_verdict,

  // port 3
  input  logic [255:0] rx3_data,
  input  logic         rx3_valid,
  input  logic         rx3_sop,
  input  logic         rx3_eop,
  input  logic [4:0]   rx3_empty,
  input  logic         rx3_err,
  output logic         rx3_ready,
  output logic [255:0] tx3_data,
  output logic         tx3_valid,
  output logic         tx3_sop,
  output logic         tx3_eop,
  output logic [4:0]   tx3_empty,
  output logic         tx3_err,
  output logic [31:0]  tx3_verdict,

  // event records
  output logic [127:0] evt_data,
  output logic         evt_valid,
  input  logic         evt_ready,

  // AXI4-Lite
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [15:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  // radio time
  input  logic [63:0]  rt_time,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // clocks and resets
  logic                    clk_t2;
  logic                    clk_t4;
  logic                    rst_n_sync;
  logic                    rst_axi_n_sync;
  logic                    reset_stage;
  logic                    core_reset;
  logic                    t4_reset;
  logic                    tables_ready;
  logic                    core_ready;
  logic                    core_open;
  logic                    sync_count1;
  logic                    divider_sync;
  logic                    t2_loaded;
  logic                    t2_phase_error;
  logic                    t4_loaded;
  logic                    t4_phase_error;
  logic [1:0]              t4_phase;

  // partition boundary
  logic [3:0]              req_valid;
  lbc_pkg::request_t [3:0] req_request;
  logic [3:0]              rsp_valid;
  logic [3:0][1:0]         rsp_seq;
  logic [3:0]              rsp_correlated;
  logic [3:0][15:0]        rsp_transit;
  logic [3:0]              cfg_valid;
  logic                    cfg_write;
  logic [9:0]              cfg_addr;
  logic [31:0]             cfg_wdata;
  logic [1:0]              cfg_tag;
  logic [3:0]              cfg_ack;
  logic [3:0][31:0]        cfg_rdata;
  logic [3:0][1:0]         cfg_rtag;
  logic [31:0]             port_time;
  logic                    ctl_div_sync;
  logic                    ctl_rst_n;
  logic                    ctl_ready;
  logic [2:0]              ctl_numerology;
  logic [7:0]              ctl_expiry;
  logic [3:0]              ctl_phase_error;
  logic [3:0]              port_phase_error;

  // engine
  logic                    sel_valid;
  logic [1:0]              sel_port;
  logic [1:0]              sel_hold;
  lbc_pkg::request_t       sel_request;
  logic                    res_valid;
  logic [1:0]              res_port;
  logic [1:0]              res_hold;
  logic [1:0]              res_seq;
  logic                    res_correlated;
  logic [15:0]             res_transit;
  logic                    record_valid;
  logic [127:0]            record;
  logic                    clear_busy;

  // register access
  logic                    request_valid;
  logic                    request_write;
  logic [15:2]             request_addr;
  logic [31:0]             request_wdata;
  logic                    request_strobe_ok;
  logic                    response_valid;
  logic                    response_error;
  logic [31:0]             response_rdata;
  logic                    local_valid;
  logic                    local_write;
  logic [2:0]              local_index;
  logic [31:0]             local_wdata;
  logic [31:0]             local_rdata;

  // settings and status
  logic [2:0]              numerology;
  logic [7:0]              burst_gap;
  logic [7:0]              expiry;
  logic [63:0]             radio_time;
  logic [6:0]              fifo_level;
  logic [31:0]             fifo_drops;
  logic                    pins_unused;
  logic [1:0]              t2_count_unused;

  // Resets

  lbc_reset_sync u_reset_sync_core (
    .clk         (clk_core),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (rst_n_sync)
  );

  lbc_reset_sync u_reset_sync_axi (
    .clk         (clk_t2),
    .rst_n_async (rst_axi_n),
    .test_mode   (test_mode),
    .rst_n_sync  (rst_axi_n_sync)
  );

  lbc_reset_control u_reset_control (
    .clk_core     (clk_core),
    .clk_t4       (clk_t4),
    .rst_n_sync   (rst_n_sync),
    .clear_busy   (clear_busy),
    .t2_loaded    (t2_loaded),
    .t4_loaded    (t4_loaded),
    .reset_stage  (reset_stage),
    .core_reset   (core_reset),
    .tables_ready (tables_ready),
    .core_ready   (core_ready),
    .core_open    (core_open),
    .t4_reset     (t4_reset)
  );

  // Phase pulse and dividers

  lbc_sync_pipeline u_sync_pipeline (
    .clk_core     (clk_core),
    .div_sync     (div_sync),
    .sync_count1  (sync_count1),
    .divider_sync (divider_sync)
  );

  lbc_divider #(
    .RATIO (2)
  ) u_divider_t2 (
    .clk_core    (clk_core),
    .rst         (core_reset),
    .test_mode   (test_mode),
    .sync_pulse  (divider_sync),
    .clk_div     (clk_t2),
    .loaded      (t2_loaded),
    .phase_error (t2_phase_error),
    .count       (t2_count_unused)
  );

  lbc_divider #(
    .RATIO (4)
  ) u_divider_t4 (
    .clk_core    (clk_core),
    .rst         (core_reset),
    .test_mode   (test_mode),
    .sync_pulse  (divider_sync),
    .clk_div     (clk_t4),
    .loaded      (t4_loaded),
    .phase_error (t4_phase_error),
    .count       (t4_phase)
  );

  // Port partitions

  lbc_port u_port0 (
    .clk_core         (clk_core),
    .rx_data          (rx0_data),
    .rx_valid         (rx0_valid),
    .rx_sop           (rx0_sop),
    .rx_eop           (rx0_eop),
    .rx_empty         (rx0_empty),
    .rx_err           (rx0_err),
    .rx_ready         (rx0_ready),
    .tx_data          (tx0_data),
    .tx_valid         (tx0_valid),
    .tx_sop           (tx0_sop),
    .tx_eop           (tx0_eop),
    .tx_empty         (tx0_empty),
    .tx_err           (tx0_err),
    .tx_verdict       (tx0_verdict),
    .req_valid        (req_valid[0]),
    .req_flow         (req_request[0].flow),
    .req_track        (req_request[0].track),
    .req_restart      (req_request[0].restart),
    .req_class        (req_request[0].class_code),
    .req_seq          (req_request[0].seq),
    .req_ebit         (req_request[0].ebit),
    .req_subseq       (req_request[0].subseq),
    .req_symbol       (req_request[0].symbol),
    .req_symbol_floor (req_request[0].symbol_floor),
    .req_time         (req_request[0].time_arrival),
    .req_expiry_floor (req_request[0].expiry_floor),
    .rsp_valid        (rsp_valid[0]),
    .rsp_seq          (rsp_seq[0]),
    .rsp_correlated   (rsp_correlated[0]),
    .rsp_transit      (rsp_transit[0]),
    .cfg_valid        (cfg_valid[0]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_tag          (cfg_tag),
    .cfg_ack          (cfg_ack[0]),
    .cfg_rdata        (cfg_rdata[0]),
    .cfg_rtag         (cfg_rtag[0]),
    .rt_time          (port_time),
    .ctl_div_sync     (ctl_div_sync),
    .ctl_rst_n        (ctl_rst_n),
    .ctl_ready        (ctl_ready),
    .ctl_numerology   (ctl_numerology),
    .ctl_expiry       (ctl_expiry),
    .ctl_phase_error  (ctl_phase_error[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  lbc_port u_port1 (
    .clk_core         (clk_core),
    .rx_data          (rx1_data),
    .rx_valid         (rx1_valid),
    .rx_sop           (rx1_sop),
    .rx_eop           (rx1_eop),
    .rx_empty         (rx1_empty),
    .rx_err           (rx1_err),
    .rx_ready         (rx1_ready),
    .tx_data          (tx1_data),
    .tx_valid         (tx1_valid),
    .tx_sop           (tx1_sop),
    .tx_eop           (tx1_eop),
    .tx_empty         (tx1_empty),
    .tx_err           (tx1_err),
    .tx_verdict       (tx1_verdict),
    .req_valid        (req_valid[1]),
    .req_flow         (req_request[1].flow),
    .req_track        (req_request[1].track),
    .req_restart      (req_request[1].restart),
    .req_class        (req_request[1].class_code),
    .req_seq          (req_request[1].seq),
    .req_ebit         (req_request[1].ebit),
    .req_subseq       (req_request[1].subseq),
    .req_symbol       (req_request[1].symbol),
    .req_symbol_floor (req_request[1].symbol_floor),
    .req_time         (req_request[1].time_arrival),
    .req_expiry_floor (req_request[1].expiry_floor),
    .rsp_valid        (rsp_valid[1]),
    .rsp_seq          (rsp_seq[1]),
    .rsp_correlated   (rsp_correlated[1]),
    .rsp_transit      (rsp_transit[1]),
    .cfg_valid        (cfg_valid[1]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_tag          (cfg_tag),
    .cfg_ack          (cfg_ack[1]),
    .cfg_rdata        (cfg_rdata[1]),
    .cfg_rtag         (cfg_rtag[1]),
    .rt_time          (port_time),
    .ctl_div_sync     (ctl_div_sync),
    .ctl_rst_n        (ctl_rst_n),
    .ctl_ready        (ctl_ready),
    .ctl_numerology   (ctl_numerology),
    .ctl_expiry       (ctl_expiry),
    .ctl_phase_error  (ctl_phase_error[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  lbc_port u_port2 (
    .clk_core         (clk_core),
    .rx_data          (rx2_data),
    .rx_valid         (rx2_valid),
    .rx_sop           (rx2_sop),
    .rx_eop           (rx2_eop),
    .rx_empty         (rx2_empty),
    .rx_err           (rx2_err),
    .rx_ready         (rx2_ready),
    .tx_data          (tx2_data),
    .tx_valid         (tx2_valid),
    .tx_sop           (tx2_sop),
    .tx_eop           (tx2_eop),
    .tx_empty         (tx2_empty),
    .tx_err           (tx2_err),
    .tx_verdict       (tx2_verdict),
    .req_valid        (req_valid[2]),
    .req_flow         (req_request[2].flow),
    .req_track        (req_request[2].track),
    .req_restart      (req_request[2].restart),
    .req_class        (req_request[2].class_code),
    .req_seq          (req_request[2].seq),
    .req_ebit         (req_request[2].ebit),
    .req_subseq       (req_request[2].subseq),
    .req_symbol       (req_request[2].symbol),
    .req_symbol_floor (req_request[2].symbol_floor),
    .req_time         (req_request[2].time_arrival),
    .req_expiry_floor (req_request[2].expiry_floor),
    .rsp_valid        (rsp_valid[2]),
    .rsp_seq          (rsp_seq[2]),
    .rsp_correlated   (rsp_correlated[2]),
    .rsp_transit      (rsp_transit[2]),
    .cfg_valid        (cfg_valid[2]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_tag          (cfg_tag),
    .cfg_ack          (cfg_ack[2]),
    .cfg_rdata        (cfg_rdata[2]),
    .cfg_rtag         (cfg_rtag[2]),
    .rt_time          (port_time),
    .ctl_div_sync     (ctl_div_sync),
    .ctl_rst_n        (ctl_rst_n),
    .ctl_ready        (ctl_ready),
    .ctl_numerology   (ctl_numerology),
    .ctl_expiry       (ctl_expiry),
    .ctl_phase_error  (ctl_phase_error[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  lbc_port u_port3 (
    .clk_core         (clk_core),
    .rx_data          (rx3_data),
    .rx_valid         (rx3_valid),
    .rx_sop           (rx3_sop),
    .rx_eop           (rx3_eop),
    .rx_empty         (rx3_empty),
    .rx_err           (rx3_err),
    .rx_ready         (rx3_ready),
    .tx_data          (tx3_data),
    .tx_valid         (tx3_valid),
    .tx_sop           (tx3_sop),
    .tx_eop           (tx3_eop),
    .tx_empty         (tx3_empty),
    .tx_err           (tx3_err),
    .tx_verdict       (tx3_verdict),
    .req_valid        (req_valid[3]),
    .req_flow         (req_request[3].flow),
    .req_track        (req_request[3].track),
    .req_restart      (req_request[3].restart),
    .req_class        (req_request[3].class_code),
    .req_seq          (req_request[3].seq),
    .req_ebit         (req_request[3].ebit),
    .req_subseq       (req_request[3].subseq),
    .req_symbol       (req_request[3].symbol),
    .req_symbol_floor (req_request[3].symbol_floor),
    .req_time         (req_request[3].time_arrival),
    .req_expiry_floor (req_request[3].expiry_floor),
    .rsp_valid        (rsp_valid[3]),
    .rsp_seq          (rsp_seq[3]),
    .rsp_correlated   (rsp_correlated[3]),
    .rsp_transit      (rsp_transit[3]),
    .cfg_valid        (cfg_valid[3]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_tag          (cfg_tag),
    .cfg_ack          (cfg_ack[3]),
    .cfg_rdata        (cfg_rdata[3]),
    .cfg_rtag         (cfg_rtag[3]),
    .rt_time          (port_time),
    .ctl_div_sync     (ctl_div_sync),
    .ctl_rst_n        (ctl_rst_n),
    .ctl_ready        (ctl_ready),
    .ctl_numerology   (ctl_numerology),
    .ctl_expiry       (ctl_expiry),
    .ctl_phase_error  (ctl_phase_error[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  lbc_partition_control u_partition_control (
    .clk_core         (clk_core),
    .reset            (core_reset),
    .reset_stage      (reset_stage),
    .sync_count1      (sync_count1),
    .core_ready       (core_ready),
    .numerology       (numerology),
    .expiry           (expiry),
    .port_phase_error (ctl_phase_error),
    .ctl_div_sync     (ctl_div_sync),
    .ctl_rst_n        (ctl_rst_n),
    .ctl_ready        (ctl_ready),
    .ctl_numerology   (ctl_numerology),
    .ctl_expiry       (ctl_expiry),
    .phase_error      (port_phase_error)
  );

  lbc_radio_time u_radio_time (
    .clk_core   (clk_core),
    .clk_t4     (clk_t4),
    .rt_time    (rt_time),
    .radio_time (radio_time),
    .port_time  (port_time)
  );

  // Rotation, engine and responses

  lbc_rotation u_rotation (
    .clk_core    (clk_core),
    .reset       (core_reset),
    .phase       (t4_phase),
    .req_valid   (req_valid),
    .req_request (req_request),
    .sel_valid   (sel_valid),
    .sel_port    (sel_port),
    .sel_hold    (sel_hold),
    .sel_request (sel_request)
  );

  lbc_engine u_engine (
    .clk_core       (clk_core),
    .rst            (core_reset),
    .numerology     (numerology),
    .burst_gap      (burst_gap),
    .sel_valid      (sel_valid),
    .sel_port       (sel_port),
    .sel_hold       (sel_hold),
    .sel_request    (sel_request),
    .res_valid      (res_valid),
    .res_port       (res_port),
    .res_hold       (res_hold),
    .res_seq        (res_seq),
    .res_correlated (res_correlated),
    .res_transit    (res_transit),
    .evt_valid      (record_valid),
    .evt_record     (record),
    .clear_busy     (clear_busy)
  );

  lbc_response_hold u_response_hold (
    .clk_core       (clk_core),
    .reset          (core_reset),
    .res_valid      (res_valid),
    .res_port       (res_port),
    .res_hold       (res_hold),
    .res_seq        (res_seq),
    .res_correlated (res_correlated),
    .res_transit    (res_transit),
    .rsp_valid      (rsp_valid),
    .rsp_seq        (rsp_seq),
    .rsp_correlated (rsp_correlated),
    .rsp_transit    (rsp_transit)
  );

  // Event records

  lbc_event_fifo u_event_fifo (
    .clk_core     (clk_core),
    .clk_t4       (clk_t4),
    .core_reset   (core_reset),
    .t4_reset     (t4_reset),
    .record_valid (record_valid),
    .record       (record),
    .level        (fifo_level),
    .drops        (fifo_drops),
    .evt_data     (evt_data),
    .evt_valid    (evt_valid),
    .evt_ready    (evt_ready)
  );

  // Register access

  lbc_axi_slave u_axi_slave (
    .clk_t2            (clk_t2),
    .reset             (!rst_axi_n_sync),
    .axi_awaddr        (axi_awaddr[15:2]),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_bresp         (axi_bresp),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_araddr        (axi_araddr[15:2]),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .core_open         (core_open),
    .request_valid     (request_valid),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .request_strobe_ok (request_strobe_ok),
    .response_valid    (response_valid),
    .response_error    (response_error),
    .response_rdata    (response_rdata)
  );

  lbc_config_bridge u_config_bridge (
    .clk_core          (clk_core),
    .reset             (core_reset),
    .core_ready        (core_ready),
    .axi_reset         (!rst_axi_n_sync),
    .request_valid     (request_valid),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .request_strobe_ok (request_strobe_ok),
    .response_valid    (response_valid),
    .response_error    (response_error),
    .response_rdata    (response_rdata),
    .local_valid       (local_valid),
    .local_write       (local_write),
    .local_index       (local_index),
    .local_wdata       (local_wdata),
    .local_rdata       (local_rdata),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_tag           (cfg_tag),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .cfg_rtag          (cfg_rtag)
  );

  lbc_registers u_registers (
    .clk_core            (clk_core),
    .reset               (core_reset),
    .test_mode           (test_mode),
    .access_valid        (local_valid),
    .access_write        (local_write),
    .access_index        (local_index),
    .access_wdata        (local_wdata),
    .access_rdata        (local_rdata),
    .tables_ready        (tables_ready),
    .phase_loaded        (t2_loaded & t4_loaded),
    .phase_error_sources ({port_phase_error, t4_phase_error, t2_phase_error}),
    .fifo_level          (fifo_level),
    .fifo_drops          (fifo_drops),
    .radio_time          (radio_time),
    .numerology          (numerology),
    .burst_gap           (burst_gap),
    .expiry              (expiry)
  );

  // Scan chains 16 to 19 are stitched through the top by the flow.
  assign scan_out[19:16] = 4'd0;
  assign pins_unused     = ^{scan_in[19:16], axi_awaddr[1:0], axi_araddr[1:0]};

endmodule
