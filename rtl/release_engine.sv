// =============================================================================
// release_engine.sv : in-order, expiry and flush runs from the list head
// =============================================================================

module release_engine
  import pdcp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // runs from the state pipeline
  input  logic        run_valid,
  input  run_job_t    run,
  output logic        run_dequeue,

  // release-done
  output logic        done_valid,
  output run_done_t   done,
  input  logic        done_ready,

  // delivery and release pushes
  output logic        dlv_push_valid,
  output descriptor_t dlv_push,
  input  logic        dlv_push_ready,
  output logic        rel_push_valid,
  output logic [31:0] rel_push_handle,
  input  logic        rel_push_ready,

  // node free
  output logic        free_valid,
  output node_ptr_t   free_ptr,
  input  logic        free_ready,

  // node access
  output logic        node_req_valid,
  input  logic        node_req_ready,
  output logic [11:0] node_req_node,
  output logic        node_req_desc,
  output logic        node_req_write,
  output logic [3:0]  node_req_mask,
  output logic [63:0] node_req_wdata,
  output logic [3:0]  node_req_tag,
  input  logic        node_rsp_valid,
  input  logic        node_rsp_write,
  input  logic [3:0]  node_rsp_tag,
  input  logic [63:0] node_rsp_rdata
);

  localparam int CONTEXTS    = 4;
  localparam int QUEUE_DEPTH = 8;
  localparam int SLOTS       = 4;

  typedef enum logic [2:0] {
    IDLE,
    LINK_READ,
    LINK_WAIT,
    DESC_READ,
    MARK_WRITE,
    FINISH,
    DONE_READY,
    DONE_SENT
  } phase_e;

  typedef struct packed {
    run_kind_e   kind;
    bearer_t     bearer;
    node_ptr_t   head;
    logic [6:0]  stored;
    count_t      expected;
    node_ptr_t   last_skip;
    logic [2:0]  last_seg_len_m1;
  } queue_entry_t;

  // ---------------------------------------------------------------------------
  // Run queue
  // ---------------------------------------------------------------------------

  // For an expiry run the threshold equals the starting expected COUNT, so
  // the queue keeps only expected and the take rule is COUNT <= expected.
  queue_entry_t        queue_in;
  queue_entry_t        queue_out;
  queue_entry_t        queue [QUEUE_DEPTH];
  logic [2:0]          queue_read;
  logic [2:0]          queue_write;
  logic [3:0]          queue_count;
  logic                queue_pop;
  logic [CONTEXTS-1:0] context_idle;
  logic [1:0]          load_context;

  always_comb begin
    queue_in.kind            = run.kind;
    queue_in.bearer          = run.bearer;
    queue_in.head            = run.head;
    queue_in.stored          = run.stored;
    queue_in.expected        = run.expected;
    queue_in.last_skip       = run.last_skip;
    queue_in.last_seg_len_m1 = run.last_seg_len_m1;
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic         entry_clk;
    queue_entry_t entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (run_valid & (queue_write == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= queue_in;

    assign queue[i] = entry;
  end

  assign queue_out = queue[queue_read];
  assign queue_pop = (queue_count != 4'd0) & (context_idle != '0);

  always_comb begin
    load_context = 2'd0;
    for (int k = CONTEXTS - 1; k >= 0; k--)
      if (context_idle[k])
        load_context = 2'(k);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
      run_dequeue <= 1'b0;
    end else begin
      if (run_valid)
        queue_write <= queue_write + 3'd1;
      if (queue_pop)
        queue_read <= queue_read + 3'd1;
      queue_count <= queue_count + 4'(run_valid) - 4'(queue_pop);
      run_dequeue <= queue_pop;
    end
  end

  // ---------------------------------------------------------------------------
  // Response decode
  // ---------------------------------------------------------------------------

  link_word_t rsp_word;
  logic       link_return;
  logic       desc_return;
  logic       write_return;
  logic [1:0] rsp_index;
  count_t     rsp_expected;
  logic       rsp_equal;
  logic       rsp_below;
  count_t     context_expected [CONTEXTS];

  assign rsp_word     = link_word_t'(node_rsp_rdata);
  assign link_return  = node_rsp_valid & ~node_rsp_write & ~node_rsp_tag[3];
  assign desc_return  = node_rsp_valid & ~node_rsp_write &  node_rsp_tag[3];
  assign write_return = node_rsp_valid &  node_rsp_write;
  assign rsp_index    = node_rsp_tag[1:0];
  assign rsp_expected = context_expected[rsp_index];
  assign rsp_equal    = rsp_word.count == rsp_expected;
  assign rsp_below    = rsp_word.count <  rsp_expected;

  // ---------------------------------------------------------------------------
  // Output slots
  // ---------------------------------------------------------------------------

  // A slot is taken when a descriptor read is issued, filled by its response,
  // and given back once the push and the node free have both been accepted.
  logic [SLOTS-1:0]      slot_used;
  logic [SLOTS-1:0]      slot_filled;
  logic [SLOTS-1:0]      slot_pushed;
  logic [SLOTS-1:0]      slot_freed;
  logic [SLOTS-1:0]      slot_release;
  logic [SLOTS-1:0]      slot_kind_release;
  logic [1:0]            slot_context [SLOTS];
  count_t                slot_count   [SLOTS];
  node_ptr_t             slot_node    [SLOTS];
  desc_word_t            slot_desc    [SLOTS];
  logic [1:0]            slot_alloc;
  logic [1:0]            slot_out;
  logic [1:0]            slot_free;
  logic                  slot_room;
  logic                  slot_take;
  logic                  push_ready;
  logic                  push_done;
  logic                  free_done;
  logic [1:0]            alloc_context;
  count_t                alloc_count;
  logic                  alloc_release;
  node_ptr_t             node_req_node_next;

  assign slot_room  = ~slot_used[slot_alloc];
  assign push_ready = slot_used[slot_out] & slot_filled[slot_out] & ~slot_pushed[slot_out];
  assign push_done  = (dlv_push_valid & dlv_push_ready) | (rel_push_valid & rel_push_ready);
  assign free_valid = slot_used[slot_free] & slot_filled[slot_free] & ~slot_freed[slot_free];
  assign free_ptr   = slot_node[slot_free];
  assign free_done  = free_valid & free_ready;

  always_comb begin
    for (int i = 0; i < SLOTS; i++)
      slot_release[i] = slot_used[i]
                      & (slot_pushed[i] | (push_done & (slot_out == 2'(i))))
                      & (slot_freed[i]  | (free_done & (slot_free == 2'(i))));
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic       alloc_clk;
    logic       fill_clk;
    logic       alloc_here;
    logic       fill_here;
    logic       release_kind;
    logic [1:0] owner;
    count_t     count;
    node_ptr_t  node;
    desc_word_t desc;

    assign alloc_here = slot_take & (slot_alloc == 2'(i));
    assign fill_here  = desc_return & (rsp_index == 2'(i));

    clock_gate u_alloc_gate (
      .clk         (clk),
      .enable      (alloc_here),
      .test_enable (scan_en),
      .gated_clk   (alloc_clk)
    );

    clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (fill_here),
      .test_enable (scan_en),
      .gated_clk   (fill_clk)
    );

    always_ff @(posedge alloc_clk) begin
      owner        <= alloc_context;
      count        <= alloc_count;
      node         <= node_req_node_next;
      release_kind <= alloc_release;
    end

    always_ff @(posedge fill_clk)
      desc <= desc_word_t'(node_rsp_rdata);

    // The flag gate also opens in reset, for the flags' synchronous reset
    logic push_here;
    logic free_here;
    logic flag_clk;

    assign push_here = push_done && slot_out == 2'(i);
    assign free_here = free_done && slot_free == 2'(i);

    clock_gate u_flag_gate (
      .clk         (clk),
      .enable      (alloc_here || slot_release[i] || fill_here || push_here || free_here || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (flag_clk)
    );

    logic used;
    logic filled;
    logic pushed;
    logic freed;

    always_ff @(posedge flag_clk) begin
      if (!rst_n) begin
        used   <= 1'b0;
        filled <= 1'b0;
        pushed <= 1'b0;
        freed  <= 1'b0;
      end else if (alloc_here) begin
        used   <= 1'b1;
        filled <= 1'b0;
        pushed <= 1'b0;
        freed  <= 1'b0;
      end else begin
        if (slot_release[i])
          used <= 1'b0;
        if (fill_here)
          filled <= 1'b1;
        if (push_here)
          pushed <= 1'b1;
        if (free_here)
          freed <= 1'b1;
      end
    end

    assign slot_used[i]   = used;
    assign slot_filled[i] = filled;
    assign slot_pushed[i] = pushed;
    assign slot_freed[i]  = freed;

    assign slot_context[i] = owner;
    assign slot_count[i]   = count;
    assign slot_node[i]    = node;
    assign slot_desc[i]    = desc;
    assign slot_kind_release[i] = release_kind;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_alloc <= '0;
      slot_out   <= '0;
      slot_free  <= '0;
    end else begin
      if (slot_take)
        slot_alloc <= slot_alloc + 2'd1;
      if (push_done)
        slot_out <= slot_out + 2'd1;
      if (free_done)
        slot_free <= slot_free + 2'd1;
    end
  end

  assign dlv_push_valid  = push_ready & ~slot_kind_release[slot_out];
  assign rel_push_valid  = push_ready &  slot_kind_release[slot_out];
  assign rel_push_handle = slot_desc[slot_out].handle;

  always_comb begin
    dlv_push.flags  = slot_desc[slot_out].flags;
    dlv_push.length = slot_desc[slot_out].length;
    dlv_push.handle = slot_desc[slot_out].handle;
    dlv_push.count  = slot_count[slot_out];
    dlv_push.bearer = slot_desc[slot_out].bearer;
  end

  // ---------------------------------------------------------------------------
  // Issue arbitration
  // ---------------------------------------------------------------------------

  logic                request_free;
  logic [CONTEXTS-1:0] context_want;
  logic [CONTEXTS-1:0] context_issue;
  logic [1:0]          issue_pointer;
  logic [1:0]          issue_context;
  logic                issue_any;
  node_ptr_t           request_target [CONTEXTS];
  logic [1:0]          request_kind   [CONTEXTS];
  logic [12:0]         request_skip   [CONTEXTS];
  logic [3:0]          request_mark   [CONTEXTS];
  count_t              context_count  [CONTEXTS];
  logic                context_flush  [CONTEXTS];

  assign request_free = ~node_req_valid | node_req_ready;

  always_comb begin
    issue_any     = 1'b0;
    issue_context = 2'd0;
    for (int step = CONTEXTS - 1; step >= 0; step--) begin
      if (context_want[2'(issue_pointer + 2'(step))]) begin
        issue_any     = 1'b1;
        issue_context = 2'(issue_pointer + 2'(step));
      end
    end
  end

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++)
      context_issue[k] = request_free & issue_any & (issue_context == 2'(k));
  end

  // request kinds: 0 link read, 1 descriptor read, 2 mark write
  assign slot_take          = request_free & issue_any & (request_kind[issue_context] == 2'd1);
  assign alloc_context      = issue_context;
  assign alloc_count        = context_count[issue_context];
  assign alloc_release      = context_flush[issue_context];
  assign node_req_node_next = request_target[issue_context];

  // ---------------------------------------------------------------------------
  // Run contexts
  // ---------------------------------------------------------------------------

  logic [CONTEXTS-1:0] context_done_ready;
  logic [1:0]          done_context;
  logic [1:0]          done_pick;
  logic                done_pick_any;
  logic                done_load;
  logic                done_accept;
  run_kind_e           context_kind      [CONTEXTS];
  bearer_t             context_bearer    [CONTEXTS];
  node_ptr_t           context_head      [CONTEXTS];
  logic [7:0]          context_head_low  [CONTEXTS];
  logic [6:0]          context_stored    [CONTEXTS];
  node_ptr_t           context_last_skip [CONTEXTS];
  logic [2:0]          context_last_length [CONTEXTS];

  assign done_accept = done_valid & done_ready;
  assign done_load   = (~done_valid | done_ready) & done_pick_any;

  always_comb begin
    done_pick_any = 1'b0;
    done_pick     = 2'd0;
    for (int k = CONTEXTS - 1; k >= 0; k--) begin
      if (context_done_ready[k]) begin
        done_pick_any = 1'b1;
        done_pick     = 2'(k);
      end
    end
  end

  for (genvar k = 0; k < CONTEXTS; k++) begin : g_context
    phase_e      phase;
    phase_e      phase_next;
    logic [1:0]  writes_open;

    logic        data_clk;
    logic        data_enable;
    run_kind_e   kind;
    bearer_t     bearer;
    count_t      expected;
    count_t      count;
    logic [6:0]  stored;
    node_ptr_t   last_skip;
    logic [2:0]  last_length;
    node_ptr_t   cur;
    logic [12:0] next;
    logic [12:0] segment_skip;
    logic [3:0]  segment_left;
    logic        segment_last;
    logic        taken;
    logic [7:0]  head_low;

    logic        load;
    logic        issue;
    logic        response;
    logic        write_ack;
    logic        take;
    logic        open_slots;
    logic [3:0]  length_here;

    assign load      = queue_pop & (load_context == 2'(k));
    assign issue     = context_issue[k];
    assign response  = link_return & (rsp_index == 2'(k));
    assign write_ack = write_return & (rsp_index == 2'(k));

    assign take = (kind == RUN_FLUSH)
                | rsp_equal
                | ((kind == RUN_EXPIRY) & rsp_below);

    // segment length at a skip node, the last one from the bearer state
    assign length_here = rsp_word.skip_valid ? {1'b0, rsp_word.seg_len_m1} + 4'd1
                                             : {1'b0, last_length} + 4'd1;

    always_comb begin
      open_slots = 1'b0;
      for (int i = 0; i < SLOTS; i++)
        open_slots = open_slots | (slot_used[i] & (slot_context[i] == 2'(k)));
    end

    always_comb begin
      context_want[k]   = 1'b0;
      request_kind[k]   = 2'd0;
      request_target[k] = cur;
      request_skip[k]   = segment_skip;
      request_mark[k]   = {3'(segment_left - 4'd1), 1'b1};
      case (phase)
        LINK_READ:  context_want[k] = 1'b1;
        DESC_READ: begin
          context_want[k] = slot_room;
          request_kind[k] = 2'd1;
        end
        MARK_WRITE: begin
          context_want[k] = 1'b1;
          request_kind[k] = 2'd2;
        end
        default:    context_want[k] = 1'b0;
      endcase
    end

    always_comb begin
      phase_next = phase;
      case (phase)
        IDLE:
          if (load)
            phase_next = LINK_READ;
        LINK_READ:
          if (issue)
            phase_next = LINK_WAIT;
        LINK_WAIT:
          if (response) begin
            if (take)
              phase_next = DESC_READ;
            else if (taken && !rsp_word.is_skip)
              phase_next = MARK_WRITE;
            else
              phase_next = FINISH;
          end
        DESC_READ:
          if (issue)
            phase_next = next[12] ? LINK_READ : FINISH;
        MARK_WRITE:
          if (issue)
            phase_next = FINISH;
        FINISH:
          if (!open_slots && writes_open == 2'd0)
            phase_next = DONE_READY;
        DONE_READY:
          if (done_load && done_pick == 2'(k))
            phase_next = DONE_SENT;
        DONE_SENT:
          if (done_accept && done_context == 2'(k))
            phase_next = IDLE;
        default:
          phase_next = IDLE;
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase       <= IDLE;
        writes_open <= 2'd0;
      end else begin
        phase       <= phase_next;
        writes_open <= writes_open + 2'(issue & (phase == MARK_WRITE)) - 2'(write_ack);
      end
    end

    assign data_enable = load | issue | response;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_enable),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (load) begin
        kind        <= queue_out.kind;
        bearer      <= queue_out.bearer;
        expected    <= queue_out.expected;
        stored      <= queue_out.stored;
        last_skip   <= queue_out.last_skip;
        last_length <= queue_out.last_seg_len_m1;
        cur         <= queue_out.head;
        taken       <= 1'b0;
      end

      if (response) begin
        head_low <= rsp_word.count[7:0];
        if (rsp_word.is_skip) begin
          segment_skip <= {rsp_word.skip_valid, rsp_word.skip};
          segment_last <= ~rsp_word.skip_valid;
        end
        if (take) begin
          taken        <= 1'b1;
          count        <= rsp_word.count;
          next         <= {rsp_word.next_valid, rsp_word.next};
          stored       <= stored - 7'd1;
          segment_left <= (rsp_word.is_skip ? length_here : segment_left) - 4'd1;
          if (rsp_equal && kind != RUN_FLUSH)
            expected <= expected + 32'd1;
        end else if (taken && !rsp_word.is_skip && segment_last) begin
          // the new head opens what is left of the last segment
          last_skip   <= cur;
          last_length <= 3'(segment_left - 4'd1);
        end
      end

      if (issue && phase == DESC_READ)
        cur <= next[11:0];
    end

    assign context_idle[k]        = phase == IDLE;
    assign context_done_ready[k]  = phase == DONE_READY;
    assign context_expected[k]    = expected;
    assign context_count[k]       = count;
    assign context_flush[k]       = kind == RUN_FLUSH;
    assign context_kind[k]        = kind;
    assign context_bearer[k]      = bearer;
    assign context_head[k]        = cur;
    assign context_head_low[k]    = head_low;
    assign context_stored[k]      = stored;
    assign context_last_skip[k]   = last_skip;
    assign context_last_length[k] = last_length;

    assert property (@(posedge clk) disable iff (!rst_n)
                     (response && take) |-> (stored != 7'd0))
      else $error("release_engine: run took more nodes than stored");

    assert property (@(posedge clk) disable iff (!rst_n)
                     (response && !taken) |-> rsp_word.is_skip)
      else $error("release_engine: list head is not a skip node");
  end

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------

  link_word_t mark_word;

  always_comb begin
    mark_word            = '0;
    mark_word.skip_valid = request_skip[issue_context][12];
    mark_word.skip       = request_skip[issue_context][11:0];
    mark_word.seg_len_m1 = request_mark[issue_context][3:1];
    mark_word.is_skip    = request_mark[issue_context][0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_req_valid <= 1'b0;
      issue_pointer  <= 2'd0;
    end else begin
      if (request_free)
        node_req_valid <= issue_any;
      if (request_free && issue_any)
        issue_pointer <= issue_context + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (request_free) begin
      node_req_node  <= request_target[issue_context];
      node_req_desc  <= request_kind[issue_context] == 2'd1;
      node_req_write <= request_kind[issue_context] == 2'd2;
      node_req_mask  <= 4'b1100;
      node_req_wdata <= mark_word;
      node_req_tag   <= (request_kind[issue_context] == 2'd1) ? {2'b10, slot_alloc}
                                                               : {2'b00, issue_context};
    end
  end

  // ---------------------------------------------------------------------------
  // Release-done
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      done_valid <= 1'b0;
    else if (done_load)
      done_valid <= 1'b1;
    else if (done_accept)
      done_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (done_load)
      done_context <= done_pick;
  end

  always_comb begin
    done.kind            = context_kind[done_context];
    done.bearer          = context_bearer[done_context];
    done.rx_deliv        = context_expected[done_context];
    done.head            = context_head[done_context];
    done.head_count_lo   = context_head_low[done_context];
    done.stored          = context_stored[done_context];
    done.last_skip       = context_last_skip[done_context];
    done.last_seg_len_m1 = context_last_length[done_context];
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n) run_valid |-> (queue_count != 4'(QUEUE_DEPTH)))
    else $error("release_engine: run queue overflow");

  assert property (@(posedge clk) disable iff (!rst_n)
                   (run_valid && run.kind == RUN_EXPIRY) |-> (run.threshold == run.expected))
    else $error("release_engine: expiry run with threshold unequal to expected");

  assert property (@(posedge clk) disable iff (!rst_n) run_valid |-> (run.stored != 7'd0))
    else $error("release_engine: run on an empty list");

endmodule
