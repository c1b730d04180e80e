// =============================================================================
// xbar_tb.sv : crossbar and bank testbench, access time and order
// =============================================================================

`timescale 1ns/1ps

module xbar_tb;

  import pdcp_pkg::*;

  localparam int  NUM_WALKERS  = 8;
  localparam int  NUM_MASTERS  = NUM_WALKERS + 2;
  localparam int  ACCESS_LIMIT = 6;
  localparam int  STREAM_COUNT = 600;
  localparam real PERIOD_NS    = 0.9;
  // Arrays of queues are sized to a power of two: Verilator 5.046 loses
  // pushes into such an array of ten.
  localparam int  SLOTS        = 16;

  // ---------------------------------------------------------------------------
  // Crossbar and banks
  // ---------------------------------------------------------------------------

  logic                              clk;
  logic                              rst_n;
  logic                              scan_en;

  logic [NUM_MASTERS-1:0]            m_req_valid;
  logic [NUM_MASTERS-1:0]            m_req_ready;
  logic [NUM_MASTERS-1:0][11:0]      m_req_node;
  logic [NUM_MASTERS-1:0]            m_req_desc;
  logic [NUM_MASTERS-1:0]            m_req_write;
  logic [NUM_MASTERS-1:0][3:0]       m_req_mask;
  logic [NUM_MASTERS-1:0][63:0]      m_req_wdata;
  logic [NUM_MASTERS-1:0][3:0]       m_req_tag;
  logic [NUM_MASTERS-1:0]            m_rsp_valid;
  logic [NUM_MASTERS-1:0]            m_rsp_write;
  logic [NUM_MASTERS-1:0][3:0]       m_rsp_tag;
  logic [NUM_MASTERS-1:0][63:0]      m_rsp_rdata;

  logic [NUM_BANKS-1:0]              b_req_valid;
  logic [NUM_BANKS-1:0][3:0]         b_req_master;
  logic [NUM_BANKS-1:0][3:0]         b_req_tag;
  logic [NUM_BANKS-1:0][8:0]         b_req_index;
  logic [NUM_BANKS-1:0]              b_req_desc;
  logic [NUM_BANKS-1:0]              b_req_write;
  logic [NUM_BANKS-1:0][3:0]         b_req_mask;
  logic [NUM_BANKS-1:0][63:0]        b_req_wdata;
  logic [NUM_BANKS-1:0]              b_rsp_valid;
  logic [NUM_BANKS-1:0][3:0]         b_rsp_master;
  logic [NUM_BANKS-1:0][3:0]         b_rsp_tag;
  logic [NUM_BANKS-1:0]              b_rsp_write;
  logic [NUM_BANKS-1:0][63:0]        b_rsp_rdata;

  node_xbar #(.NUM_WALKERS(NUM_WALKERS)) u_xbar (
    .clk          (clk),
    .rst_n        (rst_n),
    .m_req_valid  (m_req_valid),
    .m_req_ready  (m_req_ready),
    .m_req_node   (m_req_node),
    .m_req_desc   (m_req_desc),
    .m_req_write  (m_req_write),
    .m_req_mask   (m_req_mask),
    .m_req_wdata  (m_req_wdata),
    .m_req_tag    (m_req_tag),
    .m_rsp_valid  (m_rsp_valid),
    .m_rsp_write  (m_rsp_write),
    .m_rsp_tag    (m_rsp_tag),
    .m_rsp_rdata  (m_rsp_rdata),
    .b_req_valid  (b_req_valid),
    .b_req_master (b_req_master),
    .b_req_tag    (b_req_tag),
    .b_req_index  (b_req_index),
    .b_req_desc   (b_req_desc),
    .b_req_write  (b_req_write),
    .b_req_mask   (b_req_mask),
    .b_req_wdata  (b_req_wdata),
    .b_rsp_valid  (b_rsp_valid),
    .b_rsp_master (b_rsp_master),
    .b_rsp_tag    (b_rsp_tag),
    .b_rsp_write  (b_rsp_write),
    .b_rsp_rdata  (b_rsp_rdata)
  );

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    node_bank u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .req_valid  (b_req_valid[b]),
      .req_master (b_req_master[b]),
      .req_tag    (b_req_tag[b]),
      .req_index  (b_req_index[b]),
      .req_desc   (b_req_desc[b]),
      .req_write  (b_req_write[b]),
      .req_mask   (b_req_mask[b]),
      .req_wdata  (b_req_wdata[b]),
      .rsp_valid  (b_rsp_valid[b]),
      .rsp_master (b_rsp_master[b]),
      .rsp_tag    (b_rsp_tag[b]),
      .rsp_write  (b_rsp_write[b]),
      .rsp_rdata  (b_rsp_rdata[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Requests and their expected responses
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [11:0] node;
    logic        desc;
    logic        write;
    logic [3:0]  mask;
    logic [63:0] wdata;
    logic [63:0] expect_data;
    logic        check_data;
  } request_t;

  typedef struct packed {
    logic [3:0]  tag;
    logic        write;
    logic [63:0] expect_data;
    logic        check_data;
    logic [63:0] taken;
    logic [11:0] node;
  } pending_t;

  request_t   queue [SLOTS][$];
  pending_t   pending [SLOTS][$];
  logic [3:0] next_tag [SLOTS];
  bit         live [SLOTS];
  longint     offered [SLOTS];
  longint     cycle;
  int         errors;
  int         served [SLOTS];
  int         worst [SLOTS];
  int         last_latency [SLOTS];
  bit [63:0]  rng;

  // value of every node word as the bench last wrote it
  logic [63:0] memory [2][NUM_BANKS * BANK_NODES];

  function automatic int unsigned random_below(int unsigned limit);
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return (limit == 0) ? 0 : int'(rng[55:24] % limit);
  endfunction

  function automatic bit [63:0] random_word();
    bit [63:0] word;
    word[31:0]  = 32'(random_below(32'hFFFF_FFFF));
    word[63:32] = 32'(random_below(32'hFFFF_FFFF));
    return word;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0t ps, cycle %0d: %s", $time, cycle, text);
    if (errors >= 5) begin
      $display("BENCH FAIL xbar_tb: %0d errors", errors);
      $error("xbar_tb failed");
      $finish;
    end
  endfunction

  function automatic logic [63:0] merge(logic [63:0] old, logic [63:0] data, logic [3:0] mask);
    logic [63:0] word = old;
    if (mask[0]) word[31:0]  = data[31:0];
    if (mask[1]) word[44:32] = data[44:32];
    if (mask[2]) word[57:45] = data[57:45];
    if (mask[3]) word[63:58] = data[63:58];
    return word;
  endfunction

  // The expected read data is fixed when the request is queued, from the
  // writes queued before it by the same master.
  function automatic void add_write(int m, logic [11:0] node, logic desc, logic [63:0] data, logic [3:0] mask);
    request_t request;
    request.node        = node;
    request.desc        = desc;
    request.write       = 1'b1;
    request.mask        = desc ? 4'hF : mask;
    request.wdata       = data;
    request.expect_data = '0;
    request.check_data  = 1'b0;
    memory[desc][node]  = desc ? data : merge(memory[desc][node], data, mask);
    queue[m].push_back(request);
  endfunction

  function automatic void add_read(int m, logic [11:0] node, logic desc, bit check);
    request_t request;
    request.node        = node;
    request.desc        = desc;
    request.write       = 1'b0;
    request.mask        = 4'h0;
    request.wdata       = random_word();
    request.expect_data = memory[desc][node];
    request.check_data  = check;
    queue[m].push_back(request);
  endfunction

  // ---------------------------------------------------------------------------
  // Drive on the falling edge, sample on the rising edge
  // ---------------------------------------------------------------------------

  always @(negedge clk)
    for (int m = 0; m < NUM_MASTERS; m++)
      if (!live[m] && queue[m].size() != 0 && rst_n) begin
        live[m]           = 1;
        offered[m]        = cycle + 1;
        m_req_valid[m]    = 1'b1;
        m_req_node[m]     = queue[m][0].node;
        m_req_desc[m]     = queue[m][0].desc;
        m_req_write[m]    = queue[m][0].write;
        m_req_mask[m]     = queue[m][0].mask;
        m_req_wdata[m]    = queue[m][0].wdata;
        m_req_tag[m]      = next_tag[m];
      end else if (!live[m]) begin
        m_req_valid[m]    = 1'b0;
        m_req_wdata[m]    = random_word();
      end

  logic [NUM_BANKS-1:0] masked_before;
  logic [NUM_BANKS-1:0] masked_two_before;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n) begin
      for (int m = 0; m < NUM_MASTERS; m++) begin
        if (m_rsp_valid[m] === 1'b1) begin
          if (pending[m].size() == 0)
            fail($sformatf("master %0d: response with tag %0d and nothing outstanding", m, m_rsp_tag[m]));
          else begin
            pending_t want;
            int       took;
            want = pending[m].pop_front();
            took = int'(cycle - longint'(want.taken));
            if (m_rsp_tag[m] !== want.tag || m_rsp_write[m] !== want.write)
              fail($sformatf("master %0d: response tag %0d write %b, expected tag %0d write %b (out of order)",
                             m, m_rsp_tag[m], m_rsp_write[m], want.tag, want.write));
            else if (want.check_data && m_rsp_rdata[m] !== want.expect_data)
              fail($sformatf("master %0d: node %h read %h, expected %h", m, want.node, m_rsp_rdata[m],
                             want.expect_data));
            last_latency[m] = took;
            if (took > worst[m])
              worst[m] = took;
            served[m]++;
          end
        end

        if (live[m] && m_req_ready[m] === 1'b1) begin
          request_t request;
          pending_t entry;
          request = queue[m].pop_front();
          entry.tag         = next_tag[m];
          entry.write       = request.write;
          entry.expect_data = request.expect_data;
          entry.check_data  = request.check_data;
          entry.taken       = 64'(offered[m]);
          entry.node        = request.node;
          pending[m].push_back(entry);
          next_tag[m] = next_tag[m] + 4'd1;
          live[m]     = 0;
        end
      end

      // The bank driver must leave two idle cycles after a masked write.
      for (int b = 0; b < NUM_BANKS; b++)
        if ((masked_before[b] || masked_two_before[b]) && b_req_valid[b] === 1'b1)
          fail($sformatf("bank %0d: request %0d or %0d cycles after a masked write", b,
                         masked_before[b] ? 1 : 2, masked_before[b] ? 2 : 1));
      masked_two_before = masked_before;
      for (int b = 0; b < NUM_BANKS; b++)
        masked_before[b] = b_req_valid[b] === 1'b1 && b_req_write[b] && !b_req_desc[b] && b_req_mask[b] != 4'hF;
    end
  end

  // ---------------------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------------------

  function automatic bit all_done();
    for (int m = 0; m < NUM_MASTERS; m++)
      if (queue[m].size() != 0 || pending[m].size() != 0 || live[m])
        return 0;
    return 1;
  endfunction

  task automatic drain(string what, int limit);
    longint start = cycle;
    while (!all_done()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: requests still open after %0d cycles", what, limit));
        return;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  function automatic logic [11:0] node_of(int bank, int index);
    return {3'(bank), 9'(index)};
  endfunction

  // ---------------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    int seed;
    int bank_worst;

    rst_n       = 1'b0;
    scan_en     = 1'b0;
    m_req_valid = '0;
    m_req_node  = '0;
    m_req_desc  = '0;
    m_req_write = '0;
    m_req_mask  = '0;
    m_req_wdata = '0;
    m_req_tag   = '0;
    cycle       = 0;
    errors      = 0;
    masked_before     = '0;
    masked_two_before = '0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    for (int m = 0; m < NUM_MASTERS; m++) begin
      queue[m].delete();
      pending[m].delete();
      next_tag[m]     = '0;
      live[m]         = 0;
      offered[m]      = 0;
      served[m]       = 0;
      worst[m]        = 0;
      last_latency[m] = 0;
    end

    fork
      begin
        #(200_000.0);
        fail("watchdog: run still going after 200 us");
        $display("BENCH FAIL xbar_tb: watchdog");
        $finish;
      end
    join_none

    repeat (8) @(posedge clk);
    #0.2 rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // every word written once, by all masters side by side
    for (int n = 0; n < NUM_BANKS * BANK_NODES; n++) begin
      add_write(n % NUM_MASTERS, 12'(n), 1'b0, random_word(), 4'hF);
      add_write((n + 3) % NUM_MASTERS, 12'(n), 1'b1, random_word(), 4'hF);
    end
    drain("fill", 20000);

    // uncontended access time, one request in flight at a time
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_worst = 0;
      for (int m = 0; m < NUM_MASTERS; m++)
        for (int k = 0; k < 2; k++) begin
          add_read(m, node_of(b, random_below(BANK_NODES)), 1'(k), 1);
          drain("access time", 100);
          if (last_latency[m] > bank_worst)
            bank_worst = last_latency[m];
          if (last_latency[m] > ACCESS_LIMIT)
            fail($sformatf("master %0d to bank %0d: %0d cycles from request to data, %0d at most",
                           m, b, last_latency[m], ACCESS_LIMIT));
        end
      $display("FIGURE bank_access_cycles_%0d %0d", b, bank_worst);
    end

    // a masked write merges its field groups, and the next request waits for it
    for (int b = 0; b < NUM_BANKS; b++)
      for (int mask = 1; mask < 15; mask++) begin
        int node;
        node = node_of(b, random_below(BANK_NODES));
        add_write(b % NUM_MASTERS, 12'(node), 1'b0, random_word(), 4'(mask));
        add_read(b % NUM_MASTERS, 12'(node), 1'b0, 1);
        drain("masked write", 200);
        if (last_latency[b % NUM_MASTERS] > ACCESS_LIMIT)
          fail($sformatf("bank %0d: read behind a masked write took %0d cycles", b, last_latency[b % NUM_MASTERS]));
      end
    for (int m = 0; m < NUM_MASTERS; m++)
      worst[m] = 0;

    // Every master streams reads and writes to random banks. Writes go only
    // to the master's own nodes (index mod 16 = master), so every read of
    // them has one right answer; other nodes are read and left unchanged.
    for (int i = 0; i < STREAM_COUNT; i++)
      for (int m = 0; m < NUM_MASTERS; m++) begin
        int bank;
        int index;
        int other;
        bank  = random_below(NUM_BANKS);
        index = 16 * random_below(BANK_NODES / 16) + m;
        other = 16 * random_below(BANK_NODES / 16) + 10 + random_below(6);
        case (random_below(4))
          0:       add_write(m, node_of(bank, index), 1'(random_below(2)), random_word(), 4'(1 + random_below(15)));
          1:       add_read(m, node_of(bank, index), 1'(random_below(2)), 1);
          2:       add_read(m, node_of(bank, other), 1'(random_below(2)), 1);
          default: add_write(m, node_of(bank, index), 1'(random_below(2)), random_word(), 4'hF);
        endcase
      end
    drain("contention", 50000);

    // every master on one bank at once
    for (int b = 0; b < NUM_BANKS; b++)
      for (int m = 0; m < NUM_MASTERS; m++)
        for (int k = 0; k < 8; k++)
          add_read(m, node_of(b, 16 * random_below(BANK_NODES / 16) + 10 + random_below(6)), 1'(k % 2), 1);
    drain("one bank", 20000);

    for (int m = 0; m < NUM_MASTERS; m++)
      $display("master %0d: %0d responses, worst %0d cycles under contention", m, served[m], worst[m]);
    if (errors != 0) begin
      $display("BENCH FAIL xbar_tb: %0d errors", errors);
      $error("xbar_tb failed");
    end else
      $display("BENCH PASS");
    $finish;
  end

endmodule
