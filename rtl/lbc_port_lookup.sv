// Flow lookup

module lbc_port_lookup #(
  parameter int ENTRIES = 64,
  parameter int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic                   clk_p2,
  input  logic                   reset,
  input  logic                   test_mode,

  // P1 key, compared during P2
  input  logic [17:0]            p1_key,

  // P2 message that requests on a hit
  input  logic                   p2_enable,

  // P3 result
  output logic                   p3_hit,
  output logic [7:0]             p3_flow,
  output logic                   p3_track,
  output logic                   p3_restart,

  // register access, {valid, track, flow, key}
  input  logic [INDEX_WIDTH-1:0] index,
  input  logic                   write_valid,
  input  logic [27:0]            write_data,
  output logic [27:0]            read_data
);

  localparam int LEAVES = 2 ** INDEX_WIDTH;
  localparam int CHOICE_WIDTH = INDEX_WIDTH + 10;

  logic                      reset_q;

  // entry fields
  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0][17:0]  entry_key;
  logic [ENTRIES-1:0]        entry_track;
  logic [ENTRIES-1:0][7:0]   entry_flow;
  logic [ENTRIES-1:0]        entry_restart;

  // second half of a write
  logic                   late_valid;
  logic [INDEX_WIDTH-1:0] late_index;
  logic                   late_track;
  logic [7:0]             late_flow;

  // P2 and P3
  logic [ENTRIES-1:0]      hit;
  logic [2*LEAVES-1:1]     node_hit;
  logic [CHOICE_WIDTH-1:0] node_choice [1:2*LEAVES-1];
  logic [INDEX_WIDTH-1:0]  hit_index;
  logic                    hit_track;
  logic [7:0]              hit_flow;
  logic                    hit_restart;

  // register the clk_core reset request on clk_p2
  always_ff @(posedge clk_p2) begin
    reset_q <= reset;
  end

  // delay flow, track and restart by one clk_p2 cycle after valid and key
  // A message compared against the old key one cycle before the write then
  // still reads the old flow and track in P3, so every message sees an entry
  // either wholly before or wholly after a write.
  always_ff @(posedge clk_p2) begin
    if (reset_q) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= write_valid;
    end
  end

  always_ff @(posedge clk_p2) begin
    late_index <= index;
    late_track <= write_data[26];
    late_flow  <= write_data[25:18];
  end

  // entries, each in two clock-gated groups
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        key_enable;
    logic        key_clock;
    logic        flow_enable;
    logic        flow_clock;
    logic        valid;
    logic [17:0] key;
    logic        track;
    logic [7:0]  flow;
    logic        restart;

    assign key_enable  = reset_q || (write_valid && (index == INDEX_WIDTH'(entry)));
    assign flow_enable = reset_q || (late_valid && (late_index == INDEX_WIDTH'(entry)));

    lbc_clock_gate u_key_gate (
      .clk         (clk_p2),
      .enable      (key_enable),
      .test_enable (test_mode),
      .gated_clk   (key_clock)
    );

    lbc_clock_gate u_flow_gate (
      .clk         (clk_p2),
      .enable      (flow_enable),
      .test_enable (test_mode),
      .gated_clk   (flow_clock)
    );

    always_ff @(posedge key_clock) begin
      if (reset_q) begin
        valid <= 1'b0;
        key   <= '0;
      end else begin
        valid <= write_data[27];
        key   <= write_data[17:0];
      end
    end

    always_ff @(posedge flow_clock) begin
      if (reset_q) begin
        track <= 1'b0;
        flow  <= '0;
      end else begin
        track <= late_track;
        flow  <= late_flow;
      end
    end

    // restart, set by a write and cleared by the first request that hits
    always_ff @(posedge clk_p2) begin
      if (reset_q) begin
        restart <= 1'b0;
      end else if (late_valid && (late_index == INDEX_WIDTH'(entry))) begin
        restart <= 1'b1;
      end else if (p2_enable && node_hit[1] && (hit_index == INDEX_WIDTH'(entry))) begin
        restart <= 1'b0;
      end
    end

    assign entry_valid[entry]   = valid;
    assign entry_key[entry]     = key;
    assign entry_track[entry]   = track;
    assign entry_flow[entry]    = flow;
    assign entry_restart[entry] = restart;

    // P2 compare
    always_ff @(posedge clk_p2) begin
      hit[entry] <= entry_valid[entry] && (entry_key[entry] == p1_key);
    end
  end

  // P3 lowest matching entry, by a tree of two-way choices
  // Each node takes its lower half when that half holds a hit, so the depth
  // grows with the log of the entry count and not with the count.
  always_comb begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      if (leaf < ENTRIES) begin
        node_hit[LEAVES + leaf]    = hit[leaf];
        node_choice[LEAVES + leaf] = {INDEX_WIDTH'(leaf), entry_track[leaf], entry_flow[leaf],
                                      entry_restart[leaf]};
      end else begin
        node_hit[LEAVES + leaf]    = 1'b0;
        node_choice[LEAVES + leaf] = '0;
      end
    end
    for (int node = LEAVES - 1; node >= 1; node--) begin
      node_hit[node]    = node_hit[2*node] || node_hit[2*node + 1];
      node_choice[node] = node_hit[2*node] ? node_choice[2*node] : node_choice[2*node + 1];
    end
  end

  assign {hit_index, hit_track, hit_flow, hit_restart} = node_choice[1];

  always_ff @(posedge clk_p2) begin
    p3_hit     <= node_hit[1];
    p3_flow    <= hit_flow;
    p3_track   <= hit_track;
    p3_restart <= hit_restart;
  end

  // read port
  always_comb begin
    read_data = {entry_valid[index], entry_track[index], entry_flow[index], entry_key[index]};
  end

endmodule
