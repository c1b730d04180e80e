// =============================================================================
// pdcp_tb_pkg.sv : stimulus, random numbers and failure reporting
// =============================================================================

package pdcp_tb_pkg;

  import pdcp_pkg::*;
  import pdcp_ref_model::*;

  // ---------------------------------------------------------------------------
  // Ring frame
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [7:0]   length;
    logic [63:0]  first;
    logic [127:0] bytes;
  } ring_frame_t;

  function automatic logic [127:0] request_bytes(logic [6:0] hops, logic [7:0] command,
                                                 logic [15:0] address, logic [31:0] data);
    logic [127:0] bytes = '0;
    bytes[7:0]   = {1'b0, hops};
    bytes[15:8]  = command;
    bytes[23:16] = address[15:8];
    bytes[31:24] = address[7:0];
    bytes[39:32] = data[31:24];
    bytes[47:40] = data[23:16];
    bytes[55:48] = data[15:8];
    bytes[63:56] = data[7:0];
    return bytes;
  endfunction

  // ---------------------------------------------------------------------------
  // Bench context
  // ---------------------------------------------------------------------------

  // Methods of a class are compiled once, where the simulator would copy a
  // module function into every call site of every test.
  class bench_context;
    string        test_name;
    int           errors;
    int           max_errors;
    longint       cycle;
    bit [63:0]    rng;
    reorder_model model;

    descriptor_t  offer_q [$];
    bit [31:0]    next_handle;
    bit [31:0]    base_of [NUM_BEARERS];

    int           gen_bearers [$];
    int           gen_gap_max;
    int           gen_early_max;
    int           gen_single_max;
    int           gen_duplicate_percent;
    bit           gen_shuffle;
    bit [31:0]    gen_base [NUM_BEARERS];
    bit [31:0]    schedule [NUM_BEARERS][$];
    longint       gen_early;
    longint       gen_inserts;
    longint       gen_total;
    int           filler_next;

    function new(string name, int seed, int error_limit, reorder_model shared);
      test_name   = name;
      errors      = 0;
      max_errors  = error_limit;
      cycle       = 0;
      model       = shared;
      // xorshift state must not be zero
      rng         = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
      next_handle = 32'h0100_0000 * 32'(seed % 200 + 1);
      offer_q.delete();
      gen_bearers.delete();
      gen_duplicate_percent = 0;
      gen_early   = 0;
      gen_inserts = 0;
      gen_total   = 0;
      filler_next = 0;
      gen_shape(16, 5, 7, 0);
      for (int b = 0; b < NUM_BEARERS; b++) begin
        base_of[b]  = 0;
        gen_base[b] = 0;
        schedule[b].delete();
      end
    endfunction

    // -------------------------------------------------------------------------
    // Random numbers and reports
    // -------------------------------------------------------------------------

    // Own generator, so that both simulators draw the same stimulus.
    function int unsigned random_below(int unsigned limit);
      rng = rng ^ (rng << 13);
      rng = rng ^ (rng >> 7);
      rng = rng ^ (rng << 17);
      if (limit == 0)
        return 0;
      return int'(rng[55:24] % limit);
    endfunction

    function void fail(string port, string text);
      errors++;
      $display("ERROR at %0t ps, clk cycle %0d, %s: %s", $time, cycle, port, text);
      if (errors >= max_errors) begin
        $display("BENCH FAIL %s: %0d errors, first shown above", test_name, errors);
        $error("%s failed", test_name);
        $finish;
      end
    endfunction

    function void note(string text);
      $display("[%0d] %s", cycle, text);
    endfunction

    // -------------------------------------------------------------------------
    // Descriptors
    // -------------------------------------------------------------------------

    function descriptor_t make_pdu(int bearer, bit [31:0] count);
      descriptor_t desc;
      desc.bearer = bearer_t'(bearer);
      desc.count  = count;
      desc.handle = next_handle;
      desc.length = 16'(random_below(65536));
      desc.flags  = 7'(random_below(128));
      next_handle = next_handle + 32'h0000_0001;
      return desc;
    endfunction

    function void push_pdu(int bearer, bit [31:0] count);
      offer_q.push_back(make_pdu(bearer, count));
    endfunction

    function bit offered_to(int bearer);
      foreach (offer_q[i])
        if (int'(offer_q[i].bearer) == bearer)
          return 1;
      return 0;
    endfunction

    function bit offered_in(int first, int step);
      foreach (offer_q[i])
        if (int'(offer_q[i].bearer) >= first && (int'(offer_q[i].bearer) - first) % step == 0)
          return 1;
      return 0;
    endfunction

    function void take_base(int bearer);
      base_of[bearer] = model.rx_deliv_of(bearer);
    endfunction

    function void push_rel(int bearer, int offset);
      push_pdu(bearer, base_of[bearer] + 32'(offset));
    endfunction

    // offsets first .. first+63 in random order
    function void shuffle_offsets(output int offsets [64], input int first);
      for (int i = 0; i < 64; i++)
        offsets[i] = first + i;
      for (int i = 63; i > 0; i--) begin
        int j     = int'(random_below(i + 1));
        int value = offsets[i];
        offsets[i] = offsets[j];
        offsets[j] = value;
      end
    endfunction

    function void push_permutation(int bearer, int first, int last);
      int offsets [$];
      for (int i = first; i <= last; i++)
        offsets.push_back(i);
      for (int i = offsets.size() - 1; i > 0; i--) begin
        int j     = int'(random_below(i + 1));
        int value = offsets[i];
        offsets[i] = offsets[j];
        offsets[j] = value;
      end
      foreach (offsets[i])
        push_rel(bearer, offsets[i]);
    endfunction

    // -------------------------------------------------------------------------
    // Traffic generator
    // -------------------------------------------------------------------------

    function void gen_use(int first, int last, int step);
      gen_bearers.delete();
      for (int b = first; b <= last; b += step)
        gen_bearers.push_back(b);
    endfunction

    function void gen_shape(int gap_max, int early_max, int single_max, bit shuffle);
      gen_gap_max    = gap_max;
      gen_early_max  = early_max;
      gen_single_max = single_max;
      gen_shuffle    = shuffle;
    endfunction

    // Starts every bearer afresh from what the model holds now.
    function void gen_restart();
      for (int b = 0; b < NUM_BEARERS; b++) begin
        schedule[b].delete();
        gen_base[b] = model.rx_next_of(b);
      end
    endfunction

    // A block is a few in-order PDUs, then an early group sent ahead of a
    // gap, then the gap in order.
    function void plan_block(int bearer);
      int        singles = int'(random_below(gen_single_max + 1));
      int        gap     = 1 + int'(random_below(gen_gap_max));
      int        early   = 1 + int'(random_below(gen_early_max));
      bit [31:0] group [$];
      bit [31:0] first;

      for (int i = 0; i < singles; i++) begin
        schedule[bearer].push_back(gen_base[bearer]);
        gen_base[bearer] = gen_base[bearer] + 1;
      end

      first = gen_base[bearer];
      for (int i = 0; i < early; i++)
        group.push_back(first + gap + i);
      if (gen_shuffle)
        for (int i = early - 1; i > 0; i--) begin
          int        j     = int'(random_below(i + 1));
          bit [31:0] value = group[i];
          group[i] = group[j];
          group[j] = value;
        end
      // an early PDU below one sent before it in its group is an insert
      foreach (group[i]) begin
        schedule[bearer].push_back(group[i]);
        for (int j = 0; j < i; j++)
          if (group[j] > group[i]) begin
            gen_inserts++;
            break;
          end
      end
      for (int i = 0; i < gap; i++)
        schedule[bearer].push_back(first + i);

      gen_base[bearer] = first + gap + early;
      gen_early += early;
      gen_total += singles + gap + early;
    endfunction

    function void gen_push();
      int        bearer = gen_bearers[random_below(gen_bearers.size())];
      bit [31:0] count;
      if (gen_duplicate_percent != 0 && random_below(100) < gen_duplicate_percent && gen_base[bearer] > 4) begin
        push_pdu(bearer, gen_base[bearer] - 1 - random_below(4));
        return;
      end
      if (schedule[bearer].size() == 0)
        plan_block(bearer);
      count = schedule[bearer].pop_front();
      push_pdu(bearer, count);
    endfunction

    function int open_schedules();
      int open = 0;
      for (int b = 0; b < NUM_BEARERS; b++)
        if (schedule[b].size() != 0)
          open++;
      return open;
    endfunction

    // next PDU of a schedule left open when the generator stopped
    function void push_open();
      int open [$];
      int b;
      for (int i = 0; i < NUM_BEARERS; i++)
        if (schedule[i].size() != 0)
          open.push_back(i);
      if (open.size() == 0)
        return;
      b = open[random_below(open.size())];
      push_pdu(b, schedule[b].pop_front());
    endfunction

    // in-order PDU on one of the bearers kept for spacing others apart
    function void push_filler();
      int b = 400 + filler_next % 112;
      filler_next++;
      push_pdu(b, gen_base[b]);
      gen_base[b] = gen_base[b] + 1;
    endfunction
  endclass

endpackage
