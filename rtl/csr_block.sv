// =============================================================================
// csr_block.sv : register map, counters and bearer configuration access
// =============================================================================

module csr_block
  import pdcp_pkg::*;
#(
  parameter int NUM_WALKERS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // access from the crossing, one at a time
  input  logic                     acc_valid,
  input  logic [15:0]              acc_addr,
  input  logic                     acc_write,
  input  logic [31:0]              acc_wdata,
  output logic                     acc_done,
  output logic [31:0]              acc_rdata,
  output logic [7:0]               acc_status,

  // state pipeline
  output logic                     cfg_valid,
  output cfg_op_t                  cfg,
  input  logic                     cfg_ready,
  input  logic                     cfg_rsp_valid,
  input  cfg_rsp_t                 cfg_rsp,

  // timer
  output logic [15:0]              tick_prescale,
  output logic [8*15-1:0]          duration_table,
  input  tick_t                    tick,

  // events and walker statistics
  input  logic                     evt_accepted,
  input  logic                     evt_delivered,
  input  logic                     evt_released,
  input  logic                     evt_discarded,
  input  logic                     evt_duplicate,
  input  logic                     evt_overflow,
  input  logic                     evt_expiry,
  input  logic [NUM_WALKERS-1:0]   stat_valid,
  input  logic [NUM_WALKERS*7-1:0] stat_search_reads,
  input  logic [NUM_WALKERS*7-1:0] stat_remark_reads,

  input  logic                     init_done
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE     = 32'h5044_0100;
  localparam logic [15:0] PRESCALE_MIN = 16'(MIN_PRESCALE);

  // Word index, address[7:2]
  localparam logic [5:0] REG_ID           = 6'h00;
  localparam logic [5:0] REG_STATUS       = 6'h01;
  localparam logic [5:0] REG_PRESCALE     = 6'h02;
  localparam logic [5:0] REG_TICK         = 6'h03;
  localparam logic [5:0] REG_DURATION_0   = 6'h04;
  localparam logic [5:0] REG_DURATION_7   = 6'h0b;
  localparam logic [5:0] REG_BEARER_SEL   = 6'h10;
  localparam logic [5:0] REG_BEARER_CFG   = 6'h11;
  localparam logic [5:0] REG_RX_DELIV     = 6'h12;
  localparam logic [5:0] REG_BEARER_STAT  = 6'h13;
  localparam logic [5:0] REG_FLUSH        = 6'h14;
  localparam logic [5:0] REG_COUNTER_0    = 6'h20;
  localparam logic [5:0] REG_COUNTER_6    = 6'h26;
  localparam logic [5:0] REG_MAX_SEARCH   = 6'h27;
  localparam logic [5:0] REG_MAX_REMARK   = 6'h28;

  localparam logic [7:0] STATUS_OK          = 8'h00;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'h01;

  localparam int NUM_COUNTERS = 7;

  // Reset durations 0, 1, 2, 4, 8, 16, 32, 64 ticks
  localparam logic [14:0] DURATION_RESET [8] = '{
    15'd0, 15'd1, 15'd2, 15'd4, 15'd8, 15'd16, 15'd32, 15'd64
  };

  logic [14:0] duration [8];

  for (genvar k = 0; k < 8; k++) begin : g_duration
    assign duration_table[15*k +: 15] = duration[k];
  end

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic [5:0] word;
  logic       in_map;
  logic       is_duration;
  logic       is_counter;
  logic       is_bearer_op;
  logic       read_ok;
  logic       write_ok;
  logic [2:0] duration_index;

  assign word           = acc_addr[7:2];
  assign in_map         = (acc_addr[15:8] == 8'd0) && (acc_addr[1:0] == 2'd0);
  assign is_duration    = (word >= REG_DURATION_0) && (word <= REG_DURATION_7);
  assign is_counter     = (word >= REG_COUNTER_0) && (word <= REG_COUNTER_6);
  assign duration_index = word[2:0] - REG_DURATION_0[2:0];

  always_comb begin
    read_ok  = 1'b0;
    write_ok = 1'b0;
    if (in_map) begin
      case (word)
        REG_ID,
        REG_STATUS,
        REG_TICK,
        REG_BEARER_STAT,
        REG_MAX_SEARCH,
        REG_MAX_REMARK:  read_ok  = 1'b1;
        REG_PRESCALE,
        REG_BEARER_SEL,
        REG_BEARER_CFG,
        REG_RX_DELIV: begin
          read_ok  = 1'b1;
          write_ok = 1'b1;
        end
        REG_FLUSH:       write_ok = 1'b1;
        default: begin
          read_ok  = is_duration || is_counter;
          write_ok = is_duration;
        end
      endcase
    end
  end

  assign is_bearer_op = in_map && ((word == REG_BEARER_CFG) || (word == REG_RX_DELIV)
                                || (word == REG_BEARER_STAT) || (word == REG_FLUSH));

  // ---------------------------------------------------------------------------
  // Global registers
  // ---------------------------------------------------------------------------

  logic       global_access;
  logic       global_write;
  logic [8:0] bearer_sel;

  assign global_access = acc_valid && !(is_bearer_op && (acc_write ? write_ok : read_ok));
  assign global_write  = acc_valid && acc_write && write_ok && !is_bearer_op;

  // Every gate of this block also opens in reset, for the synchronous reset
  // of the registers behind it.
  logic global_clk;

  clock_gate u_global_gate (
    .clk         (clk),
    .enable      (global_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (global_clk)
  );

  // Values below the sweep time act and read back as the sweep time
  always_ff @(posedge global_clk) begin
    if (!rst_n) begin
      tick_prescale  <= PRESCALE_MIN;
      duration       <= DURATION_RESET;
      bearer_sel     <= 9'd0;
    end else begin
      if (word == REG_PRESCALE)
        tick_prescale <= (acc_wdata[15:0] < PRESCALE_MIN) ? PRESCALE_MIN : acc_wdata[15:0];
      if (is_duration)
        duration[duration_index] <= acc_wdata[14:0];
      if (word == REG_BEARER_SEL)
        bearer_sel <= acc_wdata[8:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  logic [NUM_COUNTERS-1:0] events;
  logic [31:0]             counters [NUM_COUNTERS];

  always_ff @(posedge clk) begin
    if (!rst_n)
      events <= '0;
    else
      events <= {evt_expiry, evt_overflow, evt_duplicate, evt_discarded,
                 evt_released, evt_delivered, evt_accepted};
  end

  for (genvar index = 0; index < NUM_COUNTERS; index++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (events[index] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n)
        count <= 32'd0;
      else
        count <= count + 32'd1;
    end

    assign counters[index] = count;
  end

  // ---------------------------------------------------------------------------
  // Walker read statistics
  // ---------------------------------------------------------------------------

  // The maximum over all walkers is taken in a registered tree, four walkers a
  // group, to keep each stage within two compares.
  localparam int NUM_GROUPS  = (NUM_WALKERS + 3) / 4;
  localparam int STAT_SLOTS  = 4 * NUM_GROUPS;

  function automatic logic [6:0] larger(input logic [6:0] first, input logic [6:0] second);
    return (first > second) ? first : second;
  endfunction

  logic [STAT_SLOTS-1:0]   valid_slots;
  logic [7*STAT_SLOTS-1:0] search_slots;
  logic [7*STAT_SLOTS-1:0] remark_slots;
  logic [6:0] stat_input [2][STAT_SLOTS];
  logic [6:0] group_max  [2][NUM_GROUPS];
  logic [6:0] group_pad  [2][4];
  logic [6:0] batch_max  [2];
  logic [6:0] stat_max   [2];

  assign valid_slots  = STAT_SLOTS'(stat_valid);
  assign search_slots = (7*STAT_SLOTS)'(stat_search_reads);
  assign remark_slots = (7*STAT_SLOTS)'(stat_remark_reads);

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < STAT_SLOTS; slot++) begin
      if (!rst_n || !valid_slots[slot]) begin
        stat_input[0][slot] <= 7'd0;
        stat_input[1][slot] <= 7'd0;
      end else begin
        stat_input[0][slot] <= search_slots[7*slot +: 7];
        stat_input[1][slot] <= remark_slots[7*slot +: 7];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int kind = 0; kind < 2; kind++) begin
      for (int group = 0; group < NUM_GROUPS; group++) begin
        if (!rst_n)
          group_max[kind][group] <= 7'd0;
        else
          group_max[kind][group] <= larger(larger(stat_input[kind][4*group],     stat_input[kind][4*group + 1]),
                                           larger(stat_input[kind][4*group + 2], stat_input[kind][4*group + 3]));
      end
    end
  end

  always_comb begin
    for (int kind = 0; kind < 2; kind++) begin
      for (int group = 0; group < 4; group++) begin
        group_pad[kind][group] = 7'd0;
        if (group < NUM_GROUPS)
          group_pad[kind][group] = group_max[kind][group];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int kind = 0; kind < 2; kind++) begin
      if (!rst_n)
        batch_max[kind] <= 7'd0;
      else
        batch_max[kind] <= larger(larger(group_pad[kind][0], group_pad[kind][1]),
                                  larger(group_pad[kind][2], group_pad[kind][3]));
    end
  end

  logic stat_clk;

  clock_gate u_stat_gate (
    .clk         (clk),
    .enable      (batch_max[0] > stat_max[0] || batch_max[1] > stat_max[1] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stat_clk)
  );

  always_ff @(posedge stat_clk) begin
    for (int kind = 0; kind < 2; kind++) begin
      if (!rst_n)
        stat_max[kind] <= 7'd0;
      else
        stat_max[kind] <= larger(stat_max[kind], batch_max[kind]);
    end
  end

  // ---------------------------------------------------------------------------
  // Per-bearer operations
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    OP_IDLE  = 2'd0,
    OP_OFFER = 2'd1,
    OP_WAIT  = 2'd2
  } op_state_e;

  op_state_e  op_state;
  logic [5:0] op_word;
  logic       bearer_start;

  assign bearer_start = acc_valid && is_bearer_op && (acc_write ? write_ok : read_ok);
  assign cfg_valid    = (op_state == OP_OFFER);

  always_ff @(posedge clk) begin
    if (bearer_start) begin
      op_word    <= word;
      cfg.bearer <= bearer_sel;
      cfg.data   <= acc_wdata;
      if (!acc_write)
        cfg.kind <= CFG_READ;
      else if (word == REG_RX_DELIV)
        cfg.kind <= CFG_INIT;
      else if (word == REG_FLUSH)
        cfg.kind <= CFG_FLUSH;
      else
        cfg.kind <= CFG_WRITE;
    end
  end

  // A busy bearer answers CFG_BUSY, and the operation is offered again until
  // the bearer's list operation has ended.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_state <= OP_IDLE;
    end else begin
      case (op_state)
        OP_IDLE:  if (bearer_start)                    op_state <= OP_OFFER;
        OP_OFFER: if (cfg_ready)                       op_state <= OP_WAIT;
        OP_WAIT:  if (cfg_rsp_valid)                   op_state <= (cfg_rsp.status == CFG_BUSY) ? OP_OFFER : OP_IDLE;
        default:                                       op_state <= OP_IDLE;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Access response
  // ---------------------------------------------------------------------------

  logic        bearer_finish;
  logic [31:0] global_rdata;

  assign bearer_finish = (op_state == OP_WAIT) && cfg_rsp_valid && (cfg_rsp.status != CFG_BUSY);

  always_comb begin
    global_rdata = 32'd0;
    case (word)
      REG_ID:         global_rdata = ID_VALUE;
      REG_STATUS:     global_rdata = {30'd0, init_done, init_done};
      REG_PRESCALE:   global_rdata = {16'd0, tick_prescale};
      REG_TICK:       global_rdata = {16'd0, tick};
      REG_BEARER_SEL: global_rdata = {23'd0, bearer_sel};
      REG_MAX_SEARCH: global_rdata = {25'd0, stat_max[0]};
      REG_MAX_REMARK: global_rdata = {25'd0, stat_max[1]};
      default: begin
        if (is_duration)
          global_rdata = {17'd0, duration[duration_index]};
        for (int index = 0; index < NUM_COUNTERS; index++) begin
          if (word == REG_COUNTER_0 + 6'(index))
            global_rdata = counters[index];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      acc_done <= 1'b0;
    else
      acc_done <= global_access || bearer_finish;
  end

  // Only ok and bad address arise here, so one flop holds the status
  logic bad_address;

  assign acc_status = bad_address ? STATUS_BAD_ADDRESS : STATUS_OK;

  always_ff @(posedge clk) begin
    if (global_access) begin
      if (acc_write ? !write_ok : !read_ok) begin
        acc_rdata   <= 32'd0;
        bad_address <= 1'b1;
      end else begin
        acc_rdata   <= acc_write ? 32'd0 : global_rdata;
        bad_address <= 1'b0;
      end
    end else if (bearer_finish) begin
      if (cfg_rsp.status != CFG_OK) begin
        acc_rdata   <= 32'd0;
        bad_address <= 1'b1;
      end else if (cfg.kind != CFG_READ) begin
        acc_rdata   <= 32'd0;
        bad_address <= 1'b0;
      end else begin
        bad_address <= 1'b0;
        case (op_word)
          REG_BEARER_CFG: acc_rdata <= cfg_rsp.config_word;
          REG_RX_DELIV:   acc_rdata <= cfg_rsp.rx_deliv;
          default:        acc_rdata <= cfg_rsp.status_word;
        endcase
      end
    end
  end

endmodule
