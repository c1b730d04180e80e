// =============================================================================
// walker.sv : list walker, four interleaved walk contexts
// =============================================================================

module walker
  import pdcp_pkg::*;
#(
  parameter int WALKER_ID = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // jobs from the state pipeline
  input  logic        job_valid,
  input  walk_job_t   job,
  output logic        job_ready,

  // walk end
  output logic        end_valid,
  output walk_end_t   end_msg,
  input  logic        end_ready,

  // insert figures
  output logic        stat_valid,
  output logic [6:0]  stat_search_reads,
  output logic [6:0]  stat_remark_reads,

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

  localparam int CONTEXTS = 4;

  // ---------------------------------------------------------------------------
  // Context phases
  // ---------------------------------------------------------------------------

  typedef enum logic [4:0] {
    IDLE,
    APPEND_FIRST,
    APPEND_NODE,
    APPEND_TAIL,
    APPEND_SKIP,
    HEAD_READ,
    HEAD_WAIT,
    SKIP_READ,
    SKIP_WAIT,
    NEXT_READ,
    NEXT_WAIT,
    BEFORE_NODE,
    BEFORE_OLD,
    LINK_NODE,
    LINK_PRED,
    LINK_SEG,
    LINK_TAIL,
    REMARK_READ,
    REMARK_WAIT,
    REMARK_DEMOTE,
    REMARK_MARK,
    REMARK_LAST,
    REMARK_TAIL,
    DUP_READ,
    DUP_WAIT,
    DUP_FREE,
    DUP_FREEING,
    ACK_WAIT,
    END_READY,
    END_SENT
  } phase_e;

  // write mask groups of the link word
  localparam logic [3:0] MASK_FULL = 4'b1111;
  localparam logic [3:0] MASK_NEXT = 4'b0010;
  localparam logic [3:0] MASK_SKIP = 4'b0100;
  localparam logic [3:0] MASK_MARK = 4'b1000;
  localparam logic [3:0] MASK_NONE = 4'b0000;

  // Search registers of a context. Until the descriptor write of a new job
  // has left, they hold the descriptor without its bearer instead, because
  // the walk uses none of them before its first request.
  typedef struct packed {
    node_ptr_t   pred;
    node_ptr_t   segment;
    logic [12:0] segment_next;
    logic [2:0]  segment_length;
    logic [7:0]  head_low;
    logic [6:0]  search_reads;
  } search_t;

  typedef struct packed {
    logic [6:0]  flags;
    logic [15:0] length;
    logic [31:0] handle;
  } payload_t;

  // ---------------------------------------------------------------------------
  // Response decode, shared by the contexts
  // ---------------------------------------------------------------------------

  link_word_t  rsp_word;
  logic        rsp_read;
  logic        rsp_ack;
  logic [1:0]  rsp_context;
  count_t      rsp_new_count;
  logic        rsp_equal;
  logic        rsp_below;
  count_t      context_count [CONTEXTS];

  assign rsp_word      = link_word_t'(node_rsp_rdata);
  assign rsp_read      = node_rsp_valid & ~node_rsp_write;
  assign rsp_ack       = node_rsp_valid &  node_rsp_write;
  assign rsp_context   = node_rsp_tag[1:0];
  assign rsp_new_count = context_count[rsp_context];
  assign rsp_equal     = rsp_word.count == rsp_new_count;
  assign rsp_below     = rsp_word.count <  rsp_new_count;

  // ---------------------------------------------------------------------------
  // Walker-level control
  // ---------------------------------------------------------------------------

  logic                request_free;
  logic                desc_valid;
  logic [1:0]          desc_context;
  node_ptr_t           desc_node;
  desc_word_t          desc_data;
  logic                desc_issue;
  logic                job_accept;
  logic [1:0]          job_context;
  logic [CONTEXTS-1:0] context_idle;
  logic [CONTEXTS-1:0] context_want;
  logic [CONTEXTS-1:0] context_issue;
  logic [CONTEXTS-1:0] context_end_ready;
  logic [CONTEXTS-1:0] context_free_ready;
  logic [CONTEXTS-1:0] context_idle_next;
  logic [1:0]          issue_pointer;
  logic [1:0]          issue_context;
  logic                issue_any;
  logic [1:0]          end_context;
  logic [1:0]          end_pick;
  logic                end_pick_any;
  logic                end_accept;
  logic                end_load;
  logic [1:0]          free_context;
  logic [1:0]          free_pick;
  logic                free_pick_any;
  logic                free_load;
  logic                free_done;

  assign request_free = ~node_req_valid | node_req_ready;
  assign desc_issue   = request_free & desc_valid;
  assign job_accept   = job_valid & job_ready;

  // lowest idle context takes the job
  always_comb begin
    job_context = 2'd0;
    for (int k = CONTEXTS - 1; k >= 0; k--)
      if (context_idle[k])
        job_context = 2'(k);
  end

  // round-robin issue after the pending descriptor write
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
      context_issue[k] = request_free & ~desc_valid & issue_any & (issue_context == 2'(k));
  end

  always_comb begin
    end_pick_any = 1'b0;
    end_pick     = 2'd0;
    free_pick_any = 1'b0;
    free_pick     = 2'd0;
    for (int k = CONTEXTS - 1; k >= 0; k--) begin
      if (context_end_ready[k]) begin
        end_pick_any = 1'b1;
        end_pick     = 2'(k);
      end
      if (context_free_ready[k]) begin
        free_pick_any = 1'b1;
        free_pick     = 2'(k);
      end
    end
  end

  assign end_accept = end_valid & end_ready;
  assign end_load   = (~end_valid | end_ready) & end_pick_any;
  assign free_done  = free_valid & free_ready;
  assign free_load  = ~free_valid & free_pick_any;

  // ---------------------------------------------------------------------------
  // Contexts
  // ---------------------------------------------------------------------------

  logic        context_insert      [CONTEXTS];
  logic        context_duplicate   [CONTEXTS];
  logic        context_report      [CONTEXTS];
  bearer_t     context_bearer      [CONTEXTS];
  node_ptr_t   context_node        [CONTEXTS];
  logic [6:0]  context_stored      [CONTEXTS];
  node_ptr_t   context_head        [CONTEXTS];
  logic [7:0]  context_head_low    [CONTEXTS];
  node_ptr_t   context_last_skip   [CONTEXTS];
  logic [2:0]  context_last_length [CONTEXTS];
  logic [6:0]  context_search      [CONTEXTS];
  logic [6:0]  context_remark      [CONTEXTS];
  payload_t    context_payload     [CONTEXTS];
  phase_e      context_phase       [CONTEXTS];
  node_ptr_t   context_cur         [CONTEXTS];
  node_ptr_t   context_tail        [CONTEXTS];
  node_ptr_t   context_pred        [CONTEXTS];
  node_ptr_t   context_segment     [CONTEXTS];
  logic [12:0] context_segment_next   [CONTEXTS];
  logic [2:0]  context_segment_length [CONTEXTS];

  for (genvar k = 0; k < CONTEXTS; k++) begin : g_context

    // control
    phase_e      phase;
    phase_e      phase_next;
    logic [3:0]  writes_open;

    // walk registers, on the context clock
    logic        data_clk;
    logic        data_enable;
    logic        job_clk;
    logic        job_load;
    logic        insert;
    logic        duplicate;
    logic        report;
    bearer_t     bearer;
    node_ptr_t   node;
    count_t      count;
    logic [6:0]  stored;
    node_ptr_t   head;
    node_ptr_t   tail;
    node_ptr_t   last_skip;
    logic [2:0]  last_length;
    node_ptr_t   cur;
    logic [6:0]  remark_reads;
    search_t     walk;

    logic        response;
    logic        issue;
    logic        write_issue;
    logic        write_ack;
    logic        last_segment;
    logic        split_last;
    logic        grow_segment;
    logic        pred_is_segment;
    logic        takeover;

    assign response    = rsp_read & (rsp_context == 2'(k));
    assign issue       = context_issue[k];
    assign write_ack   = rsp_ack & (rsp_context == 2'(k));
    assign write_issue = (issue & request_write) | (desc_issue & (desc_context == 2'(k)));

    // insert cases, from the segment the search ended in
    assign last_segment    = ~walk.segment_next[12];
    assign split_last      = last_segment & (last_length == 3'd7);
    assign grow_segment    = ~last_segment & (walk.segment_length != 3'd7);
    assign pred_is_segment = walk.pred == walk.segment;
    assign takeover        = walk.segment_length != 3'd7;

    // -------------------------------------------------------------------------
    // Request wanted
    // -------------------------------------------------------------------------

    always_comb begin
      case (phase)
        APPEND_FIRST, APPEND_NODE, APPEND_TAIL, APPEND_SKIP,
        HEAD_READ, SKIP_READ, NEXT_READ, REMARK_READ,
        BEFORE_NODE, BEFORE_OLD, LINK_NODE, LINK_PRED, LINK_SEG, LINK_TAIL,
        REMARK_DEMOTE, REMARK_MARK, REMARK_LAST, REMARK_TAIL, DUP_READ:
          context_want[k] = 1'b1;
        default:
          context_want[k] = 1'b0;
      endcase
    end

    // -------------------------------------------------------------------------
    // Phase sequence
    // -------------------------------------------------------------------------

    always_comb begin
      phase_next = phase;
      case (phase)
        IDLE:
          if (job_accept && job_context == 2'(k))
            phase_next = (job.kind == WALK_INSERT) ? HEAD_READ
                       : job.list_empty            ? APPEND_FIRST
                       :                             APPEND_NODE;
        APPEND_FIRST:
          if (issue)
            phase_next = ACK_WAIT;
        APPEND_NODE:
          if (issue)
            phase_next = APPEND_TAIL;
        APPEND_TAIL:
          if (issue)
            phase_next = (last_length == 3'd7) ? APPEND_SKIP : ACK_WAIT;
        APPEND_SKIP:
          if (issue)
            phase_next = ACK_WAIT;
        HEAD_READ:
          if (issue)
            phase_next = HEAD_WAIT;
        HEAD_WAIT:
          if (response) begin
            if (rsp_equal)
              phase_next = DUP_READ;
            else if (!rsp_below)
              phase_next = BEFORE_NODE;
            else if (rsp_word.skip_valid)
              phase_next = SKIP_READ;
            else
              phase_next = NEXT_READ;
          end
        SKIP_READ:
          if (issue)
            phase_next = SKIP_WAIT;
        SKIP_WAIT:
          if (response) begin
            if (rsp_equal)
              phase_next = DUP_READ;
            else if (rsp_below)
              phase_next = rsp_word.skip_valid ? SKIP_READ : NEXT_READ;
            else
              phase_next = (walk.pred == cur) ? LINK_NODE : NEXT_READ;
          end
        NEXT_READ:
          if (issue)
            phase_next = NEXT_WAIT;
        NEXT_WAIT:
          if (response) begin
            if (rsp_equal)
              phase_next = DUP_READ;
            else if (rsp_below && !(walk.segment_next[12] && rsp_word.next == walk.segment_next[11:0]))
              phase_next = NEXT_READ;
            else
              phase_next = LINK_NODE;
          end
        BEFORE_NODE:
          if (issue)
            phase_next = takeover ? BEFORE_OLD : ACK_WAIT;
        BEFORE_OLD:
          if (issue)
            phase_next = ACK_WAIT;
        LINK_NODE:
          if (issue)
            phase_next = LINK_PRED;
        LINK_PRED:
          if (issue) begin
            if (!last_segment && !grow_segment)
              phase_next = REMARK_READ;
            else if ((split_last || grow_segment) && !pred_is_segment)
              phase_next = LINK_SEG;
            else if (split_last)
              phase_next = LINK_TAIL;
            else
              phase_next = ACK_WAIT;
          end
        LINK_SEG:
          if (issue)
            phase_next = split_last ? LINK_TAIL : ACK_WAIT;
        LINK_TAIL:
          if (issue)
            phase_next = ACK_WAIT;
        REMARK_READ:
          if (issue)
            phase_next = REMARK_WAIT;
        REMARK_WAIT:
          if (response)
            phase_next = rsp_word.is_skip ? REMARK_DEMOTE : REMARK_READ;
        REMARK_DEMOTE:
          if (issue)
            phase_next = REMARK_MARK;
        REMARK_MARK:
          if (issue)
            phase_next = walk.segment_next[12] ? REMARK_READ : REMARK_LAST;
        REMARK_LAST:
          if (issue)
            phase_next = (last_length == 3'd7) ? REMARK_TAIL : ACK_WAIT;
        REMARK_TAIL:
          if (issue)
            phase_next = ACK_WAIT;
        DUP_READ:
          if (issue)
            phase_next = DUP_WAIT;
        DUP_WAIT:
          if (response)
            phase_next = DUP_FREE;
        DUP_FREE:
          if (free_load && free_pick == 2'(k))
            phase_next = DUP_FREEING;
        DUP_FREEING:
          if (free_done)
            phase_next = END_READY;
        ACK_WAIT:
          if (writes_open == 4'd0)
            phase_next = END_READY;
        END_READY:
          if (end_load && end_pick == 2'(k))
            phase_next = END_SENT;
        END_SENT:
          if (end_accept && end_context == 2'(k))
            phase_next = IDLE;
        default:
          phase_next = IDLE;
      endcase
    end

    // The phase gate also opens in reset, for the phase's synchronous reset
    logic phase_clk;

    clock_gate u_phase_gate (
      .clk         (clk),
      .enable      (phase_next != phase || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (phase_clk)
    );

    always_ff @(posedge phase_clk) begin
      if (!rst_n)
        phase <= IDLE;
      else
        phase <= phase_next;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        writes_open <= 4'd0;
      else
        writes_open <= writes_open + 4'(write_issue) - 4'(write_ack);
    end

    // -------------------------------------------------------------------------
    // Walk registers
    // -------------------------------------------------------------------------

    assign data_enable = job_load | (desc_issue && desc_context == 2'(k)) | issue | response;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_enable),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    // fields set once a job, on a clock of their own so they need no hold path
    assign job_load = job_accept && job_context == 2'(k);

    clock_gate u_job_gate (
      .clk         (clk),
      .enable      (job_load),
      .test_enable (scan_en),
      .gated_clk   (job_clk)
    );

    always_ff @(posedge job_clk) begin
      insert <= job.kind == WALK_INSERT;
      bearer <= job.bearer;
      node   <= job.node;
      stored <= job.stored;
      tail   <= job.tail;
    end

    always_ff @(posedge data_clk) begin
      if (phase == IDLE) begin
        duplicate    <= 1'b0;
        report       <= job.kind == WALK_INSERT;
        count        <= job.count;
        head         <= job.head;
        last_skip    <= job.last_skip;
        last_length  <= job.last_seg_len_m1;
        cur          <= job.head;
        remark_reads <= 7'd0;
        walk         <= search_t'(payload_t'{job.desc.flags, job.desc.length, job.desc.handle});
      end

      if (desc_issue && desc_context == 2'(k))
        walk.search_reads <= 7'd0;

      // reads counted at issue, held at the largest value
      if (issue && (phase == HEAD_READ || phase == SKIP_READ || phase == NEXT_READ) && walk.search_reads != 7'h7f)
        walk.search_reads <= walk.search_reads + 7'd1;
      if (issue && phase == REMARK_READ && remark_reads != 7'h7f)
        remark_reads <= remark_reads + 7'd1;

      // search
      if (response && phase == HEAD_WAIT) begin
        walk.head_low <= rsp_word.count[7:0];
        if (rsp_equal) begin
          duplicate <= 1'b1;
        end else if (!rsp_below) begin
          // new node goes before the head
          walk.segment_next   <= {rsp_word.skip_valid, rsp_word.skip};
          walk.segment_length <= rsp_word.skip_valid ? rsp_word.seg_len_m1 : last_length;
          head           <= node;
          walk.head_low       <= count[7:0];
          if (!rsp_word.skip_valid && last_length != 3'd7) begin
            last_skip   <= node;
            last_length <= last_length + 3'd1;
          end
        end else begin
          walk.segment        <= cur;
          walk.segment_length <= rsp_word.seg_len_m1;
          walk.segment_next   <= 13'd0;
          if (rsp_word.skip_valid) begin
            walk.pred <= rsp_word.next;
            cur  <= rsp_word.skip;
          end else begin
            walk.pred <= cur;
            cur  <= rsp_word.next;
          end
        end
      end

      if (response && phase == SKIP_WAIT) begin
        if (rsp_equal) begin
          duplicate <= 1'b1;
        end else if (rsp_below) begin
          walk.segment        <= cur;
          walk.segment_length <= rsp_word.seg_len_m1;
          if (rsp_word.skip_valid) begin
            walk.pred <= rsp_word.next;
            cur  <= rsp_word.skip;
          end else begin
            walk.pred <= cur;
            cur  <= rsp_word.next;
          end
        end else begin
          // walk.pred holds the walk.segment's second node here
          walk.segment_next <= {1'b1, cur};
          walk.pred         <= walk.segment;
          if (walk.pred != cur)
            cur <= walk.pred;
        end
      end

      if (response && phase == NEXT_WAIT) begin
        if (rsp_equal) begin
          duplicate <= 1'b1;
        end else if (rsp_below) begin
          walk.pred <= cur;
          cur  <= rsp_word.next;
        end
      end

      // link
      if (issue && phase == LINK_NODE)
        report <= ~grow_segment;
      if (issue && phase == LINK_PRED) begin
        if (!last_segment && !grow_segment)
          walk.pred <= node;
        if (last_segment && !split_last)
          last_length <= last_length + 3'd1;
      end
      if (issue && phase == LINK_TAIL) begin
        last_skip   <= tail;
        last_length <= 3'd0;
      end

      // skip re-mark
      if (response && phase == REMARK_WAIT) begin
        if (rsp_word.is_skip) begin
          walk.segment_next <= {rsp_word.skip_valid, rsp_word.next};
        end else begin
          walk.pred <= cur;
          cur  <= rsp_word.next;
        end
      end
      if (issue && phase == REMARK_MARK) begin
        walk.segment <= walk.pred;
        walk.pred    <= cur;
        cur     <= walk.segment_next[11:0];
      end
      if (issue && phase == REMARK_LAST) begin
        if (last_length == 3'd7) begin
          last_skip   <= tail;
          last_length <= 3'd0;
        end else begin
          last_skip   <= walk.segment;
          last_length <= last_length + 3'd1;
        end
      end

      // duplicate: the handle replaces the COUNT, which is no longer needed
      if (response && phase == DUP_WAIT)
        count <= node_rsp_rdata[40:9];
    end

    // -------------------------------------------------------------------------
    // Outputs of the context
    // -------------------------------------------------------------------------

    assign context_idle[k]        = phase == IDLE;
    // only a taken job or a taken end message changes the idle state
    assign context_idle_next[k]   = ((phase == IDLE) & ~job_load)
                                  | ((phase == END_SENT) & end_accept & (end_context == 2'(k)));
    assign context_end_ready[k]   = phase == END_READY;
    assign context_free_ready[k]  = (phase == DUP_FREE) & (writes_open == 4'd0);
    assign context_count[k]       = count;
    assign context_insert[k]      = insert;
    assign context_duplicate[k]   = duplicate;
    assign context_report[k]      = report;
    assign context_bearer[k]      = bearer;
    assign context_node[k]        = node;
    assign context_stored[k]      = duplicate ? stored : stored + 7'd1;
    assign context_head[k]        = head;
    assign context_head_low[k]    = walk.head_low;
    assign context_last_skip[k]   = last_skip;
    assign context_last_length[k] = last_length;
    assign context_search[k]      = walk.search_reads;
    assign context_remark[k]      = remark_reads;
    assign context_payload[k]     = payload_t'(walk);
    assign context_phase[k]          = phase;
    assign context_cur[k]            = cur;
    assign context_tail[k]           = tail;
    assign context_pred[k]           = walk.pred;
    assign context_segment[k]        = walk.segment;
    assign context_segment_next[k]   = walk.segment_next;
    assign context_segment_length[k] = walk.segment_length;

    assert property (@(posedge clk) disable iff (!rst_n)
                     (response && (phase == NEXT_WAIT || phase == REMARK_WAIT) && rsp_below) |->
                     (phase == REMARK_WAIT || rsp_word.next_valid))
      else $error("walker %0d: insert ran past the tail", WALKER_ID);

    assert property (@(posedge clk) disable iff (!rst_n)
                     (response && phase == REMARK_WAIT && !rsp_word.is_skip) |-> rsp_word.next_valid)
      else $error("walker %0d: re-mark found no skip node before the tail", WALKER_ID);

    assert property (@(posedge clk) disable iff (!rst_n)
                     !(write_issue && writes_open == 4'hf))
      else $error("walker %0d: write counter overflow", WALKER_ID);
  end

  // ---------------------------------------------------------------------------
  // Request of the issuing context
  // ---------------------------------------------------------------------------

  phase_e      issue_phase;
  node_ptr_t   issue_cur;
  node_ptr_t   issue_node;
  node_ptr_t   issue_tail;
  node_ptr_t   issue_last_skip;
  logic [2:0]  issue_last_length;
  node_ptr_t   issue_pred;
  node_ptr_t   issue_segment;
  logic [12:0] issue_segment_next;
  logic [2:0]  issue_segment_length;
  logic        issue_takeover;
  logic        issue_split_last;
  logic        issue_grow_segment;
  logic        issue_pred_is_segment;
  node_ptr_t   request_target;
  logic        request_desc;
  logic        request_write;
  logic [3:0]  request_mask;
  logic [12:0] request_next;
  logic [12:0] request_skip;
  logic [3:0]  request_mark;

  assign issue_phase          = context_phase[issue_context];
  assign issue_cur            = context_cur[issue_context];
  assign issue_node           = context_node[issue_context];
  assign issue_tail           = context_tail[issue_context];
  assign issue_last_skip      = context_last_skip[issue_context];
  assign issue_last_length    = context_last_length[issue_context];
  assign issue_pred           = context_pred[issue_context];
  assign issue_segment        = context_segment[issue_context];
  assign issue_segment_next   = context_segment_next[issue_context];
  assign issue_segment_length = context_segment_length[issue_context];

  // insert cases, from the segment the search ended in
  assign issue_takeover        = issue_segment_length != 3'd7;
  assign issue_split_last      = ~issue_segment_next[12] & (issue_last_length == 3'd7);
  assign issue_grow_segment    = issue_segment_next[12] & (issue_segment_length != 3'd7);
  assign issue_pred_is_segment = issue_pred == issue_segment;

  always_comb begin
    request_target = issue_cur;
    request_desc   = 1'b0;
    request_write  = 1'b1;
    request_mask   = MASK_NONE;
    request_next   = {1'b1, issue_node};
    request_skip   = 13'd0;
    request_mark   = 4'd0;
    case (issue_phase)
      APPEND_FIRST, APPEND_NODE: begin
        request_target = issue_node;
        request_mask   = MASK_FULL;
        request_next   = 13'd0;
        request_mark   = {3'd0, (issue_phase == APPEND_FIRST) | (issue_last_length == 3'd7)};
      end
      APPEND_TAIL: begin
        request_target = issue_tail;
        request_mask   = MASK_NEXT;
      end
      APPEND_SKIP: begin
        request_target = issue_last_skip;
        request_mask   = MASK_SKIP | MASK_MARK;
        request_skip   = {1'b1, issue_node};
        request_mark   = {3'd7, 1'b1};
      end
      HEAD_READ, SKIP_READ, NEXT_READ, REMARK_READ: begin
        request_write = 1'b0;
      end
      BEFORE_NODE: begin
        request_target = issue_node;
        request_mask   = MASK_FULL;
        request_next   = {1'b1, issue_cur};
        request_skip   = issue_takeover ? issue_segment_next : {1'b1, issue_cur};
        request_mark   = issue_takeover ? {issue_segment_length + 3'd1, 1'b1} : {3'd0, 1'b1};
      end
      BEFORE_OLD, REMARK_DEMOTE: begin
        request_mask = MASK_SKIP | MASK_MARK;
      end
      LINK_NODE: begin
        request_target = issue_node;
        request_mask   = MASK_FULL;
        request_next   = {1'b1, issue_cur};
      end
      LINK_PRED, LINK_SEG: begin
        request_target = (issue_phase == LINK_PRED) ? issue_pred : issue_segment;
        request_mask   = (issue_phase == LINK_PRED) ? MASK_NEXT : MASK_NONE;
        if (issue_phase == LINK_SEG || issue_pred_is_segment) begin
          if (issue_split_last)
            request_mask = request_mask | MASK_SKIP | MASK_MARK;
          if (issue_grow_segment)
            request_mask = request_mask | MASK_MARK;
        end
        request_skip = {1'b1, issue_tail};
        request_mark = issue_split_last ? {3'd7, 1'b1} : {issue_segment_length + 3'd1, 1'b1};
      end
      LINK_TAIL, REMARK_TAIL: begin
        request_target = issue_tail;
        request_mask   = MASK_MARK;
        request_mark   = {3'd0, 1'b1};
      end
      REMARK_MARK: begin
        request_target = issue_segment;
        request_mask   = MASK_SKIP | MASK_MARK;
        request_skip   = {1'b1, issue_pred};
        request_mark   = {3'd7, 1'b1};
      end
      REMARK_LAST: begin
        request_target = issue_segment;
        request_mask   = (issue_last_length == 3'd7) ? (MASK_SKIP | MASK_MARK) : MASK_MARK;
        request_skip   = {1'b1, issue_tail};
        request_mark   = (issue_last_length == 3'd7) ? {3'd7, 1'b1} : {issue_last_length + 3'd1, 1'b1};
      end
      DUP_READ: begin
        request_target = issue_node;
        request_desc   = 1'b1;
        request_write  = 1'b0;
      end
      default: begin
        request_write = 1'b0;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------

  link_word_t issue_word;

  always_comb begin
    issue_word            = '0;
    issue_word.count      = context_count[issue_context];
    issue_word.next_valid = request_next[12];
    issue_word.next       = request_next[11:0];
    issue_word.skip_valid = request_skip[12];
    issue_word.skip       = request_skip[11:0];
    issue_word.seg_len_m1 = request_mark[3:1];
    issue_word.is_skip    = request_mark[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_req_valid <= 1'b0;
      issue_pointer  <= 2'd0;
    end else begin
      if (request_free)
        node_req_valid <= desc_valid | issue_any;
      if (request_free && !desc_valid && issue_any)
        issue_pointer <= issue_context + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (request_free) begin
      if (desc_valid) begin
        node_req_node  <= desc_node;
        node_req_desc  <= 1'b1;
        node_req_write <= 1'b1;
        node_req_mask  <= MASK_FULL;
        node_req_wdata <= desc_data;
        node_req_tag   <= {2'b00, desc_context};
      end else begin
        node_req_node  <= request_target;
        node_req_desc  <= request_desc;
        node_req_write <= request_write;
        node_req_mask  <= request_mask;
        node_req_wdata <= issue_word;
        node_req_tag   <= {2'b00, issue_context};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor writes and job ready
  // ---------------------------------------------------------------------------

  // A job can be taken whenever a context is idle, because the context keeps
  // the descriptor until its write leaves. Those writes go before every
  // context request.
  logic [CONTEXTS-1:0] desc_pending;

  always_comb begin
    desc_context = 2'd0;
    for (int k = CONTEXTS - 1; k >= 0; k--)
      if (desc_pending[k])
        desc_context = 2'(k);
  end

  assign desc_valid = desc_pending != '0;
  assign desc_data  = {context_payload[desc_context], context_bearer[desc_context]};
  assign desc_node  = context_node[desc_context];

  logic pending_clk;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (job_accept || desc_issue || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (!rst_n)
      desc_pending <= '0;
    else
      for (int k = 0; k < CONTEXTS; k++)
        if (job_accept && job_context == 2'(k))
          desc_pending[k] <= 1'b1;
        else if (desc_issue && desc_context == 2'(k))
          desc_pending[k] <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      job_ready <= 1'b0;
    else
      job_ready <= context_idle_next != '0;
  end

  // ---------------------------------------------------------------------------
  // End message, free and figures
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid  <= 1'b0;
      free_valid <= 1'b0;
      stat_valid <= 1'b0;
    end else begin
      if (end_load)
        end_valid <= 1'b1;
      else if (end_accept)
        end_valid <= 1'b0;
      if (free_load)
        free_valid <= 1'b1;
      else if (free_done)
        free_valid <= 1'b0;
      stat_valid <= end_accept & context_insert[end_context];
    end
  end

  always_ff @(posedge clk) begin
    if (end_load)
      end_context <= end_pick;
    if (free_load)
      free_context <= free_pick;
    if (end_accept) begin
      stat_search_reads <= context_search[end_context];
      stat_remark_reads <= context_remark[end_context];
    end
  end

  assign free_ptr = context_node[free_context];

  always_comb begin
    end_msg                 = '0;
    end_msg.walk_done       = context_report[end_context];
    end_msg.duplicate       = context_duplicate[end_context];
    end_msg.bearer          = context_bearer[end_context];
    end_msg.handle          = context_count[end_context];
    end_msg.head            = context_head[end_context];
    end_msg.head_count_lo   = context_head_low[end_context];
    end_msg.last_skip       = context_last_skip[end_context];
    end_msg.last_seg_len_m1 = context_last_length[end_context];
    end_msg.stored          = context_stored[end_context];
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n)
                   (job_accept && job.kind == WALK_INSERT) |-> !job.list_empty)
    else $error("walker %0d: insert into an empty list", WALKER_ID);

endmodule
