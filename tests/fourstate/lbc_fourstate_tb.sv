// Four-state start-up bench

`timescale 1ns/1ps

module lbc_fourstate_tb;

  localparam real PERIOD_NS      = 0.8889;
  localparam int  RESET_CYCLES   = 4;
  localparam int  AXI_RESET_CYCLES = 12;
  localparam int  SYNC_INTERVAL  = 64;
  localparam int  CHECK_FROM     = 150;
  localparam int  READY_TIMEOUT  = 400;
  localparam int  AXI_TIMEOUT    = 200;
  localparam int  FRAME_TIMEOUT  = 100;
  localparam int  QUIET_CYCLES   = 64;
  localparam int  WATCHDOG       = 3000;
  localparam int  REPORT_LIMIT   = 20;
  localparam logic [63:0] RADIO_TIME = 64'h0000_0003_0000_5000;
  localparam logic [15:0] PC_ID_BASE = 16'h0A50;

  // design ports
  logic         clk_core;
  logic         div_sync;
  logic         rst_n;
  logic         rst_axi_n;
  logic [15:0]  axi_awaddr;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [15:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [63:0]  rt_time;
  logic         scan_en;
  logic         test_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;
  logic [255:0] rx_data [4];
  logic [3:0]   rx_valid;
  logic [3:0]   rx_sop;
  logic [3:0]   rx_eop;
  logic [4:0]   rx_empty [4];
  logic [3:0]   rx_err;
  logic [3:0]   rx_ready;
  logic [255:0] tx_data [4];
  logic [3:0]   tx_valid;
  logic [3:0]   tx_sop;
  logic [3:0]   tx_eop;
  logic [4:0]   tx_empty [4];
  logic [3:0]   tx_err;
  logic [31:0]  tx_verdict [4];
  logic [127:0] evt_data;
  logic         evt_valid;
  logic         evt_ready;

  lbc_top dut (
    .clk_core    (clk_core),
    .div_sync    (div_sync),
    .rst_n       (rst_n),
    .rst_axi_n   (rst_axi_n),
    .rx0_data    (rx_data[0]),
    .rx0_valid   (rx_valid[0]),
    .rx0_sop     (rx_sop[0]),
    .rx0_eop     (rx_eop[0]),
    .rx0_empty   (rx_empty[0]),
    .rx0_err     (rx_err[0]),
    .rx0_ready   (rx_ready[0]),
    .tx0_data    (tx_data[0]),
    .tx0_valid   (tx_valid[0]),
    .tx0_sop     (tx_sop[0]),
    .tx0_eop     (tx_eop[0]),
    .tx0_empty   (tx_empty[0]),
    .tx0_err     (tx_err[0]),
    .tx0_verdict (tx_verdict[0]),
    .rx1_data    (rx_data[1]),
    .rx1_valid   (rx_valid[1]),
    .rx1_sop     (rx_sop[1]),
    .rx1_eop     (rx_eop[1]),
    .rx1_empty   (rx_empty[1]),
    .rx1_err     (rx_err[1]),
    .rx1_ready   (rx_ready[1]),
    .tx1_data    (tx_data[1]),
    .tx1_valid   (tx_valid[1]),
    .tx1_sop     (tx_sop[1]),
    .tx1_eop     (tx_eop[1]),
    .tx1_empty   (tx_empty[1]),
    .tx1_err     (tx_err[1]),
    .tx1_verdict (tx_verdict[1]),
    .rx2_data    (rx_data[2]),
    .rx2_valid   (rx_valid[2]),
    .rx2_sop     (rx_sop[2]),
    .rx2_eop     (rx_eop[2]),
    .rx2_empty   (rx_empty[2]),
    .rx2_err     (rx_err[2]),
    .rx2_ready   (rx_ready[2]),
    .tx2_data    (tx_data[2]),
    .tx2_valid   (tx_valid[2]),
    .tx2_sop     (tx_sop[2]),
    .tx2_eop     (tx_eop[2]),
    .tx2_empty   (tx_empty[2]),
    .tx2_err     (tx_err[2]),
    .tx2_verdict (tx_verdict[2]),
    .rx3_data    (rx_data[3]),
    .rx3_valid   (rx_valid[3]),
    .rx3_sop     (rx_sop[3]),
    .rx3_eop     (rx_eop[3]),
    .rx3_empty   (rx_empty[3]),
    .rx3_err     (rx_err[3]),
    .rx3_ready   (rx_ready[3]),
    .tx3_data    (tx_data[3]),
    .tx3_valid   (tx_valid[3]),
    .tx3_sop     (tx_sop[3]),
    .tx3_eop     (tx_eop[3]),
    .tx3_empty   (tx_empty[3]),
    .tx3_err     (tx_err[3]),
    .tx3_verdict (tx_verdict[3]),
    .evt_data    (evt_data),
    .evt_valid   (evt_valid),
    .evt_ready   (evt_ready),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .rt_time     (rt_time),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // bench state
  int unsigned edge_count;
  int unsigned release_edge;
  int unsigned sync_edge;
  bit          checks_on;
  int unsigned failures;

  function automatic void fail(input string reason);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("fourstate: FAIL at clk_core edge %0d: %s", edge_count, reason);
    end
  endfunction

  // clk_core
  initial begin
    clk_core = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk_core = ~clk_core;
    end
  end

  // A clk_p2 or clk_t2 edge is a clk_core edge at an even count since the
  // capture of div_sync at the north edge.
  function automatic bit divided_edge(input int unsigned edge_number);
    return edge_number >= sync_edge && (edge_number - sync_edge) % 2 == 0;
  endfunction

  // Advance to a quarter period after the next clk_core edge, where inputs
  // change. The outputs seen there hold until the following edge.
  task automatic step();
    @(posedge clk_core);
    edge_count++;
    #(PERIOD_NS / 4.0);
    div_sync = (edge_count + 1 >= sync_edge) && ((edge_count + 1 - sync_edge) % SYNC_INTERVAL == 0);
    if (div_sync && edge_count + 1 - sync_edge < 4 * SYNC_INTERVAL) begin
      $display("fourstate: div_sync captured at clk_core edge %0d", edge_count + 1);
    end
    if (edge_count > WATCHDOG) begin
      fail("watchdog");
      finish_run();
    end
  endtask

  // step until the next edge is a divided clock edge
  task automatic align();
    while (!divided_edge(edge_count + 1)) begin
      step();
    end
  endtask

  // names of the control outputs that hold an X or Z bit
  function automatic string unknown_controls();
    string names;
    names = "";
    for (int p = 0; p < 4; p++) begin
      if ($isunknown(rx_ready[p])) names = {names, $sformatf(" rx%0d_ready", p)};
      if ($isunknown(tx_valid[p])) names = {names, $sformatf(" tx%0d_valid", p)};
      if ($isunknown(tx_sop[p]))   names = {names, $sformatf(" tx%0d_sop", p)};
      if ($isunknown(tx_eop[p]))   names = {names, $sformatf(" tx%0d_eop", p)};
      if ($isunknown(tx_err[p]))   names = {names, $sformatf(" tx%0d_err", p)};
    end
    if ($isunknown(axi_awready)) names = {names, " axi_awready"};
    if ($isunknown(axi_wready))  names = {names, " axi_wready"};
    if ($isunknown(axi_arready)) names = {names, " axi_arready"};
    if ($isunknown(axi_bvalid))  names = {names, " axi_bvalid"};
    if ($isunknown(axi_rvalid))  names = {names, " axi_rvalid"};
    if ($isunknown(evt_valid))   names = {names, " evt_valid"};
    for (int chain = 0; chain < 20; chain++) begin
      if ($isunknown(scan_out[chain])) names = {names, $sformatf(" scan_out[%0d]", chain)};
    end
    return names;
  endfunction

  // names of the data outputs that hold an X or Z bit
  function automatic string unknown_data();
    string names;
    names = "";
    for (int p = 0; p < 4; p++) begin
      if ($isunknown(tx_data[p]))    names = {names, $sformatf(" tx%0d_data", p)};
      if ($isunknown(tx_empty[p]))   names = {names, $sformatf(" tx%0d_empty", p)};
      if ($isunknown(tx_verdict[p])) names = {names, $sformatf(" tx%0d_verdict", p)};
    end
    if ($isunknown(evt_data))  names = {names, " evt_data"};
    if ($isunknown(axi_rdata)) names = {names, " axi_rdata"};
    if ($isunknown(axi_rresp)) names = {names, " axi_rresp"};
    if ($isunknown(axi_bresp)) names = {names, " axi_bresp"};
    return names;
  endfunction

  // Check every control output and the verdicts in mid-cycle, and the data
  // outputs that a valid qualifies. Those may hold X while their valid is
  // low, since pure data registers (the delay line, the event FIFO) have no
  // reset.
  // Each bus is tested alone, because Icarus 13 can report a concatenation
  // of known buses as unknown.
  always @(negedge clk_core) begin
    if (checks_on) begin
      string names;
      names = unknown_controls();
      if (names != "") begin
        fail({"unknown control output:", names});
      end
      for (int p = 0; p < 4; p++) begin
        if (tx_valid[p] === 1'b1 && ($isunknown(tx_data[p]) || $isunknown(tx_empty[p]))) begin
          fail($sformatf("tx%0d_data or tx%0d_empty unknown on a valid word", p, p));
        end
        if ($isunknown(tx_verdict[p])) begin
          fail($sformatf("tx%0d_verdict unknown", p));
        end
      end
      if (evt_valid === 1'b1 && $isunknown(evt_data)) begin
        fail("evt_data unknown while evt_valid is high");
      end
      if (axi_rvalid === 1'b1 && ($isunknown(axi_rdata) || $isunknown(axi_rresp))) begin
        fail("axi_rdata or axi_rresp unknown while axi_rvalid is high");
      end
      if (axi_bvalid === 1'b1 && $isunknown(axi_bresp)) begin
        fail("axi_bresp unknown while axi_bvalid is high");
      end
    end
  end

  // AXI write with both channels presented together
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data);
    int unsigned waited;
    bit          address_done;
    bit          data_done;
    align();
    axi_awaddr = addr;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      if (divided_edge(edge_count + 1)) begin
        address_done = address_done | (axi_awvalid && axi_awready === 1'b1);
        data_done = data_done | (axi_wvalid && axi_wready === 1'b1);
      end
      step();
      if (address_done) axi_awvalid = 1'b0;
      if (data_done) axi_wvalid = 1'b0;
      if (++waited > AXI_TIMEOUT) begin
        abort($sformatf("axi write to 0x%04h not accepted", addr));
      end
    end
    while (!(divided_edge(edge_count + 1) && axi_bvalid === 1'b1)) begin
      step();
      if (++waited > AXI_TIMEOUT) begin
        abort($sformatf("axi write to 0x%04h got no response", addr));
      end
    end
    if (axi_bresp !== 2'b00) begin
      fail($sformatf("axi write to 0x%04h answered %b", addr, axi_bresp));
    end
    step();
    $display("fourstate: axi write 0x%04h = 0x%08h answered at clk_core edge %0d", addr, data, edge_count);
  endtask

  // AXI read
  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int unsigned waited;
    align();
    axi_araddr = addr;
    axi_arvalid = 1'b1;
    waited = 0;
    while (!(divided_edge(edge_count + 1) && axi_arready === 1'b1)) begin
      step();
      if (++waited > AXI_TIMEOUT) begin
        abort($sformatf("axi read of 0x%04h not accepted", addr));
      end
    end
    step();
    axi_arvalid = 1'b0;
    while (!(divided_edge(edge_count + 1) && axi_rvalid === 1'b1)) begin
      step();
      if (++waited > AXI_TIMEOUT) begin
        abort($sformatf("axi read of 0x%04h got no data", addr));
      end
    end
    data = axi_rdata;
    resp = axi_rresp;
    step();
    $display("fourstate: axi read 0x%04h = 0x%08h resp %b at clk_core edge %0d", addr, data, resp, edge_count);
  endtask

  // first word of an eCPRI IQ data message: EtherType, revision 1, type 0,
  // PC_ID, sequence ID with the E bit, radio header at symbol 0
  function automatic logic [255:0] ecpri_word(input logic [15:0] pc_id, input logic [7:0] seq);
    logic [255:0] word;
    word = '0;
    word[255-8*12 -: 16] = lbc_pkg::ETHERTYPE_ECPRI;
    word[255-8*14 -: 8]  = 8'h10;
    word[255-8*15 -: 8]  = 8'h00;
    word[255-8*16 -: 16] = 16'd64;
    word[255-8*18 -: 16] = pc_id;
    word[255-8*20 -: 8]  = seq;
    word[255-8*21 -: 8]  = 8'h80;
    return word;
  endfunction

  // one two-word frame on every port at once
  task automatic send_frames();
    logic [255:0] words [2][4];
    int unsigned  sent [4];
    int unsigned  waited;
    bit           all_sent;
    for (int p = 0; p < 4; p++) begin
      words[0][p] = ecpri_word(PC_ID_BASE + 16'(p), 8'd1);
      words[1][p] = {8{32'hC0DE_0000 | 32'(p)}};
      sent[p] = 0;
    end
    align();
    waited = 0;
    all_sent = 1'b0;
    while (!all_sent && waited <= FRAME_TIMEOUT) begin
      for (int p = 0; p < 4; p++) begin
        rx_valid[p] = sent[p] < 2;
        rx_data[p] = words[sent[p] % 2][p];
        rx_sop[p] = sent[p] == 0;
        rx_eop[p] = sent[p] == 1;
        rx_empty[p] = (sent[p] == 1) ? 5'd16 : 5'd0;
      end
      // ready seen now holds until the next clk_p2 edge, which takes the word
      all_sent = 1'b1;
      for (int p = 0; p < 4; p++) begin
        if (rx_valid[p] && rx_ready[p] === 1'b1) begin
          sent[p]++;
        end
        all_sent = all_sent && sent[p] == 2;
      end
      step();
      step();
      waited++;
    end
    if (!all_sent) begin
      fail("frames not taken");
    end
    rx_valid = '0;
    rx_sop = '0;
    rx_eop = '0;
    rx_data[0] = '0;
    rx_data[1] = '0;
    rx_data[2] = '0;
    rx_data[3] = '0;
    rx_empty[0] = '0;
    rx_empty[1] = '0;
    rx_empty[2] = '0;
    rx_empty[3] = '0;
    $display("fourstate: one frame taken on every port by clk_core edge %0d", edge_count);
  endtask

  // wait for each port's end-of-packet word at the east pins
  task automatic expect_verdicts();
    bit [3:0]    seen;
    int unsigned waited;
    seen = '0;
    waited = 0;
    while (seen != 4'hF) begin
      step();
      for (int p = 0; p < 4; p++) begin
        if (!seen[p] && divided_edge(edge_count) && tx_valid[p] === 1'b1 && tx_eop[p] === 1'b1) begin
          seen[p] = 1'b1;
          $display("fourstate: tx%0d end of packet at clk_core edge %0d, verdict 0x%08h", p, edge_count, tx_verdict[p]);
          if (tx_verdict[p][31:29] !== lbc_pkg::KIND_CHECKED) begin
            fail($sformatf("tx%0d verdict kind %0d, the top did not check the message", p, tx_verdict[p][31:29]));
          end
        end
      end
      if (++waited > FRAME_TIMEOUT) begin
        abort($sformatf("no end of packet at the east pins of ports %b", ~seen));
      end
    end
  endtask

  // end the run at a handshake that never completes
  task automatic abort(input string reason);
    fail(reason);
    finish_run();
  endtask

  task automatic finish_run();
    $display("fourstate: %0d clk_core edges, %0d failures", edge_count, failures);
    if (failures == 0) begin
      $display("FOURSTATE PASS");
      $finish;
    end
    $display("FOURSTATE FAIL");
    $fatal(1, "four-state start-up check failed");
  endtask

  // sequence
  initial begin
    logic [31:0]  read_data;
    logic [1:0]   read_resp;
    int unsigned  known_from;
    int unsigned  ready_edge;
    string        names;

    // defined inputs, both resets low
    edge_count = 0;
    failures = 0;
    checks_on = 1'b0;
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    div_sync = 1'b0;
    release_edge = RESET_CYCLES + 1;
    sync_edge = release_edge + 2;
    rt_time = RADIO_TIME;
    evt_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    rx_valid = '0;
    rx_sop = '0;
    rx_eop = '0;
    rx_err = '0;
    for (int p = 0; p < 4; p++) begin
      rx_data[p] = '0;
      rx_empty[p] = '0;
    end
    $display("fourstate: every register starts unknown, rst_n low for %0d clk_core cycles and rst_axi_n for %0d",
             RESET_CYCLES, AXI_RESET_CYCLES);

    // release each reset after its power-up minimum
    while (edge_count < RESET_CYCLES) begin
      step();
    end
    rst_n = 1'b1;
    $display("fourstate: rst_n released, first sampled high at clk_core edge %0d", release_edge);
    while (edge_count < AXI_RESET_CYCLES) begin
      step();
    end
    rst_axi_n = 1'b1;
    $display("fourstate: rst_axi_n released, first sampled high at clk_core edge %0d", AXI_RESET_CYCLES + 1);

    // wait out the phase load and the 128-cycle table clear
    known_from = 0;
    ready_edge = 0;
    while (edge_count < release_edge + CHECK_FROM) begin
      step();
      if (ready_edge == 0 && rx_ready === 4'hF) begin
        ready_edge = edge_count;
      end
      if (unknown_controls() == "") begin
        if (known_from == 0) known_from = edge_count;
      end else begin
        known_from = 0;
      end
    end
    names = unknown_controls();
    if (names == "") begin
      $display("fourstate: every control output known from clk_core edge %0d", known_from);
    end else begin
      $display("fourstate: control outputs still unknown at clk_core edge %0d:%s", edge_count, names);
    end
    names = unknown_data();
    if (names == "") names = " none";
    $display("fourstate: data outputs unknown at clk_core edge %0d:%s", edge_count, names);
    checks_on = 1'b1;
    $display("fourstate: checking control outputs at every clk_core cycle from edge %0d", edge_count);

    // every port ready
    while (rx_ready !== 4'hF) begin
      step();
      if (edge_count > release_edge + READY_TIMEOUT) begin
        fail($sformatf("rx_ready is %b", rx_ready));
        finish_run();
      end
    end
    if (ready_edge == 0) begin
      ready_edge = edge_count;
    end
    $display("fourstate: rx_ready high on every port from clk_core edge %0d", ready_edge);

    // one lookup entry per port, then one frame on each
    for (int p = 0; p < 4; p++) begin
      axi_write(16'h1100 + 16'(p) * 16'h0400, {1'b1, 1'b1, 4'd0, 8'(p), 2'd0, PC_ID_BASE + 16'(p)});
    end
    send_frames();
    expect_verdicts();

    // one register read
    axi_read(16'h0000, read_data, read_resp);
    if (read_resp !== 2'b00 || read_data !== lbc_pkg::BLOCK_ID) begin
      fail($sformatf("ID read 0x%08h resp %b", read_data, read_resp));
    end

    // let the outputs settle and look once more
    repeat (QUIET_CYCLES) step();
    names = unknown_data();
    if (names == "") names = " none";
    $display("fourstate: data outputs unknown at the end:%s", names);
    finish_run();
  end

endmodule
