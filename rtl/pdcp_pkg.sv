// =============================================================================
// pdcp_pkg.sv : shared types of the reorder engine
// =============================================================================

package pdcp_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int NUM_BEARERS    = 512;
  localparam int NUM_BANKS      = 8;
  localparam int BANK_NODES     = 512;
  localparam int REORDER_LIMIT  = 64;
  localparam int OFFSET_BITS    = 18;
  localparam int WINDOW         = 1 << 17;
  localparam int TICK_BITS      = 16;
  localparam int MIN_PRESCALE   = 4096;

  typedef logic [8:0]  bearer_t;
  typedef logic [31:0] count_t;
  typedef logic [11:0] node_ptr_t;
  typedef logic [OFFSET_BITS-1:0] offset_t;
  typedef logic [TICK_BITS-1:0]   tick_t;

  // ---------------------------------------------------------------------------
  // Waiting PDUs: ticks since acceptance, saturating at 3
  // ---------------------------------------------------------------------------

  // An expiry waits only for PDUs of its bearer accepted before the tick at
  // which its deadline is reached. A waiting PDU counts the ticks since its
  // acceptance, and an expiry carries how many ticks it is overdue, capped at
  // 2. The PDU is earlier exactly when its count is larger. A PDU that has
  // waited three ticks or more counts as earlier than every expiry.
  typedef logic [1:0] age_t;

  function automatic age_t age_after(age_t age, logic tick_step);
    return tick_step ? {age[1] | age[0], age[1] | !age[0]} : age;
  endfunction

  function automatic age_t overdue_cap(tick_t overdue);
    return (overdue[TICK_BITS-1:1] != '0) ? 2'd2 : {1'b0, overdue[0]};
  endfunction

  function automatic logic accepted_before(age_t age, age_t overdue);
    return age > overdue;
  endfunction

  // ---------------------------------------------------------------------------
  // Descriptor on in_data and dlv_data
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [6:0]  flags;
    logic [15:0] length;
    logic [31:0] handle;
    count_t      count;
    bearer_t     bearer;
  } descriptor_t;

  // Node descriptor word: every field but COUNT
  typedef struct packed {
    logic [6:0]  flags;
    logic [15:0] length;
    logic [31:0] handle;
    bearer_t     bearer;
  } desc_word_t;

  // ---------------------------------------------------------------------------
  // Node link word
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0]  spare;
    logic [2:0]  seg_len_m1;
    logic        is_skip;
    logic        skip_valid;
    node_ptr_t   skip;
    logic        next_valid;
    node_ptr_t   next;
    count_t      count;
  } link_word_t;

  // ---------------------------------------------------------------------------
  // Bearer state, two regfile words
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [2:0]  spare;
    logic [2:0]  last_seg_len_m1;
    logic        timer_running;
    logic [6:0]  stored;
    offset_t     next_off;
    count_t      rx_deliv;
  } state_word0_t;

  typedef struct packed {
    logic [1:0]  spare;
    logic [7:0]  head_count_lo;
    node_ptr_t   last_skip;
    node_ptr_t   tail;
    node_ptr_t   head;
    offset_t     reord_off;
  } state_word1_t;

  // ---------------------------------------------------------------------------
  // Timer and configuration word
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [4:0]  spare;
    logic [2:0]  duration_sel;
    logic [5:0]  limit_m1;
    logic        enable;
    logic        armed;
    tick_t       deadline;
  } timer_word_t;

  // ---------------------------------------------------------------------------
  // Walk job, state pipeline to walker
  // ---------------------------------------------------------------------------

  typedef enum logic [0:0] {
    WALK_APPEND = 1'b0,
    WALK_INSERT = 1'b1
  } walk_kind_e;

  typedef struct packed {
    walk_kind_e  kind;
    bearer_t     bearer;
    node_ptr_t   node;
    count_t      count;
    desc_word_t  desc;
    logic        list_empty;
    node_ptr_t   head;
    node_ptr_t   tail;
    node_ptr_t   last_skip;
    logic [2:0]  last_seg_len_m1;
    logic [6:0]  stored;
  } walk_job_t;

  // Walk end, walker to state pipeline
  typedef struct packed {
    logic        walk_done;
    logic        duplicate;
    bearer_t     bearer;
    logic [31:0] handle;
    node_ptr_t   head;
    logic [7:0]  head_count_lo;
    node_ptr_t   last_skip;
    logic [2:0]  last_seg_len_m1;
    logic [6:0]  stored;
  } walk_end_t;

  // ---------------------------------------------------------------------------
  // Release run, state pipeline to release engine
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    RUN_INORDER = 2'd0,
    RUN_EXPIRY  = 2'd1,
    RUN_FLUSH   = 2'd2
  } run_kind_e;

  typedef struct packed {
    run_kind_e   kind;
    bearer_t     bearer;
    node_ptr_t   head;
    logic [6:0]  stored;
    count_t      expected;
    count_t      threshold;
    node_ptr_t   last_skip;
    logic [2:0]  last_seg_len_m1;
  } run_job_t;

  typedef struct packed {
    run_kind_e   kind;
    bearer_t     bearer;
    count_t      rx_deliv;
    node_ptr_t   head;
    logic [7:0]  head_count_lo;
    logic [6:0]  stored;
    node_ptr_t   last_skip;
    logic [2:0]  last_seg_len_m1;
  } run_done_t;

  // ---------------------------------------------------------------------------
  // Node access, crossbar master to bank
  // ---------------------------------------------------------------------------

  typedef struct packed {
    node_ptr_t   node;
    logic        link_read;
    logic        link_write;
    logic        desc_read;
    logic        desc_write;
    link_word_t  link_data;
    desc_word_t  desc_data;
    logic [3:0]  tag;
  } node_req_t;

  typedef struct packed {
    logic        write_ack;
    link_word_t  link_data;
    desc_word_t  desc_data;
    logic [3:0]  tag;
  } node_rsp_t;

  // ---------------------------------------------------------------------------
  // Configuration operation, register block to state pipeline
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    CFG_READ  = 2'd0,
    CFG_WRITE = 2'd1,
    CFG_INIT  = 2'd2,
    CFG_FLUSH = 2'd3
  } cfg_kind_e;

  typedef struct packed {
    cfg_kind_e   kind;
    bearer_t     bearer;
    logic [31:0] data;
  } cfg_op_t;

  typedef enum logic [1:0] {
    CFG_OK    = 2'd0,
    CFG_BUSY  = 2'd1,
    CFG_ERROR = 2'd2
  } cfg_status_e;

  typedef struct packed {
    cfg_status_e status;
    logic [31:0] config_word;
    count_t      rx_deliv;
    logic [31:0] status_word;
  } cfg_rsp_t;

endpackage
