// =============================================================================
// node_allocator.sv : node free lists and ready-pointer queue
// =============================================================================

module node_allocator
  import pdcp_pkg::*;
#(
  parameter int NUM_WALKERS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // state pipeline
  output logic                          alloc_valid,
  output node_ptr_t                     alloc_ptr,
  output logic [4:0]                    alloc_level,
  output logic                          pool_empty,
  input  logic                          alloc_take,
  output logic                          init_done,

  // frees, walkers first, release engine last
  input  logic [NUM_WALKERS:0]          free_valid,
  input  logic [NUM_WALKERS:0][11:0]    free_ptr,
  output logic [NUM_WALKERS:0]          free_ready,

  // node access
  output logic                          node_req_valid,
  input  logic                          node_req_ready,
  output logic [11:0]                   node_req_node,
  output logic                          node_req_desc,
  output logic                          node_req_write,
  output logic [3:0]                    node_req_mask,
  output logic [63:0]                   node_req_wdata,
  output logic [3:0]                    node_req_tag,
  input  logic                          node_rsp_valid,
  input  logic                          node_rsp_write,
  input  logic [3:0]                    node_rsp_tag,
  input  logic [63:0]                   node_rsp_rdata
);

  localparam int NUM_SOURCES = NUM_WALKERS + 1;
  localparam int QUEUE_DEPTH = 16;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // Nodes never handed out are counted by fresh_next, bank in its low bits,
  // so that consecutive nodes fall in different banks. Freed nodes that do not
  // fit in the ready queue are pushed onto the free list of their own bank.
  logic [12:0]      fresh_next;
  logic [7:0][8:0]  list_head;
  logic [7:0]       list_valid;
  logic [7:0]       pop_busy;
  logic [2:0]       pop_pointer;
  logic [4:0]       level;
  logic [3:0]       in_flight;
  logic [3:0]       read_pointer;
  logic [3:0]       write_pointer;
  logic             hold_valid;
  logic [11:0]      hold_ptr;
  logic [NUM_SOURCES-1:0] free_priority;

  logic [11:0] queue [QUEUE_DEPTH];

  // ---------------------------------------------------------------------------
  // Decisions
  // ---------------------------------------------------------------------------

  logic        fresh_any;
  logic        room;
  logic        pop_return;
  logic [2:0]  pop_return_bank;
  logic        hold_to_queue;
  logic        hold_to_list;
  logic        fresh_push;
  logic        pop_issue;
  logic [2:0]  pop_bank;
  logic [7:0]  pop_candidate;
  logic [7:0]  pop_candidate_high;
  logic [7:0]  pop_onehot;
  logic [7:0]  pop_priority;
  logic        request_free;
  logic [2:0]  hold_bank;
  logic        queue_write;
  logic [11:0] queue_data;
  logic [5:0]  committed;

  assign fresh_any       = ~fresh_next[12];
  assign committed       = {1'b0, level} + {2'b0, in_flight};
  assign room            = committed < 6'(QUEUE_DEPTH);
  assign pop_return      = node_rsp_valid & ~node_rsp_write;
  assign pop_return_bank = node_rsp_tag[2:0];
  assign request_free    = ~node_req_valid | node_req_ready;
  assign hold_bank       = hold_ptr[11:9];

  // one queue write and one reservation a cycle
  assign hold_to_queue = hold_valid & room & ~pop_return;
  assign fresh_push    = ~hold_valid & room & ~pop_return & fresh_any;
  assign hold_to_list  = hold_valid & ~room & request_free & ~pop_busy[hold_bank];

  // pop from the lists only once the fresh nodes are gone
  assign pop_candidate      = list_valid & ~pop_busy;
  assign pop_priority       = ~((8'd1 << pop_pointer) - 8'd1);
  assign pop_candidate_high = pop_candidate & pop_priority;
  assign pop_onehot         = (pop_candidate_high != '0)
                            ? (pop_candidate_high & (~pop_candidate_high + 8'd1))
                            : (pop_candidate & (~pop_candidate + 8'd1));
  assign pop_issue          = ~hold_valid & room & ~fresh_any & (pop_candidate != '0) & request_free;

  always_comb begin
    pop_bank = 3'd0;
    for (int b = 0; b < 8; b++)
      if (pop_onehot[b])
        pop_bank = 3'(b);
  end

  always_comb begin
    queue_write = pop_return | hold_to_queue | fresh_push;
    if (pop_return)
      queue_data = {pop_return_bank, list_head[pop_return_bank]};
    else if (hold_to_queue)
      queue_data = hold_ptr;
    else
      queue_data = {fresh_next[2:0], fresh_next[11:3]};
  end

  // ---------------------------------------------------------------------------
  // Free arbitration
  // ---------------------------------------------------------------------------

  logic                   hold_accept;
  logic [NUM_SOURCES-1:0] free_high;
  logic [NUM_SOURCES-1:0] free_grant;
  logic [11:0]            free_selected;

  assign hold_accept = ~hold_valid | hold_to_queue;
  assign free_high   = free_valid & free_priority;
  assign free_grant  = (free_high != '0) ? (free_high & (~free_high + 1'b1))
                                         : (free_valid & (~free_valid + 1'b1));
  assign free_ready  = free_grant & {NUM_SOURCES{hold_accept}};

  always_comb begin
    free_selected = '0;
    for (int k = 0; k < NUM_SOURCES; k++)
      free_selected = free_selected | ({12{free_grant[k]}} & free_ptr[k]);
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  // Each gate also opens in reset, for the synchronous reset of the
  // registers behind it.
  logic fresh_clk;
  logic write_clk;
  logic read_clk;
  logic priority_clk;
  logic pop_clk;

  clock_gate u_fresh_gate (
    .clk         (clk),
    .enable      (fresh_push || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (fresh_clk)
  );

  always_ff @(posedge fresh_clk) begin
    if (!rst_n)
      fresh_next <= '0;
    else
      fresh_next <= fresh_next + 13'd1;
  end

  // Queue pointers
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (queue_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n)
      write_pointer <= '0;
    else
      write_pointer <= write_pointer + 4'd1;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (alloc_take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n)
      read_pointer <= '0;
    else
      read_pointer <= read_pointer + 4'd1;
  end

  // Free source priority
  clock_gate u_priority_gate (
    .clk         (clk),
    .enable      (free_ready != '0 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (priority_clk)
  );

  always_ff @(posedge priority_clk) begin
    if (!rst_n)
      free_priority <= '0;
    else
      free_priority <= ~(free_grant | (free_grant - 1'b1));
  end

  // Bank flags and pop pointer
  clock_gate u_pop_gate (
    .clk         (clk),
    .enable      (pop_issue || pop_return || hold_to_list || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pop_clk)
  );

  always_ff @(posedge pop_clk) begin
    if (!rst_n) begin
      list_valid  <= '0;
      pop_busy    <= '0;
      pop_pointer <= '0;
    end else begin
      if (pop_issue) begin
        pop_busy[pop_bank] <= 1'b1;
        pop_pointer        <= pop_bank + 3'd1;
      end
      if (pop_return) begin
        pop_busy[pop_return_bank]   <= 1'b0;
        list_valid[pop_return_bank] <= node_rsp_rdata[44];
      end
      if (hold_to_list)
        list_valid[hold_bank] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level          <= '0;
      in_flight      <= '0;
      hold_valid     <= 1'b0;
      alloc_valid    <= 1'b0;
      pool_empty     <= 1'b0;
      init_done      <= 1'b0;
      node_req_valid <= 1'b0;
    end else begin
      level       <= level + 5'(queue_write) - 5'(alloc_take);
      alloc_valid <= (level + 5'(queue_write) - 5'(alloc_take)) != 5'd0;
      in_flight   <= in_flight + 4'(pop_issue) - 4'(pop_return);

      if (hold_accept)
        hold_valid <= free_valid != '0;
      else if (hold_to_list)
        hold_valid <= 1'b0;

      if (request_free)
        node_req_valid <= pop_issue | hold_to_list;

      pool_empty <= (level == 5'd0) & (in_flight == 4'd0) & ~fresh_any & (list_valid == '0) & ~hold_valid;
      if (level == 5'(QUEUE_DEPTH))
        init_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_accept)
      hold_ptr <= free_selected;
    if (pop_return)
      list_head[pop_return_bank] <= node_rsp_rdata[40:32];
    if (hold_to_list)
      list_head[hold_bank] <= hold_ptr[8:0];
  end

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------

  link_word_t push_word;

  always_comb begin
    push_word            = '0;
    push_word.next       = {hold_bank, list_head[hold_bank]};
    push_word.next_valid = list_valid[hold_bank];
  end

  always_ff @(posedge clk) begin
    if (request_free) begin
      if (pop_issue) begin
        node_req_node  <= {pop_bank, list_head[pop_bank]};
        node_req_write <= 1'b0;
        node_req_tag   <= {1'b0, pop_bank};
      end else begin
        node_req_node  <= hold_ptr;
        node_req_write <= 1'b1;
        node_req_tag   <= {1'b1, hold_bank};
      end
      node_req_wdata <= push_word;
    end
  end

  assign node_req_desc = 1'b0;
  assign node_req_mask = 4'b1111;

  // ---------------------------------------------------------------------------
  // Ready-pointer queue
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic        entry_clk;
    logic [11:0] entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_write & (write_pointer == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= queue_data;

    assign queue[i] = entry;
  end

  assign alloc_ptr   = queue[read_pointer];
  assign alloc_level = level;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n) alloc_take |-> alloc_valid)
    else $error("node_allocator: take without a ready pointer");

  assert property (@(posedge clk) disable iff (!rst_n) level <= 5'(QUEUE_DEPTH))
    else $error("node_allocator: ready queue overflow");

endmodule
