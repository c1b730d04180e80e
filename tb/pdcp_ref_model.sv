// =============================================================================
// pdcp_ref_model.sv : untimed reference model of the reorder rules
// =============================================================================

package pdcp_ref_model;

  import pdcp_pkg::*;

  // ---------------------------------------------------------------------------
  // Sizes and margins
  // ---------------------------------------------------------------------------

  localparam int     POOL_NODES    = NUM_BANKS * BANK_NODES;
  localparam int     MAX_VIEWS     = 32;
  localparam longint SWEEP_CYCLES  = 4096;
  // Ingress, replay and a walk can hold an operation this long before S3 when
  // no output is held, so a timer start is placed within this many cycles.
  localparam longint ISSUE_SLACK   = 1024;
  // S0 to the last output of an expiry run, with every ready high.
  localparam longint EXPIRY_SLACK  = 1024;

  typedef enum int {
    REASON_DISCARD,
    REASON_DUPLICATE,
    REASON_OVERFLOW,
    REASON_FLUSH
  } release_reason_e;

  function automatic string reason_name(release_reason_e reason);
    case (reason)
      REASON_DISCARD:   return "discard";
      REASON_DUPLICATE: return "duplicate";
      REASON_OVERFLOW:  return "overflow";
      default:          return "flush";
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Timer environment shared by every view
  // ---------------------------------------------------------------------------

  // The tick of the design is known only within a window, from a TICK read
  // (value seen between two cycles) or from the release of the core reset.
  class timer_env;
    longint tick_at;
    longint seen_first;
    longint seen_last;
    longint prescale;
    int     duration_lo [8];
    int     duration_hi [8];

    function new();
      reset(0);
    endfunction

    function void reset(longint cycle);
      int defaults [8] = '{0, 1, 2, 4, 8, 16, 32, 64};
      tick_at    = 0;
      seen_first = cycle;
      seen_last  = cycle + 640;
      prescale   = MIN_PRESCALE;
      for (int k = 0; k < 8; k++) begin
        duration_lo[k] = defaults[k];
        duration_hi[k] = defaults[k];
      end
    endfunction

    function void calibrate(longint value, longint first, longint last, longint scale);
      tick_at    = value;
      seen_first = first;
      seen_last  = last;
      prescale   = (scale < MIN_PRESCALE) ? MIN_PRESCALE : scale;
    endfunction

    function longint tick_lo(longint cycle);
      if (cycle <= seen_last)
        return tick_at;
      return tick_at + (cycle - seen_last) / prescale;
    endfunction

    function longint tick_hi(longint cycle);
      if (cycle <= seen_first)
        return tick_at + 1;
      return tick_at + (cycle - seen_first) / prescale + 1;
    endfunction

    // first cycle at which the tick is surely at or past the given value
    function longint reached_by(longint tick);
      if (tick <= tick_at)
        return seen_last;
      return seen_last + (tick - tick_at) * prescale;
    endfunction

    // first cycle at which the tick may be at or past the given value
    function longint possible_from(longint tick);
      if (tick <= tick_at + 1)
        return seen_first;
      return seen_first + (tick - tick_at - 1) * prescale;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // One possible state of one bearer
  // ---------------------------------------------------------------------------

  class bearer_view;
    timer_env    env;
    bit [31:0]   rx_deliv;
    bit [31:0]   rx_next;
    bit [31:0]   rx_reord;
    bit          running;
    longint      deadline_lo;
    longint      deadline_hi;
    bit          enable;
    int          limit;
    int          duration_sel;
    descriptor_t stored [bit [31:0]];

    // outputs still to be seen, in the order the design must give them
    descriptor_t     want_dlv [$];
    bit [31:0]       want_upd [$];
    release_reason_e want_rel [bit [31:0]];
    int              rel_op [bit [31:0]];
    int              op_seq;

    int discarded;
    int duplicates;
    int overflow;
    int expiries;
    int flushed;
    int delivered;
    string path;

    function new(timer_env shared);
      env = shared;
      clear();
    endfunction

    function void clear();
      rx_deliv     = 0;
      rx_next      = 0;
      rx_reord     = 0;
      running      = 0;
      deadline_lo  = 0;
      deadline_hi  = 0;
      enable       = 1;
      limit        = REORDER_LIMIT;
      duration_sel = 7;
      stored.delete();
      want_dlv.delete();
      want_upd.delete();
      want_rel.delete();
      rel_op.delete();
      op_seq       = 0;
      discarded    = 0;
      duplicates   = 0;
      overflow     = 0;
      expiries     = 0;
      flushed      = 0;
      delivered    = 0;
      path         = "";
    endfunction

    function bearer_view copy();
      bearer_view other = new(env);
      other.rx_deliv     = rx_deliv;
      other.rx_next      = rx_next;
      other.rx_reord     = rx_reord;
      other.running      = running;
      other.deadline_lo  = deadline_lo;
      other.deadline_hi  = deadline_hi;
      other.enable       = enable;
      other.limit        = limit;
      other.duration_sel = duration_sel;
      other.stored       = stored;
      other.want_dlv     = want_dlv;
      other.want_upd     = want_upd;
      other.want_rel     = want_rel;
      other.rel_op       = rel_op;
      other.op_seq       = op_seq;
      other.discarded    = discarded;
      other.duplicates   = duplicates;
      other.overflow     = overflow;
      other.expiries     = expiries;
      other.flushed      = flushed;
      other.delivered    = delivered;
      other.path         = path;
      return other;
    endfunction

    function bit same_as(bearer_view other);
      if (rx_deliv != other.rx_deliv || rx_next != other.rx_next)
        return 0;
      if (running != other.running || (running && rx_reord != other.rx_reord))
        return 0;
      if (running && (deadline_lo != other.deadline_lo || deadline_hi != other.deadline_hi))
        return 0;
      if (stored.size() != other.stored.size() || want_dlv.size() != other.want_dlv.size())
        return 0;
      if (want_upd.size() != other.want_upd.size() || want_rel.size() != other.want_rel.size())
        return 0;
      if (expiries != other.expiries || discarded != other.discarded)
        return 0;
      foreach (want_dlv[i])
        if (want_dlv[i] != other.want_dlv[i])
          return 0;
      foreach (want_upd[i])
        if (want_upd[i] != other.want_upd[i])
          return 0;
      foreach (stored[count])
        if (!other.stored.exists(count))
          return 0;
      foreach (want_rel[handle])
        if (!other.want_rel.exists(handle))
          return 0;
      return 1;
    endfunction

    function bit idle();
      return want_dlv.size() == 0 && want_upd.size() == 0 && want_rel.size() == 0;
    endfunction

    // -------------------------------------------------------------------------
    // Rules
    // -------------------------------------------------------------------------

    function void release_handle(bit [31:0] handle, release_reason_e reason);
      want_rel[handle] = reason;
      rel_op[handle]   = op_seq;
      case (reason)
        REASON_DISCARD:   discarded++;
        REASON_DUPLICATE: duplicates++;
        REASON_OVERFLOW:  overflow++;
        default:          flushed++;
      endcase
    endfunction

    function void deliver(descriptor_t desc);
      want_dlv.push_back(desc);
      delivered++;
    endfunction

    function void deliver_run_from(bit [31:0] first);
      rx_deliv = first;
      while (stored.exists(rx_deliv)) begin
        deliver(stored[rx_deliv]);
        stored.delete(rx_deliv);
        rx_deliv = rx_deliv + 1;
      end
    endfunction

    function void start_timer(longint start_lo, longint start_hi);
      rx_reord    = rx_next;
      running     = 1;
      deadline_lo = start_lo + env.duration_lo[duration_sel];
      deadline_hi = start_hi + env.duration_hi[duration_sel];
    endfunction

    function void timer_rule(longint start_lo, longint start_hi);
      if (running && rx_deliv >= rx_reord)
        running = 0;
      if (!running && rx_deliv < rx_next)
        start_timer(start_lo, start_hi);
    endfunction

    function void pdu(descriptor_t desc, bit pool_empty, longint start_lo, longint start_hi);
      bit [31:0] count = desc.count;

      op_seq++;

      if (!enable || count < rx_deliv || longint'(count) >= longint'(rx_deliv) + WINDOW) begin
        release_handle(desc.handle, REASON_DISCARD);
        return;
      end

      if (count == rx_deliv) begin
        deliver(desc);
        if (count >= rx_next)
          rx_next = count + 1;
        deliver_run_from(count + 1);
        want_upd.push_back(rx_deliv);
        timer_rule(start_lo, start_hi);
        return;
      end

      // The limit and the pool are tested before the search that finds a
      // duplicate, so a duplicate at the limit leaves as overflow.
      if (stored.size() >= limit || pool_empty) begin
        release_handle(desc.handle, REASON_OVERFLOW);
        return;
      end

      if (stored.exists(count)) begin
        release_handle(desc.handle, REASON_DUPLICATE);
        return;
      end

      stored[count] = desc;
      if (count >= rx_next)
        rx_next = count + 1;
      timer_rule(start_lo, start_hi);
    endfunction

    function void expiry(longint start_hi);
      bit [31:0] below [$];
      longint    start_lo = deadline_lo;

      foreach (stored[count])
        if (count < rx_reord)
          below.push_back(count);
      foreach (below[i]) begin
        deliver(stored[below[i]]);
        stored.delete(below[i]);
      end
      deliver_run_from(rx_reord);
      want_upd.push_back(rx_deliv);
      expiries++;
      running = 0;
      if (rx_deliv < rx_next)
        start_timer(start_lo, start_hi);
      path = {path, "E"};
    endfunction

    function void flush();
      op_seq++;
      foreach (stored[count])
        release_handle(stored[count].handle, REASON_FLUSH);
      stored.delete();
      running = 0;
      rx_next = rx_deliv;
    endfunction

    function bit set_rx_deliv(bit [31:0] value);
      if (stored.size() != 0)
        return 0;
      rx_deliv = value;
      rx_next  = value;
      running  = 0;
      want_upd.push_back(value);
      return 1;
    endfunction

    function void set_config(bit [31:0] word);
      enable       = word[0];
      limit        = int'(word[6:1]) + 1;
      duration_sel = int'(word[9:7]);
    endfunction

    function bit [31:0] config_word();
      bit [31:0] word = 0;
      word[0]   = enable;
      word[6:1] = 6'(limit - 1);
      word[9:7] = 3'(duration_sel);
      return word;
    endfunction

    function bit expiry_possible(longint cycle);
      return running && env.tick_hi(cycle) >= deadline_lo;
    endfunction

    function longint expiry_due(longint cycle);
      return env.reached_by(deadline_hi) + 2 * SWEEP_CYCLES + EXPIRY_SLACK;
    endfunction

    // -------------------------------------------------------------------------
    // Matching of design outputs
    // -------------------------------------------------------------------------

    function bit take_dlv(descriptor_t desc);
      if (want_dlv.size() == 0 || want_dlv[0] != desc)
        return 0;
      void'(want_dlv.pop_front());
      return 1;
    endfunction

    function bit take_upd(bit [31:0] value);
      if (want_upd.size() == 0 || want_upd[0] != value)
        return 0;
      void'(want_upd.pop_front());
      return 1;
    endfunction

    // Releases of one bearer leave in the order of the operations that
    // cause them; those of one flush in any order.
    function bit take_rel(bit [31:0] handle);
      if (!want_rel.exists(handle))
        return 0;
      foreach (rel_op[other])
        if (rel_op[other] < rel_op[handle])
          return 0;
      want_rel.delete(handle);
      rel_op.delete(handle);
      return 1;
    endfunction

    function bit owes_release(bit [31:0] handle);
      return want_rel.exists(handle);
    endfunction

    function string describe();
      string text;
      text = $sformatf("RX_DELIV %0d RX_NEXT %0d RX_REORD %0d timer %0d deadline %0d..%0d stored %0d",
                       rx_deliv, rx_next, rx_reord, running, deadline_lo, deadline_hi, stored.size());
      if (want_dlv.size() != 0)
        text = {text, $sformatf(" next delivery COUNT %0d handle %h", want_dlv[0].count, want_dlv[0].handle)};
      if (want_upd.size() != 0)
        text = {text, $sformatf(" next update %0d", want_upd[0])};
      if (want_rel.size() != 0)
        text = {text, $sformatf(" releases %0d", want_rel.size())};
      if (path != "")
        text = {text, " path ", path};
      return text;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Whole block: every bearer's possible views, handles and counters
  // ---------------------------------------------------------------------------

  class reorder_model;
    timer_env   env;
    bearer_view views [NUM_BEARERS][$];
    int         owner [bit [31:0]];
    int         stored_cache [NUM_BEARERS];
    int         pool_used;
    bit         watched [NUM_BEARERS];
    longint     now;
    longint     last_op [NUM_BEARERS];

    longint     accepted;
    longint     dropped_by_reset;
    int         most_views;
    string      why;

    function new();
      env = new();
      for (int b = 0; b < NUM_BEARERS; b++) begin
        bearer_view fresh = new(env);
        views[b].push_back(fresh);
        watched[b] = 0;
      end
      accepted         = 0;
      dropped_by_reset = 0;
      most_views       = 1;
      now              = 0;
      core_reset(0);
    endfunction

    // -------------------------------------------------------------------------
    // Resets and bookkeeping
    // -------------------------------------------------------------------------

    function void core_reset(longint cycle);
      for (int b = 0; b < NUM_BEARERS; b++) begin
        bearer_view fresh = new(env);
        if (views[b].size() != 0) begin
          dropped_by_reset += views[b][0].want_dlv.size() + views[b][0].want_rel.size();
          dropped_by_reset += views[b][0].stored.size();
        end
        views[b].delete();
        views[b].push_back(fresh);
        stored_cache[b] = 0;
        last_op[b]      = -100000;
      end
      owner.delete();
      pool_used = 0;
      accepted  = 0;
      env.reset(cycle);
    endfunction

    function void set_time(longint cycle);
      now = cycle;
    endfunction

    function void refresh(int b);
      pool_used -= stored_cache[b];
      stored_cache[b] = views[b][0].stored.size();
      pool_used += stored_cache[b];
      if (views[b].size() > most_views)
        most_views = views[b].size();
    endfunction

    function bit trim(int b);
      bearer_view kept [$];
      for (int i = 0; i < views[b].size(); i++) begin
        bit twin = 0;
        foreach (kept[j])
          if (kept[j].same_as(views[b][i]))
            twin = 1;
        if (!twin)
          kept.push_back(views[b][i]);
      end
      views[b] = kept;
      if (views[b].size() > MAX_VIEWS) begin
        why = $sformatf("bearer %0d has %0d open orderings of its expiry, the stimulus is too dense",
                        b, views[b].size());
        return 0;
      end
      refresh(b);
      return 1;
    endfunction

    // Every view that could have expired before this operation gets a twin in
    // which it did, because the order of an expiry and an operation of the
    // same bearer that arrives at about its deadline is free.
    function void fork_expiry(int b);
      bearer_view more [$];
      for (int i = 0; i < views[b].size(); i++)
        if (views[b][i].expiry_possible(now + ISSUE_SLACK)) begin
          bearer_view twin = views[b][i].copy();
          twin.expiry(env.tick_hi(now + ISSUE_SLACK));
          more.push_back(twin);
        end
      foreach (more[i])
        views[b].push_back(more[i]);
    endfunction

    function longint start_lo();
      return env.tick_lo(now);
    endfunction

    function longint start_hi();
      return env.tick_hi(now + ISSUE_SLACK);
    endfunction

    // -------------------------------------------------------------------------
    // Operations, in the order the bearer takes them
    // -------------------------------------------------------------------------

    function bit accept(descriptor_t desc);
      int b = int'(desc.bearer);
      bit empty_pool = pool_used >= POOL_NODES;

      accepted++;
      owner[desc.handle] = b;
      last_op[b] = now;
      fork_expiry(b);
      for (int i = 0; i < views[b].size(); i++)
        views[b][i].pdu(desc, empty_pool, start_lo(), start_hi());
      return trim(b);
    endfunction

    function bit flush(int b);
      last_op[b] = now;
      fork_expiry(b);
      for (int i = 0; i < views[b].size(); i++)
        views[b][i].flush();
      return trim(b);
    endfunction

    // returns 1 where the write is taken, 0 where refused, -1 where views disagree
    function int set_rx_deliv(int b, bit [31:0] value);
      int taken = 0;
      int refused = 0;
      last_op[b] = now;
      fork_expiry(b);
      for (int i = 0; i < views[b].size(); i++)
        if (views[b][i].set_rx_deliv(value))
          taken++;
        else
          refused++;
      void'(trim(b));
      if (taken != 0 && refused != 0)
        return -1;
      return (taken != 0) ? 1 : 0;
    endfunction

    function bit set_config(int b, bit [31:0] word);
      last_op[b] = now;
      fork_expiry(b);
      for (int i = 0; i < views[b].size(); i++)
        views[b][i].set_config(word);
      return trim(b);
    endfunction

    // whether some view shows this timer bit and stored count, without
    // dropping any
    function bit status_matches(int b, bit [31:0] value);
      for (int i = 0; i < views[b].size(); i++)
        if ({24'b0, views[b][i].running, 7'(views[b][i].stored.size())} == value)
          return 1;
      return 0;
    endfunction

    // keeps the views that agree with a value read from the bearer
    function bit observe(int b, string field, bit [31:0] value);
      bearer_view kept [$];
      for (int i = 0; i < views[b].size(); i++) begin
        bearer_view view = views[b][i];
        for (int pass = 0; pass < 2; pass++) begin
          bit [31:0] want;
          if (pass == 1) begin
            if (!view.expiry_possible(now))
              break;
            view = view.copy();
            view.expiry(env.tick_hi(now));
          end
          case (field)
            "rx_deliv": want = view.rx_deliv;
            "config":   want = view.config_word();
            default:    want = {24'b0, view.running, 7'(view.stored.size())};
          endcase
          if (want == value) begin
            kept.push_back(view);
            break;
          end
        end
      end
      if (kept.size() == 0) begin
        why = $sformatf("bearer %0d %s read %h, model %s", b, field, value, views[b][0].describe());
        return 0;
      end
      views[b] = kept;
      return trim(b);
    endfunction

    // -------------------------------------------------------------------------
    // Outputs of the design
    // -------------------------------------------------------------------------

    function bit delivered(descriptor_t desc);
      int b = int'(desc.bearer);
      bearer_view kept [$];
      for (int i = 0; i < views[b].size(); i++) begin
        if (views[b][i].take_dlv(desc))
          kept.push_back(views[b][i]);
        else if (views[b][i].expiry_possible(now)) begin
          bearer_view twin = views[b][i].copy();
          twin.expiry(env.tick_hi(now));
          if (twin.take_dlv(desc))
            kept.push_back(twin);
        end
      end
      if (kept.size() == 0) begin
        why = $sformatf("delivery bearer %0d COUNT %0d handle %h not expected, model %s",
                        b, desc.count, desc.handle, views[b][0].describe());
        return 0;
      end
      views[b] = kept;
      return trim(b);
    endfunction

    function bit updated(int b, bit [31:0] value);
      bearer_view kept [$];
      for (int i = 0; i < views[b].size(); i++) begin
        if (views[b][i].take_upd(value))
          kept.push_back(views[b][i]);
        else if (views[b][i].expiry_possible(now)) begin
          bearer_view twin = views[b][i].copy();
          twin.expiry(env.tick_hi(now));
          if (twin.take_upd(value))
            kept.push_back(twin);
        end
      end
      if (kept.size() == 0) begin
        why = $sformatf("update bearer %0d RX_DELIV %0d not expected, model %s",
                        b, value, views[b][0].describe());
        return 0;
      end
      views[b] = kept;
      return trim(b);
    endfunction

    function bit released(bit [31:0] handle);
      int b;
      bearer_view kept [$];
      if (!owner.exists(handle)) begin
        why = $sformatf("release of handle %h that was never accepted since the last core reset", handle);
        return 0;
      end
      b = owner[handle];
      for (int i = 0; i < views[b].size(); i++)
        if (views[b][i].take_rel(handle))
          kept.push_back(views[b][i]);
      if (kept.size() == 0) begin
        if (views[b][0].owes_release(handle))
          why = $sformatf("release of handle %h (bearer %0d) ahead of a release of an earlier operation, model %s",
                          handle, b, views[b][0].describe());
        else
          why = $sformatf("release of handle %h (bearer %0d) not expected, model %s",
                          handle, b, views[b][0].describe());
        return 0;
      end
      views[b] = kept;
      return trim(b);
    endfunction

    // Drops the views of watched bearers whose expiry is overdue; an error
    // when none is left.
    function bit check_due();
      for (int b = 0; b < NUM_BEARERS; b++) begin
        bearer_view kept [$];
        if (!watched[b])
          continue;
        for (int i = 0; i < views[b].size(); i++)
          if (!(views[b][i].running && now > views[b][i].expiry_due(now)))
            kept.push_back(views[b][i]);
        if (kept.size() == 0) begin
          why = $sformatf("expiry of bearer %0d overdue (due by cycle %0d), model %s",
                          b, views[b][0].expiry_due(now), views[b][0].describe());
          return 0;
        end
        views[b] = kept;
        refresh(b);
      end
      return 1;
    endfunction

    // -------------------------------------------------------------------------
    // Queries
    // -------------------------------------------------------------------------

    function bit bearer_idle(int b);
      for (int i = 0; i < views[b].size(); i++)
        if (views[b][i].idle())
          return 1;
      return 0;
    endfunction

    function bit all_idle();
      for (int b = 0; b < NUM_BEARERS; b++)
        if (!bearer_idle(b))
          return 0;
      return 1;
    endfunction

    function string first_waiting();
      for (int b = 0; b < NUM_BEARERS; b++)
        if (!bearer_idle(b))
          return $sformatf("bearer %0d still owes outputs, model %s", b, views[b][0].describe());
      return "nothing owed";
    endfunction

    function bit expiry_open(int b);
      for (int i = 0; i < views[b].size(); i++)
        if (views[b][i].running && views[b][i].expiry_possible(now))
          return 1;
      return 0;
    endfunction

    function bit single(int b);
      return views[b].size() == 1;
    endfunction

    // range of one counter over the views of every bearer
    function void counter_range(string name, output longint low, output longint high);
      low  = 0;
      high = 0;
      for (int b = 0; b < NUM_BEARERS; b++) begin
        longint bearer_low  = 64'h7fff_ffff_ffff_ffff;
        longint bearer_high = 0;
        for (int i = 0; i < views[b].size(); i++) begin
          longint value;
          case (name)
            "discarded":  value = views[b][i].discarded;
            "duplicates": value = views[b][i].duplicates;
            "overflow":   value = views[b][i].overflow;
            "expiries":   value = views[b][i].expiries;
            "flushed":    value = views[b][i].flushed;
            default:      value = views[b][i].delivered;
          endcase
          if (value < bearer_low)
            bearer_low = value;
          if (value > bearer_high)
            bearer_high = value;
        end
        low  += bearer_low;
        high += bearer_high;
      end
    endfunction

    function int stored_count(int b);
      return views[b][0].stored.size();
    endfunction

    function bit [31:0] rx_deliv_of(int b);
      return views[b][0].rx_deliv;
    endfunction

    function bit [31:0] rx_next_of(int b);
      return views[b][0].rx_next;
    endfunction

    function bit running_of(int b);
      for (int i = 0; i < views[b].size(); i++)
        if (views[b][i].running)
          return 1;
      return 0;
    endfunction
  endclass

endpackage
