// =============================================================================
// pdcp_rx_reorder.sv : PDCP receive reorder engine, top level
// =============================================================================

module pdcp_rx_reorder
  import pdcp_pkg::*;
#(
  parameter int NUM_WALKERS = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        in_valid,
  input  logic [95:0] in_data,
  output logic        in_ready,

  output logic        upd_valid,
  output logic [40:0] upd_data,
  input  logic        upd_ready,

  output logic        dlv_valid,
  output logic [95:0] dlv_data,
  input  logic        dlv_ready,

  output logic        rel_valid,
  output logic [31:0] rel_data,
  input  logic        rel_ready,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int NUM_MASTERS = NUM_WALKERS + 2;
  localparam int ALLOC_MASTER = NUM_WALKERS;
  localparam int RELEASE_MASTER = NUM_WALKERS + 1;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic core_clk;
  logic ring_clk_root;
  logic core_rst_n;
  logic ring_domain_rst_n;

  clock_mux u_core_clk_mux (
    .clk0    (clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  clock_mux u_ring_clk_mux (
    .clk0    (ring_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (ring_clk_root)
  );

  reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_rst_sync (
    .clk       (ring_clk_root),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_domain_rst_n)
  );

  // Chains are stitched in layout
  assign scan_out = '0;

  // ===========================================================================
  // Ingress
  // ===========================================================================

  logic        ingress_ready;
  logic        ingress_valid;
  descriptor_t ingress_desc;
  count_t      ingress_count_plus1;
  age_t        ingress_age;
  logic        ingress_take;
  bearer_t     ingress_search_bearer;
  age_t        ingress_search_overdue;
  logic        ingress_search_hit;
  logic        tick_step;
  logic        evt_accepted;
  logic        init_done;

  ingress_buffer u_ingress (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .enable          (init_done),
    .tick_step       (tick_step),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_ready        (ingress_ready),
    .out_valid       (ingress_valid),
    .out_desc        (ingress_desc),
    .out_count_plus1 (ingress_count_plus1),
    .out_age         (ingress_age),
    .out_take        (ingress_take),
    .search_bearer   (ingress_search_bearer),
    .search_overdue  (ingress_search_overdue),
    .search_hit      (ingress_search_hit),
    .evt_accepted    (evt_accepted)
  );

  // The ready and valid outputs fall with the asynchronous reset assert,
  // before the synchronous resets act on the next clock edge.
  assign in_ready = ingress_ready & core_rst_n;

  // ===========================================================================
  // State pipeline and timer
  // ===========================================================================

  logic                        timer_read_valid;
  bearer_t                     timer_read_bearer;
  timer_word_t                 timer_read_word;
  logic [1:0]                  timer_scan_force;
  logic [1:0]                  timer_slot_ok;
  logic                        timer_slot_reserve;
  logic                        timer_slot_reserve_macro;
  logic                        timer_slot_return;
  logic                        timer_slot_return_macro;
  logic                        timer_write_valid;
  bearer_t                     timer_write_bearer;
  timer_word_t                 timer_write_word;
  logic                        exp_valid;
  bearer_t                     exp_bearer;
  tick_t                       exp_deadline;
  logic                        exp_ready;
  tick_t                       tick;
  tick_t                       tick_next;
  logic                        timer_init_done;
  logic [15:0]                 tick_prescale;
  logic [8*15-1:0]             duration_table;

  logic                        dlv_ok;
  logic                        dlv_reserve;
  logic                        dlv_return;
  logic                        dlv_write;
  descriptor_t                 dlv_pipe_data;
  logic                        upd_ok;
  logic                        upd_reserve;
  logic                        upd_return;
  logic                        upd_write;
  logic [40:0]                 upd_pipe_data;
  logic                        rel_ok;
  logic                        rel_reserve;
  logic                        rel_return;
  logic                        rel_write;
  logic [31:0]                 rel_pipe_data;

  logic                        alloc_valid;
  node_ptr_t                   alloc_ptr;
  logic [4:0]                  alloc_level;
  logic                        pool_empty;
  logic                        alloc_take;
  logic                        alloc_init_done;

  logic [NUM_WALKERS-1:0]      job_valid;
  walk_job_t                   job;
  logic [NUM_WALKERS-1:0]      job_ready;
  logic [NUM_WALKERS-1:0]      end_valid;
  walk_end_t [NUM_WALKERS-1:0] end_msg;
  logic [NUM_WALKERS-1:0]      end_ready;

  logic                        run_valid;
  run_job_t                    run;
  logic                        run_dequeue;
  logic                        done_valid;
  run_done_t                   done;
  logic                        done_ready;

  logic                        cfg_valid;
  cfg_op_t                     cfg;
  logic                        cfg_ready;
  logic                        cfg_rsp_valid;
  cfg_rsp_t                    cfg_rsp;

  logic                        evt_discarded;
  logic                        evt_duplicate;
  logic                        evt_overflow;
  logic                        evt_expiry;
  logic                        evt_delivered;
  logic                        evt_released;

  state_pipe #(
    .NUM_WALKERS (NUM_WALKERS)
  ) u_state (
    .clk                      (core_clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .alloc_init_done          (alloc_init_done),
    .timer_init_done          (timer_init_done),
    .init_done                (init_done),
    .in_valid                 (ingress_valid),
    .in_desc                  (ingress_desc),
    .in_count_plus1           (ingress_count_plus1),
    .in_age                   (ingress_age),
    .in_take                  (ingress_take),
    .in_search_bearer         (ingress_search_bearer),
    .in_search_overdue        (ingress_search_overdue),
    .in_search_hit            (ingress_search_hit),
    .timer_read_valid         (timer_read_valid),
    .timer_read_bearer        (timer_read_bearer),
    .timer_read_word          (timer_read_word),
    .timer_scan_force         (timer_scan_force),
    .timer_slot_ok            (timer_slot_ok),
    .timer_slot_reserve       (timer_slot_reserve),
    .timer_slot_reserve_macro (timer_slot_reserve_macro),
    .timer_slot_return        (timer_slot_return),
    .timer_slot_return_macro  (timer_slot_return_macro),
    .timer_write_valid        (timer_write_valid),
    .timer_write_bearer       (timer_write_bearer),
    .timer_write_word         (timer_write_word),
    .exp_valid                (exp_valid),
    .exp_bearer               (exp_bearer),
    .exp_deadline             (exp_deadline),
    .exp_ready                (exp_ready),
    .tick_next                (tick_next),
    .tick_step                (tick_step),
    .duration_table           (duration_table),
    .dlv_ok                   (dlv_ok),
    .dlv_reserve              (dlv_reserve),
    .dlv_return               (dlv_return),
    .dlv_write                (dlv_write),
    .dlv_data                 (dlv_pipe_data),
    .upd_ok                   (upd_ok),
    .upd_reserve              (upd_reserve),
    .upd_return               (upd_return),
    .upd_write                (upd_write),
    .upd_data                 (upd_pipe_data),
    .rel_ok                   (rel_ok),
    .rel_reserve              (rel_reserve),
    .rel_return               (rel_return),
    .rel_write                (rel_write),
    .rel_data                 (rel_pipe_data),
    .alloc_valid              (alloc_valid),
    .alloc_ptr                (alloc_ptr),
    .alloc_level              (alloc_level),
    .pool_empty               (pool_empty),
    .alloc_take               (alloc_take),
    .job_valid                (job_valid),
    .job                      (job),
    .job_ready                (job_ready),
    .end_valid                (end_valid),
    .end_msg                  (end_msg),
    .end_ready                (end_ready),
    .run_valid                (run_valid),
    .run                      (run),
    .run_dequeue              (run_dequeue),
    .done_valid               (done_valid),
    .done                     (done),
    .done_ready               (done_ready),
    .cfg_valid                (cfg_valid),
    .cfg                      (cfg),
    .cfg_ready                (cfg_ready),
    .cfg_rsp_valid            (cfg_rsp_valid),
    .cfg_rsp                  (cfg_rsp),
    .evt_discarded            (evt_discarded),
    .evt_duplicate            (evt_duplicate),
    .evt_overflow             (evt_overflow),
    .evt_expiry               (evt_expiry)
  );

  timer_scan u_timer (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .tick_prescale      (tick_prescale),
    .tick               (tick),
    .tick_next          (tick_next),
    .tick_step          (tick_step),
    .init_done          (timer_init_done),
    .read_valid         (timer_read_valid),
    .read_bearer        (timer_read_bearer),
    .read_word          (timer_read_word),
    .scan_force         (timer_scan_force),
    .slot_ok            (timer_slot_ok),
    .slot_reserve       (timer_slot_reserve),
    .slot_reserve_macro (timer_slot_reserve_macro),
    .slot_return        (timer_slot_return),
    .slot_return_macro  (timer_slot_return_macro),
    .write_valid        (timer_write_valid),
    .write_bearer       (timer_write_bearer),
    .write_word         (timer_write_word),
    .exp_valid          (exp_valid),
    .exp_bearer         (exp_bearer),
    .exp_deadline       (exp_deadline),
    .exp_ready          (exp_ready)
  );

  // ===========================================================================
  // Output queues
  // ===========================================================================

  logic        dlv_push_valid;
  descriptor_t dlv_push;
  logic        dlv_push_ready;
  logic        rel_push_valid;
  logic [31:0] rel_push_handle;
  logic        rel_push_ready;
  logic        dlv_queue_valid;
  logic        upd_queue_valid;
  logic        rel_queue_valid;

  delivery_queue u_dlv_q (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .pipe_reserve  (dlv_reserve),
    .pipe_return   (dlv_return),
    .pipe_write    (dlv_write),
    .pipe_data     (dlv_pipe_data),
    .pipe_ok       (dlv_ok),
    .push_valid    (dlv_push_valid),
    .push_data     (dlv_push),
    .push_ready    (dlv_push_ready),
    .dlv_valid     (dlv_queue_valid),
    .dlv_data      (dlv_data),
    .dlv_ready     (dlv_ready),
    .evt_delivered (evt_delivered)
  );

  update_queue u_upd_q (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .pipe_reserve (upd_reserve),
    .pipe_return  (upd_return),
    .pipe_write   (upd_write),
    .pipe_data    (upd_pipe_data),
    .pipe_ok      (upd_ok),
    .upd_valid    (upd_queue_valid),
    .upd_data     (upd_data),
    .upd_ready    (upd_ready)
  );

  release_queue u_rel_q (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .pipe_reserve (rel_reserve),
    .pipe_return  (rel_return),
    .pipe_write   (rel_write),
    .pipe_data    (rel_pipe_data),
    .pipe_ok      (rel_ok),
    .push_valid   (rel_push_valid),
    .push_handle  (rel_push_handle),
    .push_ready   (rel_push_ready),
    .rel_valid    (rel_queue_valid),
    .rel_data     (rel_data),
    .rel_ready    (rel_ready),
    .evt_released (evt_released)
  );

  assign dlv_valid = dlv_queue_valid & core_rst_n;
  assign upd_valid = upd_queue_valid & core_rst_n;
  assign rel_valid = rel_queue_valid & core_rst_n;

  // ===========================================================================
  // Node pool masters
  // ===========================================================================

  logic [NUM_MASTERS-1:0]        m_req_valid;
  logic [NUM_MASTERS-1:0]        m_req_ready;
  logic [NUM_MASTERS-1:0][11:0]  m_req_node;
  logic [NUM_MASTERS-1:0]        m_req_desc;
  logic [NUM_MASTERS-1:0]        m_req_write;
  logic [NUM_MASTERS-1:0][3:0]   m_req_mask;
  logic [NUM_MASTERS-1:0][63:0]  m_req_wdata;
  logic [NUM_MASTERS-1:0][3:0]   m_req_tag;
  logic [NUM_MASTERS-1:0]        m_rsp_valid;
  logic [NUM_MASTERS-1:0]        m_rsp_write;
  logic [NUM_MASTERS-1:0][3:0]   m_rsp_tag;
  logic [NUM_MASTERS-1:0][63:0]  m_rsp_rdata;

  logic [NUM_WALKERS:0]          free_valid;
  logic [NUM_WALKERS:0][11:0]    free_ptr;
  logic [NUM_WALKERS:0]          free_ready;

  logic [NUM_WALKERS-1:0]        stat_valid;
  logic [NUM_WALKERS*7-1:0]      stat_search_reads;
  logic [NUM_WALKERS*7-1:0]      stat_remark_reads;

  for (genvar w = 0; w < NUM_WALKERS; w++) begin : g_walker
    walker #(
      .WALKER_ID (w)
    ) u_walker (
      .clk               (core_clk),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .job_valid         (job_valid[w]),
      .job               (job),
      .job_ready         (job_ready[w]),
      .end_valid         (end_valid[w]),
      .end_msg           (end_msg[w]),
      .end_ready         (end_ready[w]),
      .stat_valid        (stat_valid[w]),
      .stat_search_reads (stat_search_reads[w*7 +: 7]),
      .stat_remark_reads (stat_remark_reads[w*7 +: 7]),
      .free_valid        (free_valid[w]),
      .free_ptr          (free_ptr[w]),
      .free_ready        (free_ready[w]),
      .node_req_valid    (m_req_valid[w]),
      .node_req_ready    (m_req_ready[w]),
      .node_req_node     (m_req_node[w]),
      .node_req_desc     (m_req_desc[w]),
      .node_req_write    (m_req_write[w]),
      .node_req_mask     (m_req_mask[w]),
      .node_req_wdata    (m_req_wdata[w]),
      .node_req_tag      (m_req_tag[w]),
      .node_rsp_valid    (m_rsp_valid[w]),
      .node_rsp_write    (m_rsp_write[w]),
      .node_rsp_tag      (m_rsp_tag[w]),
      .node_rsp_rdata    (m_rsp_rdata[w])
    );
  end

  node_allocator #(
    .NUM_WALKERS (NUM_WALKERS)
  ) u_alloc (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .alloc_valid    (alloc_valid),
    .alloc_ptr      (alloc_ptr),
    .alloc_level    (alloc_level),
    .pool_empty     (pool_empty),
    .alloc_take     (alloc_take),
    .init_done      (alloc_init_done),
    .free_valid     (free_valid),
    .free_ptr       (free_ptr),
    .free_ready     (free_ready),
    .node_req_valid (m_req_valid[ALLOC_MASTER]),
    .node_req_ready (m_req_ready[ALLOC_MASTER]),
    .node_req_node  (m_req_node[ALLOC_MASTER]),
    .node_req_desc  (m_req_desc[ALLOC_MASTER]),
    .node_req_write (m_req_write[ALLOC_MASTER]),
    .node_req_mask  (m_req_mask[ALLOC_MASTER]),
    .node_req_wdata (m_req_wdata[ALLOC_MASTER]),
    .node_req_tag   (m_req_tag[ALLOC_MASTER]),
    .node_rsp_valid (m_rsp_valid[ALLOC_MASTER]),
    .node_rsp_write (m_rsp_write[ALLOC_MASTER]),
    .node_rsp_tag   (m_rsp_tag[ALLOC_MASTER]),
    .node_rsp_rdata (m_rsp_rdata[ALLOC_MASTER])
  );

  release_engine u_release (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .run_valid       (run_valid),
    .run             (run),
    .run_dequeue     (run_dequeue),
    .done_valid      (done_valid),
    .done            (done),
    .done_ready      (done_ready),
    .dlv_push_valid  (dlv_push_valid),
    .dlv_push        (dlv_push),
    .dlv_push_ready  (dlv_push_ready),
    .rel_push_valid  (rel_push_valid),
    .rel_push_handle (rel_push_handle),
    .rel_push_ready  (rel_push_ready),
    .free_valid      (free_valid[NUM_WALKERS]),
    .free_ptr        (free_ptr[NUM_WALKERS]),
    .free_ready      (free_ready[NUM_WALKERS]),
    .node_req_valid  (m_req_valid[RELEASE_MASTER]),
    .node_req_ready  (m_req_ready[RELEASE_MASTER]),
    .node_req_node   (m_req_node[RELEASE_MASTER]),
    .node_req_desc   (m_req_desc[RELEASE_MASTER]),
    .node_req_write  (m_req_write[RELEASE_MASTER]),
    .node_req_mask   (m_req_mask[RELEASE_MASTER]),
    .node_req_wdata  (m_req_wdata[RELEASE_MASTER]),
    .node_req_tag    (m_req_tag[RELEASE_MASTER]),
    .node_rsp_valid  (m_rsp_valid[RELEASE_MASTER]),
    .node_rsp_write  (m_rsp_write[RELEASE_MASTER]),
    .node_rsp_tag    (m_rsp_tag[RELEASE_MASTER]),
    .node_rsp_rdata  (m_rsp_rdata[RELEASE_MASTER])
  );

  // ===========================================================================
  // Crossbar and banks
  // ===========================================================================

  logic [NUM_BANKS-1:0]       b_req_valid;
  logic [NUM_BANKS-1:0][3:0]  b_req_master;
  logic [NUM_BANKS-1:0][3:0]  b_req_tag;
  logic [NUM_BANKS-1:0][8:0]  b_req_index;
  logic [NUM_BANKS-1:0]       b_req_desc;
  logic [NUM_BANKS-1:0]       b_req_write;
  logic [NUM_BANKS-1:0][3:0]  b_req_mask;
  logic [NUM_BANKS-1:0][63:0] b_req_wdata;
  logic [NUM_BANKS-1:0]       b_rsp_valid;
  logic [NUM_BANKS-1:0][3:0]  b_rsp_master;
  logic [NUM_BANKS-1:0][3:0]  b_rsp_tag;
  logic [NUM_BANKS-1:0]       b_rsp_write;
  logic [NUM_BANKS-1:0][63:0] b_rsp_rdata;

  node_xbar #(
    .NUM_WALKERS (NUM_WALKERS)
  ) u_xbar (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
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
      .clk        (core_clk),
      .rst_n      (core_rst_n),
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

  // ===========================================================================
  // Registers and ring
  // ===========================================================================

  logic        acc_valid;
  logic [15:0] acc_addr;
  logic        acc_write;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic [7:0]  acc_status;

  logic        ring_start;
  logic [15:0] ring_addr;
  logic        ring_write;
  logic [31:0] ring_wdata;
  logic        ring_idle;
  logic        ring_core_ready;
  logic        ring_done;
  logic [31:0] ring_rdata;
  logic [7:0]  ring_status;

  csr_block #(
    .NUM_WALKERS (NUM_WALKERS)
  ) u_csr (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .acc_valid         (acc_valid),
    .acc_addr          (acc_addr),
    .acc_write         (acc_write),
    .acc_wdata         (acc_wdata),
    .acc_done          (acc_done),
    .acc_rdata         (acc_rdata),
    .acc_status        (acc_status),
    .cfg_valid         (cfg_valid),
    .cfg               (cfg),
    .cfg_ready         (cfg_ready),
    .cfg_rsp_valid     (cfg_rsp_valid),
    .cfg_rsp           (cfg_rsp),
    .tick_prescale     (tick_prescale),
    .duration_table    (duration_table),
    .tick              (tick),
    .evt_accepted      (evt_accepted),
    .evt_delivered     (evt_delivered),
    .evt_released      (evt_released),
    .evt_discarded     (evt_discarded),
    .evt_duplicate     (evt_duplicate),
    .evt_overflow      (evt_overflow),
    .evt_expiry        (evt_expiry),
    .stat_valid        (stat_valid),
    .stat_search_reads (stat_search_reads),
    .stat_remark_reads (stat_remark_reads),
    .init_done         (init_done)
  );

  cdc_handshake u_cdc (
    .ring_clk        (ring_clk_root),
    .ring_rst_n      (ring_domain_rst_n),
    .ring_start      (ring_start),
    .ring_addr       (ring_addr),
    .ring_write      (ring_write),
    .ring_wdata      (ring_wdata),
    .ring_idle       (ring_idle),
    .ring_core_ready (ring_core_ready),
    .ring_done       (ring_done),
    .ring_rdata      (ring_rdata),
    .ring_status     (ring_status),
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .init_done       (init_done),
    .acc_valid       (acc_valid),
    .acc_addr        (acc_addr),
    .acc_write       (acc_write),
    .acc_wdata       (acc_wdata),
    .acc_done        (acc_done),
    .acc_rdata       (acc_rdata),
    .acc_status      (acc_status)
  );

  // ring_out_valid and ring_out_data come straight from the node's flops, which
  // a ring reset clears together at the first ring_clk edge.
  ring_node u_ring (
    .clk            (ring_clk_root),
    .rst_n          (ring_domain_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .acc_start      (ring_start),
    .acc_addr       (ring_addr),
    .acc_write      (ring_write),
    .acc_wdata      (ring_wdata),
    .acc_idle       (ring_idle),
    .core_ready     (ring_core_ready),
    .acc_done       (ring_done),
    .acc_rdata      (ring_rdata),
    .acc_status     (ring_status)
  );

endmodule
