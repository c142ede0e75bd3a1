// AXI reset testbench

`timescale 1ns/1ps

module lbc_axi_reset_tb;

  localparam int WATCHDOG       = 3000;
  localparam int START_RELEASE  = 100;
  localparam int ACCESS_TIMEOUT = 400;
  localparam int RESET_LOW      = 8;
  localparam int RESPONSE_QUIET = 0;
  localparam int SETTLE         = 80;
  localparam real EDGE_GAP_NS   = 0.001;

  localparam logic [1:0] OKAY = 2'd0;

  // registers
  localparam logic [15:0] RT_LOW       = 16'h0014;
  localparam logic [15:0] RT_HIGH      = 16'h0018;
  localparam logic [15:0] EARLY0       = 16'h1000;
  localparam logic [15:0] LATE0        = 16'h1004;
  localparam logic [15:0] LOOKUP0_7    = 16'h111C;
  localparam logic [15:0] EARLY1       = 16'h1400;

  // values written before the reset, and what the master drives in reset
  localparam logic [31:0] EARLY0_VALUE = 32'h8000_1234;
  localparam logic [31:0] LATE0_VALUE  = 32'h0000_5678;
  localparam logic [31:0] EARLY1_VALUE = 32'hFFFF_E7AD;
  localparam logic [31:0] LOOKUP_VALUE = 32'h8000_0123;
  localparam logic [31:0] CUT_DATA     = 32'h0001_2345;
  localparam logic [15:0] RESET_AWADDR = EARLY1;
  localparam logic [31:0] RESET_WDATA  = 32'h00A5_0103;
  localparam logic [15:0] RESET_ARADDR = RT_LOW;
  localparam logic [63:0] TIME_BEFORE  = 64'h0000_0011_0000_0700;
  localparam logic [63:0] TIME_AFTER   = 64'h0000_0022_0000_0900;

  // access outstanding at the slave
  localparam int NONE  = 0;
  localparam int WRITE = 1;
  localparam int READ  = 2;

  // access presented as rst_axi_n falls
  localparam int PRESENT_WRITE  = 0;
  localparam int PRESENT_LOOKUP = 1;
  localparam int PRESENT_READ   = 2;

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
  logic [255:0] rx_data;
  logic         rx_valid;
  logic         rx_sop;
  logic         rx_eop;
  logic [4:0]   rx_empty;
  logic         rx_err;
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
    .clk_core     (clk_core),
    .div_sync     (div_sync),
    .rst_n        (rst_n),
    .rst_axi_n    (rst_axi_n),
    .axi_awaddr   (axi_awaddr),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_araddr   (axi_araddr),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .rt_time      (rt_time),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .rx0_data     (rx_data),
    .rx0_valid    (rx_valid),
    .rx0_sop      (rx_sop),
    .rx0_eop      (rx_eop),
    .rx0_empty    (rx_empty),
    .rx0_err      (rx_err),
    .rx0_ready    (rx_ready[0]),
    .rx1_data     (rx_data),
    .rx1_valid    (rx_valid),
    .rx1_sop      (rx_sop),
    .rx1_eop      (rx_eop),
    .rx1_empty    (rx_empty),
    .rx1_err      (rx_err),
    .rx1_ready    (rx_ready[1]),
    .rx2_data     (rx_data),
    .rx2_valid    (rx_valid),
    .rx2_sop      (rx_sop),
    .rx2_eop      (rx_eop),
    .rx2_empty    (rx_empty),
    .rx2_err      (rx_err),
    .rx2_ready    (rx_ready[2]),
    .rx3_data     (rx_data),
    .rx3_valid    (rx_valid),
    .rx3_sop      (rx_sop),
    .rx3_eop      (rx_eop),
    .rx3_empty    (rx_empty),
    .rx3_err      (rx_err),
    .rx3_ready    (rx_ready[3]),
    .tx0_data     (tx_data[0]),
    .tx0_valid    (tx_valid[0]),
    .tx0_sop      (tx_sop[0]),
    .tx0_eop      (tx_eop[0]),
    .tx0_empty    (tx_empty[0]),
    .tx0_err      (tx_err[0]),
    .tx0_verdict  (tx_verdict[0]),
    .tx1_data     (tx_data[1]),
    .tx1_valid    (tx_valid[1]),
    .tx1_sop      (tx_sop[1]),
    .tx1_eop      (tx_eop[1]),
    .tx1_empty    (tx_empty[1]),
    .tx1_err      (tx_err[1]),
    .tx1_verdict  (tx_verdict[1]),
    .tx2_data     (tx_data[2]),
    .tx2_valid    (tx_valid[2]),
    .tx2_sop      (tx_sop[2]),
    .tx2_eop      (tx_eop[2]),
    .tx2_empty    (tx_empty[2]),
    .tx2_err      (tx_err[2]),
    .tx2_verdict  (tx_verdict[2]),
    .tx3_data     (tx_data[3]),
    .tx3_valid    (tx_valid[3]),
    .tx3_sop      (tx_sop[3]),
    .tx3_eop      (tx_eop[3]),
    .tx3_empty    (tx_empty[3]),
    .tx3_err      (tx_err[3]),
    .tx3_verdict  (tx_verdict[3]),
    .evt_data     (evt_data),
    .evt_valid    (evt_valid),
    .evt_ready    (evt_ready)
  );

  real         period_ns;
  real         quarter_ns;
  int unsigned cycle;
  event        tick;
  string       test_name;
  int          fall;

  // master state and what it saw before the last edge
  int          outstanding;
  int unsigned quiet_until;
  logic        awready_sample;
  logic        wready_sample;
  logic        arready_sample;
  logic        bvalid_sample;
  logic [1:0]  bresp_sample;
  logic        rvalid_sample;
  logic [1:0]  rresp_sample;
  logic [31:0] rdata_sample;
  logic [38:0] outputs_at_edge;
  int unsigned read_taken_edge;

  // stop with a reason
  task automatic fail(input string reason);
    $display("BENCH FAIL %s (clk_core edge %0d, %0t)", reason, cycle, $time);
    $error("%s", reason);
    $finish;
  endtask

  // slave outputs that move at clk_t2 edges
  function automatic logic [38:0] axi_outputs();
    return {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_bresp, axi_rvalid, axi_rresp, axi_rdata};
  endfunction

  // clk_core
  initial begin : clock_generator
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8889;
    end
    quarter_ns = period_ns / 4.0;
    clk_core = 1'b0;
    forever begin
      #(2.0 * quarter_ns);
      clk_core = ~clk_core;
    end
  end

  // drive a quarter period after each edge, sample a quarter period before the next
  initial begin : clock_tick
    cycle = 0;
    forever begin
      @(posedge clk_core);
      cycle = cycle + 1;
      #(quarter_ns);
      after_edge();
      ->tick;
      #(2.0 * quarter_ns);
      before_edge();
    end
  end

  // The block captures div_sync at every edge that is a multiple of 64, so
  // clk_t2 rises at the even edges and clk_t4 at the multiples of 4.
  task automatic after_edge();
    if (cycle > WATCHDOG) begin
      fail("watchdog: run too long");
    end
    div_sync = (cycle + 1) % 64 == 0;
    if (cycle % 2 == 0 && rst_axi_n && cycle > quiet_until) begin
      if (bvalid_sample && outstanding != WRITE) begin
        fail("axi: BVALID with no write taken");
      end
      if (rvalid_sample && outstanding != READ) begin
        fail("axi: RVALID with no read taken");
      end
    end
  endtask

  // sample the slave
  task automatic before_edge();
    awready_sample = axi_awready;
    wready_sample = axi_wready;
    arready_sample = axi_arready;
    bvalid_sample = axi_bvalid;
    bresp_sample = axi_bresp;
    rvalid_sample = axi_rvalid;
    rresp_sample = axi_rresp;
    rdata_sample = axi_rdata;

    // check that the slave's outputs move only at the bench's clk_t2 edges
    if (cycle % 2 == 0) begin
      outputs_at_edge = axi_outputs();
    end else if (cycle > START_RELEASE && axi_outputs() != outputs_at_edge) begin
      fail("axi: slave outputs changed between clk_t2 edges");
    end
  endtask

  // wait for the drive time after the next clk_core edge
  task automatic step();
    @(tick);
  endtask

  // wait for the drive time after the next clk_t2 edge
  task automatic next_t2();
    do begin
      @(tick);
    end while (cycle % 2 != 0);
  endtask

  // write with both valid signals together, and expect OKAY
  task automatic write(input logic [15:0] addr, input logic [31:0] data);
    int unsigned start;
    bit          address_taken;
    bit          data_taken;
    if (cycle % 2 != 0) next_t2();
    start = cycle;
    address_taken = 1'b0;
    data_taken = 1'b0;
    axi_awaddr = addr;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    while (!(address_taken && data_taken)) begin
      next_t2();
      if (axi_awvalid && awready_sample) begin
        address_taken = 1'b1;
        axi_awvalid = 1'b0;
      end
      if (axi_wvalid && wready_sample) begin
        data_taken = 1'b1;
        axi_wvalid = 1'b0;
      end
      if (cycle - start > ACCESS_TIMEOUT) fail($sformatf("axi: write of %h not taken", addr));
    end
    outstanding = WRITE;
    axi_bready = 1'b1;
    do begin
      next_t2();
      if (cycle - start > ACCESS_TIMEOUT) fail($sformatf("axi: write of %h not answered", addr));
    end while (!bvalid_sample);
    axi_bready = 1'b0;
    outstanding = NONE;
    if (bresp_sample != OKAY) begin
      fail($sformatf("axi: write of %h to %h answered %0d, expected OKAY", data, addr, bresp_sample));
    end
    $display("edge %0d: wrote %h to %h", cycle, data, addr);
  endtask

  // read and expect OKAY with the given data
  task automatic read(input logic [15:0] addr, input logic [31:0] expected);
    int unsigned start;
    if (cycle % 2 != 0) next_t2();
    start = cycle;
    axi_araddr = addr;
    axi_arvalid = 1'b1;
    do begin
      next_t2();
      if (cycle - start > ACCESS_TIMEOUT) fail($sformatf("axi: read of %h not taken", addr));
    end while (!arready_sample);
    read_taken_edge = cycle;
    axi_arvalid = 1'b0;
    outstanding = READ;
    axi_rready = 1'b1;
    do begin
      next_t2();
      if (cycle - start > ACCESS_TIMEOUT) fail($sformatf("axi: read of %h not answered", addr));
    end while (!rvalid_sample);
    axi_rready = 1'b0;
    outstanding = NONE;
    if (rresp_sample != OKAY || rdata_sample != expected) begin
      fail($sformatf("axi: read of %h answered %0d with %h, expected OKAY with %h",
                     addr, rresp_sample, rdata_sample, expected));
    end
    $display("edge %0d: read %h from %h", cycle, rdata_sample, addr);
  endtask

  // An AXI master in reset drops its valid and ready signals. The qualified
  // signals take values that point at other registers, so that a slave that
  // takes them shows it.
  task automatic master_reset();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    axi_awaddr = RESET_AWADDR;
    axi_wdata = RESET_WDATA;
    axi_wstrb = 4'hF;
    axi_araddr = RESET_ARADDR;
    outstanding = NONE;
    $display("edge %0d: master in reset", cycle);
  endtask

  // Assert rst_axi_n just after the next clk_core edge and release it just
  // before the edge RESET_LOW cycles later. A pulse of the minimum length
  // whose ends lie that close to two clk_t2 edges may be taken by the
  // synchronizer's first flop at the three edges between them alone, because
  // a flop that samples a changing input can settle either way. The pulse
  // ends 2 ps short so that the zero-delay simulation gives that outcome.
  task automatic pulse_at_edges();
    @(posedge clk_core);
    #(EDGE_GAP_NS);
    rst_axi_n = 1'b0;
    repeat (RESET_LOW - 1) @(posedge clk_core);
    @(negedge clk_core);
    #(2.0 * quarter_ns - EDGE_GAP_NS);
    rst_axi_n = 1'b1;
  endtask

  // Present one access just after a clk_t2 edge E and assert rst_axi_n for
  // the minimum time so that it falls before edge E + fall_edge. The master
  // enters its own reset at once (master_edges 0) or at its first or second
  // clk_t2 edge in reset. With at_edges set, each end of the pulse lies
  // EDGE_GAP_NS from a clock edge instead of at the drive time. Returns
  // whether the access was transferred.
  task automatic cut_off(input bit is_write, input logic [15:0] addr, input logic [31:0] data,
                         input int fall_edge, input int master_edges, input bit at_edges,
                         output bit transferred, output bit ready_seen);
    int          stop_edge;
    int          edges_in_reset;
    bit          in_reset;
    string       kind;
    kind = is_write ? "write" : "read";
    transferred = 1'b0;
    ready_seen = 1'b0;
    in_reset = 1'b0;
    edges_in_reset = 0;
    stop_edge = -1;

    // present the access after E
    next_t2();
    if (is_write) begin
      axi_awaddr = addr;
      axi_wdata = data;
      axi_wstrb = 4'hF;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
    end else begin
      axi_araddr = addr;
      axi_arvalid = 1'b1;
    end
    $display("edge %0d: E, %s of %h presented, rst_axi_n falls before E+%0d", cycle, kind, addr, fall_edge);

    if (at_edges && fall_edge < 2) begin
      fail("setup: a pulse at the edges needs fall 2 or later");
    end

    for (int offset = 0; offset <= fall_edge + RESET_LOW - 1; offset++) begin
      if (offset > 0) step();

      // start the pulse beside the coming edge
      if (at_edges && offset == fall_edge - 2) begin
        fork
          pulse_at_edges();
        join_none
      end

      // handshake at a clk_t2 edge, then the master's own reset
      if (offset > 0 && offset % 2 == 0) begin
        if (is_write) begin
          ready_seen |= awready_sample && wready_sample;
          if (axi_awvalid && axi_wvalid && awready_sample && wready_sample) begin
            transferred = 1'b1;
            $display("edge %0d: E+%0d, write transferred", cycle, offset);
          end else if ((axi_awvalid && awready_sample) || (axi_wvalid && wready_sample)) begin
            fail("setup: address and data of the write taken at different edges");
          end
        end else begin
          ready_seen |= arready_sample;
          if (axi_arvalid && arready_sample) begin
            transferred = 1'b1;
            $display("edge %0d: E+%0d, read transferred", cycle, offset);
          end
        end
        if (in_reset) begin
          edges_in_reset++;
          if (edges_in_reset == master_edges) begin
            master_reset();
            stop_edge = offset;
          end
        end
        if (transferred && stop_edge < 0) begin
          fail("setup: access transferred before the master's reset");
        end
      end

      // assert rst_axi_n
      if (offset == fall_edge - 1) begin
        if (!at_edges) rst_axi_n = 1'b0;
        in_reset = 1'b1;
        $display("edge %0d: rst_axi_n falls", cycle);
        if (master_edges == 0) begin
          master_reset();
          stop_edge = offset;
        end
      end

      // Release rst_axi_n after the minimum time. The slave is in reset
      // before the edge that takes the release, so from the next clk_t2
      // edge on RVALID and BVALID may rise only for an access taken since.
      if (offset == fall_edge + RESET_LOW - 1) begin
        rst_axi_n = 1'b1;
        quiet_until = cycle + RESPONSE_QUIET;
        $display("edge %0d: rst_axi_n rises", cycle);
      end
    end
    if (stop_edge < 0) begin
      fail("setup: the master never entered its reset");
    end
  endtask

  // change the radio time just after a clk_t4 edge
  task automatic set_time(input logic [63:0] value);
    do begin
      @(tick);
    end while (cycle % 4 != 0);
    rt_time = value;
  endtask

  // settle the registers that the cases look at
  task automatic load_registers();
    write(EARLY0, EARLY0_VALUE);
    write(LATE0, LATE0_VALUE);
    write(EARLY1, EARLY1_VALUE);
    write(LOOKUP0_7, LOOKUP_VALUE);
    read(EARLY0, EARLY0_VALUE);
    read(LATE0, LATE0_VALUE);
    read(EARLY1, EARLY1_VALUE);
    read(LOOKUP0_7, LOOKUP_VALUE);
  endtask

  // rst_axi_n after a transfer: the first access must get its own answer
  task automatic stale_answer(input bit is_write);
    bit transferred;
    bit ready_seen;
    repeat (4) next_t2();
    if (is_write) begin
      cut_off(1'b1, LOOKUP0_7, CUT_DATA, fall, 2, 1'b0, transferred, ready_seen);
    end else begin
      cut_off(1'b0, LATE0, 32'd0, fall, 2, 1'b0, transferred, ready_seen);
    end
    if (!transferred) begin
      fail("setup: the access was not transferred at E+4");
    end

    // read as soon as the master is out of reset
    next_t2();
    read(EARLY0, EARLY0_VALUE);
    read(LATE0, LATE0_VALUE);
    read(RT_HIGH, TIME_BEFORE[63:32]);
  endtask

  // rst_axi_n taken at the fewest clk_t2 edges, the first of them the edge of
  // the transfer: the first access to the same port must get its own answer
  // The abandoned access still reaches port 0, and its answer arrives 4
  // clk_core edges before the next access starts to wait for its own.
  task automatic stale_at_edges(input bit is_write);
    bit          transferred;
    bit          ready_seen;
    int unsigned release_edge;
    repeat (4) next_t2();
    if (is_write) begin
      cut_off(1'b1, LOOKUP0_7, CUT_DATA, fall, 1, 1'b1, transferred, ready_seen);
    end else begin
      cut_off(1'b0, LATE0, 32'd0, fall, 1, 1'b1, transferred, ready_seen);
    end
    if (!transferred) begin
      fail("setup: the access was not transferred at E+4");
    end

    // read at once, and check when the slave takes it
    // The synchronizer takes the release at release_edge, so the slave
    // raises ARREADY two clk_t2 edges later and the read is taken at the
    // clk_t2 edge after that.
    release_edge = cycle;
    read(EARLY0, EARLY0_VALUE);
    if (read_taken_edge != release_edge + 6) begin
      fail($sformatf("axi: first read taken at edge %0d, expected %0d", read_taken_edge, release_edge + 6));
    end
    read(LATE0, LATE0_VALUE);
    read(RT_HIGH, TIME_BEFORE[63:32]);
  endtask

  // rst_axi_n with ready high and valid low: nothing may be transferred or sent on
  task automatic no_transfer(input int kind, input int master_edges);
    bit transferred;
    bit ready_seen;
    repeat (4) next_t2();
    case (kind)
      PRESENT_WRITE:  cut_off(1'b1, LATE0, CUT_DATA, fall, master_edges, 1'b0, transferred, ready_seen);
      PRESENT_LOOKUP: cut_off(1'b1, LOOKUP0_7, CUT_DATA, fall, master_edges, 1'b0, transferred, ready_seen);
      default:        cut_off(1'b0, LATE0, 32'd0, fall, master_edges, 1'b0, transferred, ready_seen);
    endcase
    if (transferred) begin
      fail("setup: the access was transferred");
    end
    if (!ready_seen) begin
      fail("setup: the slave's ready never rose for the presented access");
    end

    // read back after the settling time
    repeat (SETTLE) step();
    next_t2();
    read(EARLY1, EARLY1_VALUE);
    read(LATE0, LATE0_VALUE);
    read(LOOKUP0_7, LOOKUP_VALUE);
    read(RT_HIGH, TIME_BEFORE[63:32]);
  endtask

  initial begin : sequencer
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    div_sync = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rt_time = TIME_BEFORE;
    rx_data = '0;
    rx_valid = 1'b0;
    rx_sop = 1'b0;
    rx_eop = 1'b0;
    rx_empty = '0;
    rx_err = 1'b0;
    evt_ready = 1'b1;
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    outstanding = NONE;
    quiet_until = START_RELEASE + RESPONSE_QUIET;
    outputs_at_edge = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "stale_read";
    end
    if (!$value$plusargs("fall=%d", fall)) begin
      fall = 1;
    end

    // release both resets, then load through the first accesses
    step();
    $display("run %s, rst_axi_n falls before E+%0d, clk_core period %0.4f ns", test_name, fall, period_ns);
    while (cycle < START_RELEASE - 1) step();
    @(posedge clk_core);
    #(0.1);
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    $display("edge %0d: resets released", cycle);
    next_t2();
    load_registers();

    // capture the radio time, then move it on, so RT_HIGH keeps the earlier value
    read(RT_LOW, TIME_BEFORE[31:0]);
    set_time(TIME_AFTER);
    repeat (8) step();
    read(RT_HIGH, TIME_BEFORE[63:32]);

    case (test_name)
      "stale_read":           stale_answer(1'b0);
      "stale_write":          stale_answer(1'b1);
      "stale_at_edges_read":  stale_at_edges(1'b0);
      "stale_at_edges_write": stale_at_edges(1'b1);
      "no_transfer_write":    no_transfer(PRESENT_WRITE, 0);
      "no_transfer_sync":     no_transfer(PRESENT_WRITE, 1);
      "no_transfer_lookup":   no_transfer(PRESENT_LOOKUP, 0);
      "no_transfer_read":     no_transfer(PRESENT_READ, 0);
      default:                fail($sformatf("unknown test %s", test_name));
    endcase

    $display("run %s done at clk_core edge %0d", test_name, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
