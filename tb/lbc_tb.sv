// Gilgit-LBC top-level testbench

`timescale 1ns/1ps

module lbc_tb;

  // program opcodes
  localparam logic [7:0] OP_END       = 8'h00;
  localparam logic [7:0] OP_FRAME     = 8'h01;
  localparam logic [7:0] OP_ALT       = 8'h02;
  localparam logic [7:0] OP_PLAY      = 8'h03;
  localparam logic [7:0] OP_IDLE      = 8'h04;
  localparam logic [7:0] OP_WAIT      = 8'h05;
  localparam logic [7:0] OP_AXI_WRITE = 8'h06;
  localparam logic [7:0] OP_AXI_READ  = 8'h07;
  localparam logic [7:0] OP_AXI_SYNC  = 8'h08;
  localparam logic [7:0] OP_RT        = 8'h09;
  localparam logic [7:0] OP_EVT_READY = 8'h0A;
  localparam logic [7:0] OP_EVT       = 8'h0B;
  localparam logic [7:0] OP_EVT_WAIT  = 8'h0C;
  localparam logic [7:0] OP_DIV_SYNC  = 8'h0D;
  localparam logic [7:0] OP_RESET     = 8'h0E;
  localparam logic [7:0] OP_LABEL     = 8'h0F;
  localparam logic [7:0] OP_START     = 8'h10;
  localparam logic [7:0] OP_REPEAT    = 8'h11;

  // response policies
  localparam logic [1:0] POLICY_EXACT     = 2'd0;
  localparam logic [1:0] POLICY_CUT_OFF   = 2'd1;
  localparam logic [1:0] POLICY_ABANDONED = 2'd2;
  localparam logic [1:0] POLICY_EITHER    = 2'd3;

  localparam int PROGRAM_DEPTH = 16384;
  localparam int LATENCY       = 22;
  localparam int READY_FALL    = 24;
  localparam int TABLE_CLEAR   = 128;
  localparam int READY_RISE    = 400;
  localparam int AXI_QUIET     = 8;
  localparam int AXI_TIMEOUT   = 2000;
  localparam int IDLE_TIMEOUT  = 20000;
  localparam int EVT_TIMEOUT   = 4000;
  localparam int WATCHDOG      = 400000;
  localparam int unsigned NEVER = 32'hFFFF_FFFF;
  localparam logic [31:0] ORPHAN_VERDICT = 32'h3E00_0000;

  // program line of a frame
  typedef struct packed {
    logic [7:0]  opcode;
    logic [1:0]  port;
    logic [11:0] gap;
    logic [3:0]  words;
    logic        no_sop;
    logic        no_eop;
    logic        err;
    logic        bubble;
    logic [4:0]  empty;
    logic [1:0]  format;
    logic        vlan;
    logic [3:0]  revision;
    logic [7:0]  msg_type;
    logic [15:0] ident;
    logic [7:0]  seq;
    logic        ebit;
    logic [6:0]  subseq;
    logic [7:0]  frame_id;
    logic [3:0]  subframe;
    logic [5:0]  slot;
    logic [5:0]  symbol;
    logic        fence;
    logic [4:0]  reserved;
    logic [31:0] verdict;
  } frame_line_t;

  // program line of a register access
  typedef struct packed {
    logic [7:0]  opcode;
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [1:0]  resp;
    logic [1:0]  policy;
    logic [3:0]  order;
    logic [3:0]  delay;
    logic        nonblocking;
    logic [6:0]  reserved;
    logic [31:0] mask;
    logic [31:0] alternate;
  } axi_line_t;

  typedef struct packed {
    frame_line_t line;
    logic [31:0] alt;
    logic [31:0] epoch;
  } frame_t;

  typedef struct packed {
    logic [255:0] data;
    logic         sop;
    logic         eop;
    logic         err;
    logic [4:0]   empty;
    logic [31:0]  verdict;
    logic [31:0]  epoch;
    logic [31:0]  take;
  } word_t;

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
    .rx0_data     (rx_data[0]),
    .rx0_valid    (rx_valid[0]),
    .rx0_sop      (rx_sop[0]),
    .rx0_eop      (rx_eop[0]),
    .rx0_empty    (rx_empty[0]),
    .rx0_err      (rx_err[0]),
    .rx0_ready    (rx_ready[0]),
    .rx1_data     (rx_data[1]),
    .rx1_valid    (rx_valid[1]),
    .rx1_sop      (rx_sop[1]),
    .rx1_eop      (rx_eop[1]),
    .rx1_empty    (rx_empty[1]),
    .rx1_err      (rx_err[1]),
    .rx1_ready    (rx_ready[1]),
    .rx2_data     (rx_data[2]),
    .rx2_valid    (rx_valid[2]),
    .rx2_sop      (rx_sop[2]),
    .rx2_eop      (rx_eop[2]),
    .rx2_empty    (rx_empty[2]),
    .rx2_err      (rx_err[2]),
    .rx2_ready    (rx_ready[2]),
    .rx3_data     (rx_data[3]),
    .rx3_valid    (rx_valid[3]),
    .rx3_sop      (rx_sop[3]),
    .rx3_eop      (rx_eop[3]),
    .rx3_empty    (rx_empty[3]),
    .rx3_err      (rx_err[3]),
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

  // run control
  real         period_ns;
  real         quarter_ns;
  int unsigned cycle;
  event        tick;
  string       test_name;
  int          seed;
  logic [143:0] program_memory [PROGRAM_DEPTH];
  int          program_counter;
  logic [31:0] filler_state;
  bit          checks_on;
  int unsigned checks_from;

  // resets and their quiet windows
  int unsigned quiet_from;
  int unsigned quiet_until;
  int unsigned ready_deadline;
  int unsigned axi_quiet_from;
  int unsigned axi_quiet_until;
  int unsigned axi_release_cycle;
  int unsigned reset_cycles [$];
  bit          ready_up [4];
  bit          port_started [4];
  bit          fall_pending [4];
  int unsigned epoch;
  bit          epoch_pending;

  // clock phase pulses and radio time
  bit          div_sync_on;
  int unsigned div_phase;
  bit          phase_move;
  int unsigned phase_next;
  bit          extra_pending;
  logic [5:0]  extra_offset;
  logic [63:0] rt_value;
  logic [31:0] rt_step;
  bit          rt_load;

  // ingress drivers
  localparam int STATE_NEW   = 0;
  localparam int STATE_GAP   = 1;
  localparam int STATE_WORDS = 2;
  frame_t      pending_frames [4][$];
  frame_t      active_frames [4][$];
  logic [31:0] next_alt;
  bit          next_alt_given;
  bit          driving [4];
  int unsigned drive_start [4];
  int          drive_state [4];
  int          gap_left [4];
  int          word_index [4];
  bit          bubble_done [4];
  bit          stop_driving [4];
  bit          stop_armed [4];
  bit          presenting [4];
  word_t       presented [4];
  logic [31:0] presented_verdict [4];
  logic [31:0] presented_alt [4];
  logic [31:0] presented_epoch [4];
  logic [3:0]  ready_sample;
  int unsigned last_progress;

  // egress checking
  word_t       expected_words [4][$];
  int unsigned tx_epoch [4];
  bit          tx_in_frame [4];
  logic [31:0] tx_frame_verdict [4];
  bit          tx_frame_checked [4];
  bit          tx_suppress [4];
  logic [296:0] tx_held [4];
  int unsigned verdicts_checked [4];
  int unsigned words_checked [4];
  bit          segment_open [4];
  int unsigned segment_first [4];
  int unsigned segment_last [4];
  longint unsigned active_cycles [4];
  int          latency_min;
  realtime     traffic_start_ns;
  realtime     traffic_end_ns;
  int          latency_max;
  int          port_latency_min [4];
  int          port_latency_max [4];

  // register access master
  bit          axi_active;
  bit          axi_abandoned;
  axi_line_t   axi_op;
  bit          axi_write_op;
  bit          axi_aw_done;
  bit          axi_w_done;
  bit          axi_ar_done;
  bit          axi_address_done;
  int unsigned axi_address_cycle;
  int unsigned axi_issue_cycle;
  int          axi_delay_left;
  int          axi_edges;
  bit          axi_r_hold;
  bit          axi_b_hold;
  logic [33:0] axi_r_held;
  logic [1:0]  axi_b_held;
  logic        awready_sample;
  logic        wready_sample;
  logic        arready_sample;
  logic        bvalid_sample;
  logic [1:0]  bresp_sample;
  logic        rvalid_sample;
  logic [1:0]  rresp_sample;
  logic [31:0] rdata_sample;
  int unsigned cut_reads;
  int unsigned cut_reads_slverr;
  int unsigned cut_writes;
  int unsigned cut_writes_slverr;
  int unsigned accesses;
  int unsigned words_dropped;
  int unsigned access_min;
  int unsigned access_max;
  int unsigned frames_after_reset;
  int unsigned orphans_checked;

  // event records
  logic [127:0] expected_records [$];
  bit           evt_ready_next;
  bit           evt_hold;
  logic [127:0] evt_held;
  logic         evt_valid_sample;
  logic [127:0] evt_data_sample;
  int unsigned  records_checked;

  // stop with a reason
  task automatic fail(input string reason);
    $display("BENCH FAIL %s (clk_core edge %0d, %0t)", reason, cycle, $time);
    $error("%s", reason);
    $finish;
  endtask

  function automatic logic [31:0] next_filler();
    filler_state ^= filler_state << 13;
    filler_state ^= filler_state >> 17;
    filler_state ^= filler_state << 5;
    return filler_state;
  endfunction

  function automatic logic [255:0] filler_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32 * i +: 32] = next_filler();
    end
    return word;
  endfunction

  function automatic logic [255:0] put_byte(input logic [255:0] word, input int index, input logic [7:0] value);
    word[255 - 8 * index -: 8] = value;
    return word;
  endfunction

  function automatic logic [7:0] get_byte(input logic [255:0] word, input int index);
    return word[255 - 8 * index -: 8];
  endfunction

  // first word of a frame from its program line
  function automatic logic [255:0] header_word(input frame_line_t frame, input logic [255:0] filler);
    logic [255:0] word;
    logic [15:0]  ethertype;
    logic [7:0]   low;
    int           offset;
    word = filler;
    offset = frame.vlan ? 4 : 0;
    if (frame.vlan) begin
      word = put_byte(word, 12, 8'h81);
      word = put_byte(word, 13, 8'h00);
    end
    case (frame.format)
      2'd0:    ethertype = 16'hAEFE;
      2'd1:    ethertype = 16'hFC3D;
      default: ethertype = frame.ident;
    endcase
    word = put_byte(word, 12 + offset, ethertype[15:8]);
    word = put_byte(word, 13 + offset, ethertype[7:0]);
    if (frame.format == 2'd0) begin
      low = get_byte(word, 14 + offset);
      word = put_byte(word, 14 + offset, {frame.revision, low[3:0]});
      word = put_byte(word, 15 + offset, frame.msg_type);
      word = put_byte(word, 18 + offset, frame.ident[15:8]);
      word = put_byte(word, 19 + offset, frame.ident[7:0]);
      word = put_byte(word, 20 + offset, frame.seq);
      word = put_byte(word, 21 + offset, {frame.ebit, frame.subseq});
      word = put_byte(word, 23 + offset, frame.frame_id);
      word = put_byte(word, 24 + offset, {frame.subframe, frame.slot[5:2]});
      word = put_byte(word, 25 + offset, {frame.slot[1:0], frame.symbol});
    end else if (frame.format == 2'd1) begin
      word = put_byte(word, 14 + offset, frame.msg_type);
      word = put_byte(word, 15 + offset, frame.ident[15:8]);
      word = put_byte(word, 18 + offset, frame.seq);
      word = put_byte(word, 19 + offset, frame.frame_id);
      word = put_byte(word, 20 + offset, {frame.subframe, frame.slot[5:2]});
      word = put_byte(word, 21 + offset, {frame.slot[1:0], frame.symbol});
    end
    return word;
  endfunction

  // a verdict that leaves after rst_n asserts may lack its response
  function automatic bit disturbed(input word_t word);
    foreach (reset_cycles[i]) begin
      if (reset_cycles[i] + READY_FALL >= word.take && reset_cycles[i] <= cycle) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // clk_core count since the divider phase, modulo 64
  function automatic int unsigned count_of(input int unsigned edge_cycle);
    return (edge_cycle + 64 - div_phase) % 64;
  endfunction

  // clk_core; read the period here so that no other block has to run first
  initial begin : clock_generator
    real half_ns;
    if (!$value$plusargs("period_ns=%f", half_ns)) begin
      half_ns = 0.8889;
    end
    half_ns = half_ns / 2.0;
    clk_core = 1'b0;
    forever begin
      #(half_ns);
      clk_core = ~clk_core;
    end
  end

  // drive a quarter period after each edge, sample a quarter period before the next
  initial begin : clock_tick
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

  task automatic after_edge();
    if (cycle > WATCHDOG) begin
      fail("watchdog: run too long");
    end
    drive_div_sync();
    if (count_of(cycle) % 2 == 0) begin
      for (int p = 0; p < 4; p++) begin
        port_edge(p);
      end
      axi_edge();
    end
    if (count_of(cycle) % 4 == 0) begin
      evt_edge();
      if (rt_load) begin
        rt_time = rt_value;
        rt_load = 1'b0;
      end else begin
        rt_time = rt_time + {32'd0, rt_step};
      end
    end
  endtask

  // A moved phase takes effect with its first pulse. Nothing is driven or
  // expected in that clk_p2 cycle, because the block is in reset.
  task automatic drive_div_sync();
    int unsigned next;
    next = cycle + 1;
    if (phase_move) begin
      div_sync = div_sync_on && (next % 64 == phase_next);
      if (div_sync) begin
        div_phase = phase_next;
        phase_move = 1'b0;
        $display("div_sync moved to clk_core edge %0d, phase %0d of 64", next, div_phase);
      end
    end else begin
      div_sync = div_sync_on && (count_of(next) == 0);
    end
    if (extra_pending && count_of(next) == extra_offset) begin
      div_sync = 1'b1;
      extra_pending = 1'b0;
    end
  endtask

  // words taken after a reset and its table clear belong to a new epoch
  function automatic void settle_epoch();
    if (epoch_pending && cycle > quiet_until) begin
      epoch++;
      epoch_pending = 1'b0;
    end
  endfunction

  // ingress port at a clk_p2 edge
  task automatic port_edge(input int p);
    word_t word;

    // like a MAC shell, finish the frame in hand once ready falls and start no other
    if (stop_armed[p] && !ready_sample[p]) begin
      stop_driving[p] = 1'b1;
      stop_armed[p] = 1'b0;
    end
    if (presenting[p] && ready_sample[p]) begin
      settle_epoch();
      word = presented[p];
      word.take = cycle;
      word.epoch = epoch;
      word.verdict = 32'd0;
      if (word.sop && epoch != presented_epoch[p]) begin
        word.verdict = presented_alt[p];
        frames_after_reset++;
      end else if (word.sop) begin
        word.verdict = presented_verdict[p];
      end
      expected_words[p].push_back(word);
      presenting[p] = 1'b0;
      if (!segment_open[p]) begin
        segment_open[p] = 1'b1;
        segment_first[p] = cycle;
      end
      segment_last[p] = cycle;
      last_progress = cycle;
      if (traffic_start_ns == 0) traffic_start_ns = $realtime;
      traffic_end_ns = $realtime;
    end
    if (!presenting[p]) begin
      choose_word(p, cycle + 2);
    end
    if (presenting[p]) begin
      rx_valid[p] = 1'b1;
      rx_data[p] = presented[p].data;
      rx_sop[p] = presented[p].sop;
      rx_eop[p] = presented[p].eop;
      rx_empty[p] = presented[p].empty;
      rx_err[p] = presented[p].err;
    end else begin
      rx_valid[p] = 1'b0;
      rx_data[p] = filler_word();
      {rx_sop[p], rx_eop[p], rx_err[p], rx_empty[p]} = next_filler();
    end
  endtask

  task automatic choose_word(input int p, input int unsigned edge_cycle);
    frame_t head;
    word_t  word;
    if (!driving[p] || edge_cycle < drive_start[p]) begin
      return;
    end
    for (int step = 0; step < 4; step++) begin
      if (active_frames[p].size() == 0) begin
        driving[p] = 1'b0;
        return;
      end
      head = active_frames[p][0];
      if (drive_state[p] == STATE_NEW) begin
        gap_left[p] = int'(head.line.gap);
        drive_state[p] = STATE_GAP;
      end else if (drive_state[p] == STATE_GAP) begin
        if (gap_left[p] > 0) begin
          gap_left[p]--;
          return;
        end
        if (stop_driving[p]) begin
          active_frames[p].delete();
          driving[p] = 1'b0;
          return;
        end
        drive_state[p] = STATE_WORDS;
        word_index[p] = 0;
        bubble_done[p] = 1'b0;
      end else begin
        if (word_index[p] == 1 && head.line.bubble && !bubble_done[p]) begin
          bubble_done[p] = 1'b1;
          return;
        end
        if (word_index[p] == 0 && head.line.fence && axi_active) begin
          fail($sformatf("port %0d: register access still in flight when its dependent frame starts", p));
        end
        word.data = (word_index[p] == 0) ? header_word(head.line, filler_word()) : filler_word();
        word.sop = (word_index[p] == 0) && !head.line.no_sop;
        word.eop = (word_index[p] == int'(head.line.words) - 1) && !head.line.no_eop;
        word.empty = word.eop ? head.line.empty : 5'd0;
        word.err = word.eop ? head.line.err : 1'b0;
        word.verdict = 32'd0;
        word.epoch = 32'd0;
        word.take = 32'd0;
        presented[p] = word;
        presented_verdict[p] = head.line.verdict;
        presented_alt[p] = head.alt;
        presented_epoch[p] = head.epoch;
        presenting[p] = 1'b1;
        word_index[p]++;
        if (word_index[p] == int'(head.line.words)) begin
          void'(active_frames[p].pop_front());
          drive_state[p] = STATE_NEW;
        end
        return;
      end
    end
  endtask

  // egress port after a clk_p2 edge
  task automatic check_port(input int p);
    word_t word;
    while (expected_words[p].size() > 0 && expected_words[p][0].take + LATENCY < cycle) begin
      word = expected_words[p].pop_front();
      word_missing(p, word);
    end
    if (expected_words[p].size() > 0 && expected_words[p][0].take + LATENCY == cycle) begin
      word = expected_words[p].pop_front();
      if (tx_valid[p]) begin
        word_leaves(p, word);
      end else begin
        word_missing(p, word);
      end
    end else if (tx_valid[p]) begin
      fail($sformatf("tx%0d: word with no word taken 11 clk_p2 cycles before (sop %0b eop %0b data %h)",
                     p, tx_sop[p], tx_eop[p], tx_data[p][255:192]));
    end else if (port_started[p] && (tx_sop[p] || tx_eop[p] || tx_err[p] || tx_verdict[p] != 32'd0)) begin
      fail($sformatf("tx%0d: cycle with valid low carries sop %0b eop %0b err %0b verdict %h",
                     p, tx_sop[p], tx_eop[p], tx_err[p], tx_verdict[p]));
    end
  endtask

  task automatic word_missing(input int p, input word_t word);
    fail($sformatf("tx%0d: word taken at edge %0d did not leave 11 clk_p2 cycles later", p, word.take));
  endtask

  // The pipeline enters reset at the edge after which rx_ready reads low, so
  // the word that leaves at that edge is the last one, and every word taken up
  // to that edge is discarded.
  task automatic ready_fall(input int p);
    int unsigned discarded;
    if (!fall_pending[p] || rx_ready[p]) begin
      return;
    end
    fall_pending[p] = 1'b0;
    discarded = 0;
    while (expected_words[p].size() > 0 && expected_words[p][0].take <= cycle) begin
      void'(expected_words[p].pop_front());
      discarded++;
    end
    words_dropped += discarded;
    tx_suppress[p] = 1'b1;
    $display("rx%0d_ready fell at clk_core edge %0d, %0d words in flight discarded", p, cycle, discarded);
  endtask

  task automatic word_leaves(input int p, input word_t word);
    logic [31:0] expected;
    bit          unsure;
    bit          checked;
    if (tx_data[p] != word.data || tx_sop[p] != word.sop || tx_eop[p] != word.eop
        || tx_empty[p] != word.empty || tx_err[p] != word.err) begin
      fail($sformatf("tx%0d: word taken at edge %0d left changed (sop %0b/%0b eop %0b/%0b empty %0d/%0d err %0b/%0b data %h/%h)",
                     p, word.take, tx_sop[p], word.sop, tx_eop[p], word.eop, tx_empty[p], word.empty,
                     tx_err[p], word.err, tx_data[p][255:192], word.data[255:192]));
    end
    if ((cycle - word.take) / 2 < latency_min) latency_min = (cycle - word.take) / 2;
    if ((cycle - word.take) / 2 > latency_max) latency_max = (cycle - word.take) / 2;
    if ((cycle - word.take) / 2 < port_latency_min[p]) port_latency_min[p] = (cycle - word.take) / 2;
    if ((cycle - word.take) / 2 > port_latency_max[p]) port_latency_max[p] = (cycle - word.take) / 2;
    words_checked[p]++;
    if (word.epoch != tx_epoch[p]) begin
      tx_epoch[p] = word.epoch;
      tx_in_frame[p] = 1'b0;
      tx_suppress[p] = 1'b0;
    end
    unsure = disturbed(word) || tx_suppress[p];
    if (word.sop) begin
      tx_in_frame[p] = 1'b1;
      tx_frame_verdict[p] = word.verdict;
      tx_frame_checked[p] = !unsure;
    end
    if (word.eop) begin
      expected = tx_in_frame[p] ? tx_frame_verdict[p] : ORPHAN_VERDICT;
      checked = tx_in_frame[p] ? (tx_frame_checked[p] && !unsure) : !unsure;
      if (checked && !tx_in_frame[p]) begin
        orphans_checked++;
      end
      if (checked) begin
        if (tx_verdict[p] != expected) begin
          fail($sformatf("tx%0d: verdict %h, expected %h (end of packet taken at edge %0d)",
                         p, tx_verdict[p], expected, word.take));
        end
        verdicts_checked[p]++;
      end
      tx_in_frame[p] = 1'b0;
    end else if (!unsure && tx_verdict[p] != 32'd0) begin
      fail($sformatf("tx%0d: verdict %h on a word that is not an end of packet", p, tx_verdict[p]));
    end
  endtask

  // register access master at a clk_t2 edge
  task automatic axi_edge();
    bit address_before;
    if (!rst_axi_n) begin
      if (axi_active) begin
        axi_active = 1'b0;
        axi_abandoned = 1'b1;
      end
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      axi_r_hold = 1'b0;
      axi_b_hold = 1'b0;
      return;
    end

    // handshakes at this edge
    address_before = axi_address_done;
    if (axi_active) begin
      if (axi_awvalid && awready_sample) axi_aw_done = 1'b1;
      if (axi_wvalid && wready_sample) axi_w_done = 1'b1;
      if (axi_arvalid && arready_sample) axi_ar_done = 1'b1;
      if (!axi_address_done && (axi_write_op ? (axi_aw_done && axi_w_done) : axi_ar_done)) begin
        axi_address_done = 1'b1;
        axi_address_cycle = cycle;
      end
    end

    // responses; the slave leaves its synchronized reset a few cycles after rst_axi_n rises
    if (checks_on && cycle > axi_release_cycle + AXI_QUIET) begin
      if (axi_b_hold && (!bvalid_sample || bresp_sample != axi_b_held)) begin
        fail("axi: write response changed before it was taken");
      end
      if (axi_r_hold && (!rvalid_sample || {rresp_sample, rdata_sample} != axi_r_held)) begin
        fail("axi: read data changed before it was taken");
      end
      if (axi_active && !address_before && (bvalid_sample || rvalid_sample)) begin
        fail("axi: response before the address phase was accepted");
      end
      if (bvalid_sample && !(axi_active && axi_write_op && address_before)) begin
        fail("axi: write response with no write outstanding");
      end
      if (rvalid_sample && !(axi_active && !axi_write_op && address_before)) begin
        fail("axi: read response with no read outstanding");
      end
    end
    axi_b_hold = bvalid_sample && !axi_bready;
    axi_b_held = bresp_sample;
    axi_r_hold = rvalid_sample && !axi_rready;
    axi_r_held = {rresp_sample, rdata_sample};
    if (axi_active && address_before && axi_write_op && axi_bready && bvalid_sample) begin
      axi_complete(bresp_sample, 32'd0);
    end else if (axi_active && address_before && !axi_write_op && axi_rready && rvalid_sample) begin
      axi_complete(rresp_sample, rdata_sample);
    end
    if ((bvalid_sample || rvalid_sample) && axi_delay_left > 0) begin
      axi_delay_left--;
    end

    // next edge
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    if (axi_active) begin
      axi_edges++;
      if (axi_write_op) begin
        axi_awvalid = !axi_aw_done && (axi_op.order != 4'd2 || axi_edges > 2);
        axi_wvalid = !axi_w_done && (axi_op.order != 4'd1 || axi_edges > 2);
        axi_bready = axi_address_done && axi_delay_left == 0;
      end else begin
        axi_arvalid = !axi_ar_done;
        axi_rready = axi_address_done && axi_delay_left == 0;
      end
    end
  endtask

  task automatic axi_complete(input logic [1:0] resp, input logic [31:0] data);
    bit          good;
    logic [31:0] mask;
    mask = axi_op.mask;
    good = 1'b0;
    if (!axi_write_op && resp == 2'd2 && data != 32'd0) begin
      fail($sformatf("axi: read of %h answered SLVERR with data %h", axi_op.addr, data));
    end
    case (axi_op.policy)
      POLICY_EXACT:
        good = resp == axi_op.resp && (axi_write_op || (data & mask) == (axi_op.data & mask));
      POLICY_CUT_OFF: begin
        good = resp == 2'd2 || (resp == 2'd0 && (axi_write_op || (data & mask) == (axi_op.data & mask)));
        if (axi_write_op) begin
          cut_writes++;
          if (resp == 2'd2) cut_writes_slverr++;
        end else begin
          cut_reads++;
          if (resp == 2'd2) cut_reads_slverr++;
        end
      end
      POLICY_ABANDONED:
        good = 1'b1;
      default:
        good = resp == 2'd0 && ((data & mask) == (axi_op.data & mask) || (data & mask) == (axi_op.alternate & mask));
    endcase
    if (!good) begin
      if (axi_write_op) begin
        fail($sformatf("axi: write of %h to %h answered %0d, expected %0d", axi_op.data, axi_op.addr, resp, axi_op.resp));
      end else begin
        fail($sformatf("axi: read of %h answered %0d with %h, expected %0d with %h (mask %h)",
                       axi_op.addr, resp, data, axi_op.resp, axi_op.data, mask));
      end
    end
    accesses++;
    if (cycle - axi_issue_cycle < access_min) access_min = cycle - axi_issue_cycle;
    if (cycle - axi_issue_cycle > access_max) access_max = cycle - axi_issue_cycle;
    axi_active = 1'b0;
  endtask

  // event records at a clk_t4 edge
  task automatic evt_edge();
    if (checks_on) begin
      if (evt_hold && (!evt_valid_sample || evt_data_sample != evt_held)) begin
        fail("evt: record changed before it was taken");
      end
      if (evt_valid_sample) begin
        if (expected_records.size() == 0) begin
          fail($sformatf("evt: record %h with none expected", evt_data_sample));
        end
        if (evt_data_sample != expected_records[0]) begin
          fail($sformatf("evt: record %h, expected %h", evt_data_sample, expected_records[0]));
        end
        if (evt_ready) begin
          void'(expected_records.pop_front());
          records_checked++;
        end
      end
    end
    evt_hold = evt_valid_sample && !evt_ready;
    evt_held = evt_data_sample;
    evt_ready = evt_ready_next;
  endtask

  // sample a quarter period before each edge
  task automatic before_edge();
    ready_sample = rx_ready;
    awready_sample = axi_awready;
    wready_sample = axi_wready;
    arready_sample = axi_arready;
    bvalid_sample = axi_bvalid;
    bresp_sample = axi_bresp;
    rvalid_sample = axi_rvalid;
    rresp_sample = axi_rresp;
    rdata_sample = axi_rdata;
    evt_valid_sample = evt_valid;
    evt_data_sample = evt_data;
    if (!checks_on && cycle >= checks_from) begin
      checks_on = 1'b1;
    end
    if (!checks_on) begin
      return;
    end

    // ready while the block is in reset, clearing or waiting for the phase
    for (int p = 0; p < 4; p++) begin
      if (!ready_up[p]) begin
        if (rx_ready[p] && cycle >= quiet_from && cycle <= quiet_until) begin
          fail($sformatf("rx%0d_ready high while the block is in reset or clearing its tables", p));
        end else if (rx_ready[p] && cycle > quiet_until) begin
          ready_up[p] = 1'b1;
          port_started[p] = 1'b1;
        end else if (!rx_ready[p] && cycle > ready_deadline) begin
          fail($sformatf("rx%0d_ready still low %0d cycles after reset", p, READY_RISE));
        end
      end else if (!rx_ready[p]) begin
        fail($sformatf("rx%0d_ready low outside reset", p));
      end
    end
    if (cycle >= quiet_from && cycle <= quiet_until && (axi_awready || axi_wready || axi_arready)) begin
      fail("axi: a ready is high while the block is in reset, clearing or waiting for the phase load");
    end
    if (cycle >= axi_quiet_from && cycle <= axi_quiet_until && (axi_bvalid || axi_rvalid)) begin
      fail("axi: a response is valid during the AXI reset");
    end

    if (count_of(cycle) % 2 == 0) begin
      for (int p = 0; p < 4; p++) begin
        check_port(p);
        ready_fall(p);
      end
    end
    for (int p = 0; p < 4; p++) begin
      check_phase(p);
    end
  endtask

  // A partition whose clk_p2 runs in the other phase passes every word check
  // in a zero-delay simulation, so check that the east outputs and rx_ready
  // change at clk_p2 edges only.
  function automatic logic [296:0] port_outputs(input int p);
    return {rx_ready[p], tx_valid[p], tx_sop[p], tx_eop[p], tx_err[p], tx_empty[p], tx_verdict[p], tx_data[p]};
  endfunction

  task automatic check_phase(input int p);
    if (count_of(cycle) % 2 == 0) begin
      tx_held[p] = port_outputs(p);
    end else if (ready_up[p] && port_outputs(p) != tx_held[p]) begin
      fail($sformatf("tx%0d: outputs changed between clk_p2 edges", p));
    end
  endtask

  // wait for the next tick
  task automatic step();
    @(tick);
  endtask

  function automatic bit all_ready();
    return ready_up[0] && ready_up[1] && ready_up[2] && ready_up[3];
  endfunction

  function automatic bit traffic_done();
    for (int p = 0; p < 4; p++) begin
      if (driving[p] || presenting[p] || expected_words[p].size() != 0 || pending_frames[p].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic close_segments();
    for (int p = 0; p < 4; p++) begin
      if (segment_open[p]) begin
        active_cycles[p] += (segment_last[p] - segment_first[p]) / 2 + 1;
        segment_open[p] = 1'b0;
      end
    end
  endtask

  task automatic play();
    int unsigned start;
    int unsigned first_edge;
    start = cycle;
    while (!all_ready()) begin
      step();
      if (cycle - start > READY_RISE + TABLE_CLEAR) begin
        fail("rx_ready did not rise before traffic");
      end
    end
    settle_epoch();
    close_segments();
    first_edge = cycle + 3;
    while (count_of(first_edge) % 4 != 0) first_edge++;
    for (int p = 0; p < 4; p++) begin
      if (pending_frames[p].size() == 0) continue;
      if (driving[p] || presenting[p]) begin
        fail($sformatf("program: port %0d is still busy", p));
      end
      while (pending_frames[p].size() > 0) begin
        frame_t frame;
        frame = pending_frames[p].pop_front();
        frame.epoch = epoch;
        active_frames[p].push_back(frame);
      end
      driving[p] = 1'b1;
      drive_start[p] = first_edge;
      drive_state[p] = STATE_NEW;
      stop_driving[p] = 1'b0;
      stop_armed[p] = 1'b0;
    end
  endtask

  // append the last frames queued on each port again, a whole number of times
  task automatic repeat_frames(input logic [143:0] line);
    int unsigned times;
    int          unit;
    frame_t      unit_frames [$];
    times = line[55:32];
    for (int p = 0; p < 4; p++) begin
      unit = int'(line[8 * p +: 8]);
      if (unit > pending_frames[p].size()) begin
        fail($sformatf("program: port %0d repeats %0d frames of %0d queued", p, unit, pending_frames[p].size()));
      end
      unit_frames.delete();
      for (int i = pending_frames[p].size() - unit; i < pending_frames[p].size(); i++) begin
        unit_frames.push_back(pending_frames[p][i]);
      end
      repeat (times) begin
        foreach (unit_frames[i]) begin
          pending_frames[p].push_back(unit_frames[i]);
        end
      end
    end
    $display("program: %0d more copies of %0d/%0d/%0d/%0d frames", times, line[7:0], line[15:8], line[23:16],
             line[31:24]);
  endtask

  task automatic wait_idle(input int margin);
    int unsigned start;
    start = cycle;
    while (!traffic_done()) begin
      step();
      if (cycle - start > IDLE_TIMEOUT && cycle - last_progress > IDLE_TIMEOUT) begin
        fail("traffic did not drain");
      end
    end
    repeat (margin) step();
  endtask

  task automatic axi_start(input logic [143:0] line);
    if (axi_active) begin
      fail("program: register access while another is in flight");
    end
    axi_op = line;
    axi_write_op = line[143:136] == OP_AXI_WRITE;
    axi_aw_done = 1'b0;
    axi_w_done = 1'b0;
    axi_ar_done = 1'b0;
    axi_address_done = 1'b0;
    axi_delay_left = int'(axi_op.delay);
    axi_edges = 0;
    axi_abandoned = 1'b0;
    axi_issue_cycle = cycle;
    axi_awaddr = axi_op.addr;
    axi_araddr = axi_op.addr;
    axi_wdata = axi_op.data;
    axi_wstrb = axi_op.strobe;
    axi_active = 1'b1;
  endtask

  task automatic axi_wait();
    while (axi_active) begin
      step();
      if (cycle - axi_issue_cycle > AXI_TIMEOUT) begin
        fail($sformatf("axi: access to %h not answered", axi_op.addr));
      end
    end
    if (axi_abandoned && axi_op.policy != POLICY_ABANDONED) begin
      fail($sformatf("axi: access to %h cut off by the AXI reset", axi_op.addr));
    end
  endtask

  // block reset asserted or released
  task automatic core_reset(input bit asserted);
    if (asserted) begin
      reset_cycles.push_back(cycle);
      quiet_from = cycle + READY_FALL;
      quiet_until = NEVER;
      ready_deadline = NEVER;
      epoch_pending = 1'b1;
      evt_hold = 1'b0;
      for (int p = 0; p < 4; p++) begin
        ready_up[p] = 1'b0;
        stop_armed[p] = 1'b1;
        fall_pending[p] = 1'b1;
      end
      if (expected_records.size() != 0) begin
        fail("program: event records outstanding at a block reset");
      end
    end else begin
      quiet_until = cycle + TABLE_CLEAR;
      ready_deadline = cycle + READY_RISE;
    end
  endtask

  task automatic axi_reset(input bit asserted);
    if (asserted) begin
      axi_quiet_from = cycle + AXI_QUIET;
      axi_quiet_until = NEVER;
    end else begin
      axi_quiet_until = cycle;
      axi_release_cycle = cycle;
    end
  endtask

  task automatic apply_reset(input logic [143:0] line);
    logic [1:0]  which;
    int unsigned length;
    int unsigned target;
    real         offset_ns;
    which = line[1:0];
    length = line[15:8];
    offset_ns = real'(line[47:32]) / 1000.0;
    if (line[17:16] == 2'd1) begin
      while (!axi_address_done && axi_active) begin
        step();
        if (cycle - axi_issue_cycle > AXI_TIMEOUT) fail("axi: address phase not accepted");
      end
      target = axi_address_cycle + line[31:24];
    end else if (line[17:16] == 2'd2) begin
      target = cycle + 1;
      while (count_of(target) != line[29:24]) target++;
    end else begin
      target = cycle + 1;
      while (count_of(target) % 4 != line[25:24]) target++;
    end
    if (target <= cycle) target = cycle + 1;
    while (cycle < target - 1) step();
    @(posedge clk_core);
    #(offset_ns);
    if (which[0]) begin
      rst_n = 1'b0;
      core_reset(1'b1);
      if (line[54]) begin
        phase_move = 1'b1;
        phase_next = (div_phase + line[53:48]) % 64;
      end
    end
    if (which[1]) begin
      rst_axi_n = 1'b0;
      axi_reset(1'b1);
    end
    $display("reset %0d asserted at clk_core edge %0d (phase %0d) for %0d cycles", which, cycle, count_of(cycle) % 4, length);
    repeat (length) @(posedge clk_core);
    #(offset_ns);
    if (which[0]) begin
      rst_n = 1'b1;
      core_reset(1'b0);
    end
    if (which[1]) begin
      rst_axi_n = 1'b1;
      axi_reset(1'b0);
    end
    step();
  endtask

  // power-up, both resets and the first phase pulse
  task automatic start_up(input logic [143:0] line);
    bit          late;
    int unsigned release_cycle;
    int unsigned first_pulse;
    late = line[0];
    div_sync_on = !late;
    release_cycle = late ? 40 : 100;
    while (cycle < release_cycle - 1) step();
    @(posedge clk_core);
    #(0.1);
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    if (late) begin
      first_pulse = line[31:16] + 2;
      while (first_pulse % 64 != 0) first_pulse++;
      checks_from = READY_FALL;
      quiet_from = READY_FALL;
      quiet_until = (first_pulse + 3 > release_cycle + TABLE_CLEAR) ? first_pulse + 3 : release_cycle + TABLE_CLEAR;
      ready_deadline = first_pulse + READY_RISE;
      axi_quiet_from = READY_FALL;
      axi_quiet_until = release_cycle;
      fork
        begin
          while (cycle < line[31:16]) step();
          div_sync_on = 1'b1;
          $display("first div_sync at clk_core edge %0d", first_pulse);
        end
      join_none
    end else begin
      checks_from = 80;
      quiet_from = 80;
      quiet_until = release_cycle + TABLE_CLEAR;
      ready_deadline = release_cycle + READY_RISE;
      axi_quiet_from = 80;
      axi_quiet_until = release_cycle;
    end
    step();
  endtask

  task automatic finish_run();
    int unsigned start;
    int unsigned lowest;
    longint unsigned rate;
    wait_idle(64);
    start = cycle;
    while (expected_records.size() != 0) begin
      step();
      if (cycle - start > EVT_TIMEOUT) fail($sformatf("evt: %0d expected records never came", expected_records.size()));
    end
    if (axi_active) fail("axi: access still in flight at the end");
    if (cut_reads != 0 && cut_reads_slverr == 0) fail("axi: no read cut off by rst_n was answered SLVERR");
    if (cut_writes != 0 && cut_writes_slverr == 0) fail("axi: no write cut off by rst_n was answered SLVERR");
    close_segments();
    $display("checked %0d/%0d/%0d/%0d words, %0d/%0d/%0d/%0d verdicts, %0d records, %0d register accesses",
             words_checked[0], words_checked[1], words_checked[2], words_checked[3],
             verdicts_checked[0], verdicts_checked[1], verdicts_checked[2], verdicts_checked[3],
             records_checked, accesses);
    $display("register accesses took %0d to %0d clk_core cycles", access_min, access_max);
    $display("%0d ends of packet without a start, %0d words dropped by resets, %0d frames taken after a reset",
             orphans_checked, words_dropped, frames_after_reset);
    $display("%0d reads cut off by rst_n (%0d SLVERR), %0d writes (%0d SLVERR)",
             cut_reads, cut_reads_slverr, cut_writes, cut_writes_slverr);
    if (test_name == "workload") begin
      lowest = NEVER;
      for (int p = 0; p < 4; p++) begin
        if (active_cycles[p] == 0) fail($sformatf("workload: no traffic on port %0d", p));
        rate = longint'(verdicts_checked[p]) * 1000 / active_cycles[p];
        if (rate < lowest) lowest = int'(rate);
      end
      $display("FIGURE msgs_per_kcycle %0d", lowest);
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE min_latency_cycles %0d", latency_min);
      $display("FIGURE max_latency_cycles %0d", latency_max);
      for (int p = 0; p < 4; p++) begin
        $display("FIGURE min_latency_cycles_port%0d %0d", p, port_latency_min[p]);
        $display("FIGURE max_latency_cycles_port%0d %0d", p, port_latency_max[p]);
      end
      $display("FIGURE traffic_start_ns %0d", longint'(traffic_start_ns));
      $display("FIGURE traffic_end_ns %0d", longint'(traffic_end_ns));
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // program interpreter
  initial begin : sequencer
    logic [143:0] line;
    string        label;
    string        file;

    // quiet inputs and bench state
    cycle = 0;
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    div_sync = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rt_time = '0;
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    evt_ready = 1'b0;
    evt_ready_next = 1'b1;
    for (int p = 0; p < 4; p++) begin
      rx_data[p] = '0;
      rx_empty[p] = '0;
      driving[p] = 1'b0;
      presenting[p] = 1'b0;
      stop_driving[p] = 1'b0;
      stop_armed[p] = 1'b0;
      ready_up[p] = 1'b0;
      port_started[p] = 1'b0;
      fall_pending[p] = 1'b0;
      drive_start[p] = 0;
      drive_state[p] = STATE_NEW;
      gap_left[p] = 0;
      word_index[p] = 0;
      bubble_done[p] = 1'b0;
      tx_epoch[p] = 0;
      tx_in_frame[p] = 1'b0;
      tx_frame_verdict[p] = '0;
      tx_frame_checked[p] = 1'b0;
      tx_suppress[p] = 1'b0;
      verdicts_checked[p] = 0;
      words_checked[p] = 0;
      segment_open[p] = 1'b0;
      segment_first[p] = 0;
      segment_last[p] = 0;
      active_cycles[p] = 0;
      presented_verdict[p] = '0;
      presented_alt[p] = '0;
      presented_epoch[p] = '0;
    end
    rx_valid = '0;
    rx_sop = '0;
    rx_eop = '0;
    rx_err = '0;
    ready_sample = '0;
    last_progress = 0;
    checks_on = 1'b0;
    checks_from = NEVER;
    quiet_from = NEVER;
    quiet_until = NEVER;
    ready_deadline = NEVER;
    axi_quiet_from = NEVER;
    axi_quiet_until = NEVER;
    axi_release_cycle = 0;
    epoch = 0;
    epoch_pending = 1'b0;
    div_sync_on = 1'b0;
    div_phase = 0;
    phase_move = 1'b0;
    phase_next = 0;
    extra_pending = 1'b0;
    extra_offset = '0;
    rt_value = '0;
    rt_step = '0;
    rt_load = 1'b0;
    next_alt = '0;
    next_alt_given = 1'b0;
    axi_active = 1'b0;
    axi_abandoned = 1'b0;
    axi_op = '0;
    axi_write_op = 1'b0;
    axi_aw_done = 1'b0;
    axi_w_done = 1'b0;
    axi_ar_done = 1'b0;
    axi_address_done = 1'b0;
    axi_address_cycle = 0;
    axi_issue_cycle = 0;
    axi_delay_left = 0;
    axi_edges = 0;
    axi_r_hold = 1'b0;
    axi_b_hold = 1'b0;
    axi_r_held = '0;
    axi_b_held = '0;
    awready_sample = 1'b0;
    wready_sample = 1'b0;
    arready_sample = 1'b0;
    bvalid_sample = 1'b0;
    bresp_sample = '0;
    rvalid_sample = 1'b0;
    rresp_sample = '0;
    rdata_sample = '0;
    cut_reads = 0;
    cut_reads_slverr = 0;
    cut_writes = 0;
    cut_writes_slverr = 0;
    accesses = 0;
    words_dropped = 0;
    access_min = NEVER;
    access_max = 0;
    frames_after_reset = 0;
    orphans_checked = 0;
    evt_hold = 1'b0;
    evt_held = '0;
    evt_valid_sample = 1'b0;
    evt_data_sample = '0;
    records_checked = 0;
    latency_min = 1 << 30;
    traffic_start_ns = 0;
    traffic_end_ns = 0;
    latency_max = 0;
    foreach (port_latency_min[p]) begin
      port_latency_min[p] = 1 << 30;
      port_latency_max[p] = 0;
    end

    // run options
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8889;
    end
    quarter_ns = period_ns / 4.0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    file = {"tb/vectors/", test_name, ".hex"};
    if ($value$plusargs("seed=%d", seed)) begin
      file = $sformatf("tb/vectors/%s_%0d.hex", test_name, seed);
    end else begin
      seed = 1;
    end
    filler_state = 32'h9E37_79B9 ^ seed;
    for (int i = 0; i < PROGRAM_DEPTH; i++) begin
      program_memory[i] = '0;
    end
    $readmemh(file, program_memory);
    $display("run %s from %s, clk_core period %0.4f ns", test_name, file, period_ns);
    line = program_memory[0];
    if (line[143:136] != OP_START) begin
      fail($sformatf("no program in %s", file));
    end
    start_up(line);

    program_counter = 1;
    forever begin
      line = program_memory[program_counter];
      program_counter++;
      case (line[143:136])
        OP_END: break;
        OP_FRAME: begin
          frame_t frame;
          frame.line = line;
          frame.alt = next_alt_given ? next_alt : line[31:0];
          frame.epoch = '0;
          next_alt_given = 1'b0;
          pending_frames[line[135:134]].push_back(frame);
        end
        OP_ALT: begin
          next_alt = line[31:0];
          next_alt_given = 1'b1;
        end
        OP_PLAY: play();
        OP_REPEAT: repeat_frames(line);
        OP_IDLE: wait_idle(int'(line[15:0]));
        OP_WAIT: repeat (line[31:0]) step();
        OP_AXI_WRITE, OP_AXI_READ: begin
          axi_start(line);
          if (!line[71]) axi_wait();
        end
        OP_AXI_SYNC: axi_wait();
        OP_RT: begin
          rt_value = line[63:0];
          rt_step = line[95:64];
          rt_load = 1'b1;
        end
        OP_EVT_READY: evt_ready_next = line[0];
        OP_EVT: expected_records.push_back(line[127:0]);
        OP_EVT_WAIT: begin
          int unsigned start;
          start = cycle;
          while (expected_records.size() != 0) begin
            step();
            if (cycle - start > EVT_TIMEOUT) fail($sformatf("evt: %0d expected records never came", expected_records.size()));
          end
        end
        OP_DIV_SYNC: begin
          extra_offset = line[5:0];
          extra_pending = 1'b1;
          while (extra_pending) step();
          $display("div_sync pulse off phase, at count %0d of 64", extra_offset);
        end
        OP_RESET: apply_reset(line);
        OP_LABEL: begin
          label = {label, $sformatf("%s", line[127:0])};
          if (!line[128]) begin
            $display("step %0d: %s", cycle, label);
            label = "";
          end
        end
        default: fail($sformatf("program: unknown line %h at %0d", line, program_counter - 1));
      endcase
    end
    finish_run();
  end

endmodule
