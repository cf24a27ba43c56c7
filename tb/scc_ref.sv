package scc_ref_pkg;

  import scc_tb_pkg::*;

  typedef struct packed {
    logic valid;
    logic remote;
    logic [3:0] dirty;
    logic [1:0] scope;
    logic [24:0] tag;
    logic [7:0] age;
  } way_state_t;

  localparam logic [2:0] EFFECT_NONE = 3'd0;
  localparam logic [2:0] EFFECT_INSTALL = 3'd1;
  localparam logic [2:0] EFFECT_WRITE = 3'd2;
  localparam logic [2:0] EFFECT_WRITE_SCOPE = 3'd3;
  localparam logic [2:0] EFFECT_VICTIM = 3'd4;

  typedef struct packed {
    logic hit;
    logic retry;
    logic [2:0] way;
    logic [2:0] effect;
    logic [2:0] effect_way;
  } outcome_t;

  localparam int KNOWN_FREE = 0;
  localparam int KNOWN_BUSY = 1;
  localparam int UNKNOWN = 2;

  class writeback;
    logic [32:0] line;
    int set_index;
    int way;
    logic [3:0] mask;
    logic [1:0] scope;
    bit walker;
    longint alloc_edge;
    longint b_edge;
    int id;
    bit error;
    bit maybe_reported;

    function new(logic [32:0] line, int way, logic [3:0] mask, logic [1:0] scope, bit walker, longint alloc_edge);
      this.line = line;
      this.set_index = int'(line[7:0]);
      this.way = way;
      this.mask = mask;
      this.scope = scope;
      this.walker = walker;
      this.alloc_edge = alloc_edge;
      this.b_edge = -1;
      this.id = -1;
      this.error = 0;
      this.maybe_reported = 0;
    endfunction

    function bit fits(logic [32:0] aw_line, int first, int length);
      return aw_line == line && first == lowest_bit(mask) && length == highest_bit(mask) - lowest_bit(mask);
    endfunction

    function string describe();
      return $sformatf("line %h (set %0d way %0d) mask %b scope %0d", line, set_index, way, mask, scope);
    endfunction
  endclass

  // A crossbar allocation that the AW stream must show in order. A FILL answered with retry can leave it
  // open which victim, if any, was written back, because the result looks the same either way.
  class allocation;
    int serial;
    writeback options[$];
    bit maybe_none;
    longint result_edge;
    int set_index;
    longint empty_cycles = 0;

    function bit definite();
      return options.size() == 1 && !maybe_none;
    endfunction
  endclass

  class scc_ref;
    way_state_t ways [SETS][WAYS];
    logic [7:0] fill_counter;
    int entries_total;

    // the smallest and largest limit on the entries in use that CTRL.WB_LIMIT may impose now
    int limit_low;
    int limit_high;

    writeback entries[$];
    writeback by_id [int];
    writeback error_entries[$];
    allocation expected[$];
    writeback walker_expected [logic [32:0]];
    writeback walker_optional [logic [32:0]];
    int quarantine [int];

    int deferred_count;
    int deferred_none;
    int serial_next;

    bit fence_open;
    bit fence_release;
    logic [1:0] fence_scope;
    longint fence_accept_edge;
    longint last_done_edge;
    bit contested [SETS];
    bit candidate [SETS][WAYS];
    bit candidate_dirty [SETS][WAYS];
    writeback fence_walker[$];

    function new(int entries_total);
      this.entries_total = entries_total;
      this.limit_low = entries_total;
      this.limit_high = entries_total;
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < SETS; s++) begin
        contested[s] = 0;
        for (int w = 0; w < WAYS; w++) begin
          ways[s][w] = '0;
          candidate[s][w] = 0;
          candidate_dirty[s][w] = 0;
        end
      end
      fill_counter = 0;
      deferred_count = 0;
      deferred_none = 0;
      serial_next = 0;
      entries.delete();
      by_id.delete();
      error_entries.delete();
      expected.delete();
      walker_expected.delete();
      walker_optional.delete();
      quarantine.delete();
      fence_walker.delete();
      fence_open = 0;
      fence_release = 0;
      fence_scope = 0;
      fence_accept_edge = -1;
      last_done_edge = -1000;
    endfunction

    // queries for the requester
    function int find_way(logic [32:0] line);
      for (int w = 0; w < WAYS; w++)
        if (ways[line[7:0]][w].valid && ways[line[7:0]][w].tag == line[32:8])
          return w;
      return -1;
    endfunction

    function way_state_t state_of(logic [32:0] line);
      int w;
      w = find_way(line);
      return w < 0 ? way_state_t'(0) : ways[line[7:0]][w];
    endfunction

    function bit quarantined(int set_index);
      return quarantine.exists(set_index);
    endfunction

    function int entries_used();
      int used;
      used = 0;
      foreach (entries[i])
        if (entries[i].b_edge < 0)
          used++;
      foreach (expected[i])
        if (!expected[i].definite())
          used++;
      return used;
    endfunction

    function bit unresolved();
      foreach (expected[i])
        if (!expected[i].definite())
          return 1;
      return 0;
    endfunction

    // entries of a set or line that are open or answered in the last few cycles
    function bit set_recent(int set_index, longint stamp);
      foreach (entries[i])
        if (entries[i].set_index == set_index && (entries[i].b_edge < 0 || entries[i].b_edge >= stamp - 8))
          return 1;
      return 0;
    endfunction

    function bit line_recent(logic [32:0] line, longint stamp);
      foreach (entries[i])
        if (entries[i].line == line && (entries[i].b_edge < 0 || entries[i].b_edge >= stamp - 8))
          return 1;
      return 0;
    endfunction

    function bit set_has_fence_work(int set_index, bit is_release, logic [1:0] scope);
      for (int w = 0; w < WAYS; w++)
        if (ways[set_index][w].valid && ways[set_index][w].scope == scope &&
            (is_release ? ways[set_index][w].dirty != 0 : ways[set_index][w].remote))
          return 1;
      return 0;
    endfunction

    function int candidate_way(logic [32:0] line);
      for (int w = 0; w < WAYS; w++)
        if (candidate[line[7:0]][w] && ways[line[7:0]][w].tag == line[32:8])
          return w;
      return -1;
    endfunction

    function writeback walker_entry(logic [32:0] line);
      foreach (fence_walker[i])
        if (fence_walker[i].line == line)
          return fence_walker[i];
      return null;
    endfunction

    function bit in_fence_window(longint stamp);
      return (fence_open && stamp >= fence_accept_edge) || stamp <= last_done_edge + 8;
    endfunction

    // A response at edge b frees its entry for an op accepted at edge k somewhere between k-3 and k+4, since
    // the cycle in which the tracker match and the free list see it is not specified at the ports.
    function int entry_status(writeback entry, longint stamp);
      if (entry.b_edge < 0 || entry.b_edge > stamp + 4)
        return KNOWN_BUSY;
      if (entry.b_edge < stamp - 3)
        return KNOWN_FREE;
      return UNKNOWN;
    endfunction

    function int pending_status(logic [32:0] line, longint stamp);
      int status;
      status = KNOWN_FREE;
      foreach (entries[i])
        if (entries[i].line == line) begin
          int one;
          one = entry_status(entries[i], stamp);
          if (one == KNOWN_BUSY)
            return KNOWN_BUSY;
          if (one == UNKNOWN)
            status = UNKNOWN;
        end
      return status;
    endfunction

    function int busy_status(int set_index, int way, longint stamp);
      int status;
      status = KNOWN_FREE;
      foreach (entries[i])
        if (entries[i].set_index == set_index && entries[i].way == way) begin
          int one;
          one = entry_status(entries[i], stamp);
          if (one == KNOWN_BUSY)
            return KNOWN_BUSY;
          if (one == UNKNOWN)
            status = UNKNOWN;
        end
      return status;
    endfunction

    // The walker may hold any number of entries while a fence is open, so a crossbar op that needs one can
    // then always be refused. Entries in use at or above the limit refuse it as well, whichever limit applies.
    function int free_status(longint stamp);
      int sure;
      int unsure;
      sure = 0;
      unsure = 0;
      if (in_fence_window(stamp))
        return UNKNOWN;
      foreach (entries[i]) begin
        int one;
        one = entry_status(entries[i], stamp);
        if (one == KNOWN_BUSY)
          sure++;
        else if (one == UNKNOWN)
          unsure++;
      end
      foreach (expected[i])
        if (!expected[i].definite())
          unsure++;
      if (sure >= limit_high)
        return KNOWN_BUSY;
      if (sure + unsure < limit_low)
        return KNOWN_FREE;
      return UNKNOWN;
    endfunction

    function logic [7:0] distance(int set_index, int way);
      return fill_counter - ways[set_index][way].age;
    endfunction

    // oldest way among a candidate mask, the lower-numbered one of equal ages
    function logic [7:0] oldest(int set_index, logic [7:0] candidates);
      logic [7:0] best;
      int chosen;
      best = 0;
      chosen = -1;
      for (int w = 0; w < WAYS; w++)
        if (candidates[w] && (chosen < 0 || distance(set_index, w) > best)) begin
          best = distance(set_index, w);
          chosen = w;
        end
      return chosen < 0 ? 8'd0 : 8'd1 << chosen;
    endfunction

    // every outcome of one op for one choice of the unknowns
    function void evaluate(logic [2:0] op, logic [32:0] line, logic [3:0] mask, logic [1:0] scope, bit free,
                           bit pending, logic [7:0] busy, ref outcome_t outcomes[$]);
      int set_index;
      int hit_way;
      outcome_t result;
      logic [7:0] clean;
      logic [7:0] dirty;
      logic [7:0] choice;
      set_index = int'(line[7:0]);
      hit_way = find_way(line);
      result = '0;

      if (op == OP_READ) begin
        if (hit_way >= 0) begin
          result.hit = 1;
          result.way = 3'(hit_way);
        end else begin
          result.retry = pending;
        end
        outcomes.push_back(result);
        return;
      end

      if (op == OP_WRITE) begin
        if (hit_way < 0) begin
          result.retry = pending;
        end else if (mask != 0 && ways[set_index][hit_way].dirty != 0 && ways[set_index][hit_way].scope != scope) begin
          if (!free || busy[hit_way]) begin
            result.retry = 1;
          end else begin
            result.hit = 1;
            result.way = 3'(hit_way);
            result.effect = EFFECT_WRITE_SCOPE;
            result.effect_way = 3'(hit_way);
          end
        end else begin
          result.hit = 1;
          result.way = 3'(hit_way);
          result.effect = EFFECT_WRITE;
          result.effect_way = 3'(hit_way);
        end
        outcomes.push_back(result);
        return;
      end

      if (op != OP_FILL_LOCAL && op != OP_FILL_REMOTE) begin
        outcomes.push_back(result);
        return;
      end

      // fill
      if (hit_way >= 0) begin
        outcomes.push_back(result);
        return;
      end
      if (pending) begin
        result.retry = 1;
        outcomes.push_back(result);
        return;
      end
      for (int w = 0; w < WAYS; w++)
        if (!ways[set_index][w].valid && !busy[w]) begin
          result.hit = 1;
          result.way = 3'(w);
          result.effect = EFFECT_INSTALL;
          result.effect_way = 3'(w);
          outcomes.push_back(result);
          return;
        end
      clean = 0;
      dirty = 0;
      for (int w = 0; w < WAYS; w++)
        if (ways[set_index][w].valid && !busy[w]) begin
          if (ways[set_index][w].dirty == 0)
            clean[w] = 1;
          else
            dirty[w] = 1;
        end
      if (clean != 0) begin
        choice = oldest(set_index, clean);
        for (int w = 0; w < WAYS; w++)
          if (choice[w]) begin
            result.hit = 1;
            result.way = 3'(w);
            result.effect = EFFECT_INSTALL;
            result.effect_way = 3'(w);
            outcomes.push_back(result);
          end
        return;
      end
      result.retry = 1;
      for (int w = 0; w < WAYS; w++)
        if (!ways[set_index][w].valid && busy[w]) begin
          outcomes.push_back(result);
          return;
        end
      if (dirty != 0 && free) begin
        choice = oldest(set_index, dirty);
        for (int w = 0; w < WAYS; w++)
          if (choice[w]) begin
            result.effect = EFFECT_VICTIM;
            result.effect_way = 3'(w);
            outcomes.push_back(result);
          end
        return;
      end
      outcomes.push_back(result);
    endfunction

    function writeback allocate(logic [32:0] line, int way, logic [3:0] mask, logic [1:0] scope, longint stamp);
      writeback entry;
      entry = new(line, way, mask, scope, 0, stamp);
      return entry;
    endfunction

    function void commit_entry(writeback entry, longint result_edge);
      allocation record;
      record = new();
      record.serial = serial_next;
      serial_next++;
      entries.push_back(entry);
      record.options.push_back(entry);
      record.maybe_none = 0;
      record.result_edge = result_edge;
      record.set_index = entry.set_index;
      expected.push_back(record);
    endfunction

    // state change of one op; returns the entry it allocated, if any
    function writeback apply(logic [2:0] op, logic [32:0] line, logic [3:0] mask, logic [1:0] scope, outcome_t outcome,
                             longint accept_edge);
      int set_index;
      int w;
      writeback entry;
      logic [32:0] victim_line;
      set_index = int'(line[7:0]);
      w = int'(outcome.effect_way);
      entry = null;
      case (outcome.effect)
        EFFECT_INSTALL: begin
          ways[set_index][w].valid = 1;
          ways[set_index][w].remote = op == OP_FILL_REMOTE;
          ways[set_index][w].dirty = mask;
          ways[set_index][w].scope = scope;
          ways[set_index][w].tag = line[32:8];
          ways[set_index][w].age = fill_counter;
          fill_counter = fill_counter + 1;
        end
        EFFECT_WRITE: begin
          if (mask != 0) begin
            ways[set_index][w].dirty = ways[set_index][w].dirty | mask;
            ways[set_index][w].scope = scope;
          end else if (ways[set_index][w].dirty == 0) begin
            ways[set_index][w].scope = scope;
          end
        end
        EFFECT_WRITE_SCOPE: begin
          entry = allocate(line, w, ways[set_index][w].dirty, ways[set_index][w].scope, accept_edge);
          ways[set_index][w].dirty = mask;
          ways[set_index][w].scope = scope;
        end
        EFFECT_VICTIM: begin
          victim_line = line_of(ways[set_index][w].tag, 8'(set_index));
          entry = allocate(victim_line, w, ways[set_index][w].dirty,
                           ways[set_index][w].scope, accept_edge);
          ways[set_index][w].dirty = 0;
          ways[set_index][w].valid = 0;
        end
        default: ;
      endcase
      follow_fence(set_index, w, outcome.effect == EFFECT_INSTALL);
      return entry;
    endfunction

    // A crossbar op ahead of the walk changes what the walk finds at this way. Only directed sequences do
    // this, at times when the walk has not reached the set yet.
    function void follow_fence(int set_index, int w, bit installed);
      way_state_t state;
      logic [32:0] line;
      bit fits_fence;
      if (!fence_open)
        return;
      state = ways[set_index][w];
      line = line_of(state.tag, 8'(set_index));
      fits_fence = state.valid && state.scope == fence_scope && (fence_release ? state.dirty != 0 : state.remote);
      if (installed) begin
        candidate[set_index][w] = 0;
        candidate_dirty[set_index][w] = 0;
        if (fence_release && contested[set_index] && fits_fence && walker_entry(line) == null) begin
          writeback entry;
          entry = new(line, w, state.dirty, fence_scope, 1, fence_accept_edge);
          walker_optional[line] = entry;
        end
        return;
      end
      if (walker_optional.exists(line)) begin
        if (!fits_fence || state.dirty == 0)
          walker_optional.delete(line);
        else
          walker_optional[line].mask = state.dirty;
      end
      if (fence_release ? !contested[set_index] : !candidate[set_index][w])
        return;
      if (!fence_release)
        candidate_dirty[set_index][w] = fits_fence && state.dirty != 0;
      if (!fence_release && !fits_fence)
        candidate[set_index][w] = 0;
      if (!fits_fence || state.dirty == 0) begin
        if (walker_expected.exists(line))
          walker_expected.delete(line);
      end else if (walker_expected.exists(line)) begin
        walker_expected[line].mask = state.dirty;
      end else if (walker_entry(line) == null) begin
        writeback entry;
        entry = new(line, w, state.dirty, fence_scope, 1, fence_accept_edge);
        walker_expected[line] = entry;
      end
    endfunction

    function string describe_outcomes(outcome_t outcomes[$]);
      string text;
      text = "";
      foreach (outcomes[i])
        text = {text, $sformatf(" {hit %0d retry %0d way %0d}", outcomes[i].hit, outcomes[i].retry,
                                outcomes[i].hit ? outcomes[i].way : 0)};
      return text;
    endfunction

    // Checks one crossbar result against every outcome that the unknowns allow and applies it. Returns an
    // empty string when the result is allowed. applied holds the outcome taken, with effect NONE while the
    // choice waits for the AW stream.
    function string lookup(logic [2:0] op, logic [32:0] line, logic [3:0] mask, logic [1:0] scope,
                           longint accept_edge, longint result_edge, logic hit, logic retry, logic [2:0] way,
                           output outcome_t applied);
      int set_index;
      int hit_way;
      int free_state;
      int pending_state;
      int busy_state [WAYS];
      int unknown_items [$];
      outcome_t outcomes [$];
      outcome_t matching [$];
      logic [2:0] expected_way;
      set_index = int'(line[7:0]);
      hit_way = find_way(line);
      applied = '0;

      if (quarantine.exists(set_index))
        return $sformatf("bench: op on set %0d while its FILL result is unresolved", set_index);

      // An acquire candidate may already be invalid, and a dirty one may still wait for its response. Once
      // its writeback has been seen the way is known to be invalid.
      if (op == OP_READ && in_fence_window(accept_edge) && candidate_way(line) >= 0) begin
        int w;
        writeback seen;
        w = candidate_way(line);
        seen = walker_entry(line);
        if (seen == null || seen.alloc_edge > accept_edge) begin
          if (hit && !retry && way == 3'(w))
            return "";
          if (!hit && !retry && way == 0)
            return "";
          if (!hit && retry && way == 0 && candidate_dirty[set_index][w])
            return "";
          return $sformatf("READ of acquire candidate %h: got hit %0d retry %0d way %0d", line, hit, retry, way);
        end
      end

      free_state = free_status(accept_edge);
      pending_state = pending_status(line, accept_edge);
      for (int w = 0; w < WAYS; w++)
        busy_state[w] = busy_status(set_index, w, accept_edge);
      if (free_state == UNKNOWN)
        unknown_items.push_back(-1);
      if (pending_state == UNKNOWN)
        unknown_items.push_back(-2);
      for (int w = 0; w < WAYS; w++)
        if (busy_state[w] == UNKNOWN)
          unknown_items.push_back(w);

      for (int combination = 0; combination < (1 << unknown_items.size()); combination++) begin
        bit free;
        bit pending;
        logic [7:0] busy;
        free = free_state == KNOWN_FREE;
        pending = pending_state == KNOWN_BUSY;
        for (int w = 0; w < WAYS; w++)
          busy[w] = busy_state[w] == KNOWN_BUSY;
        foreach (unknown_items[i]) begin
          bit value;
          value = combination[i];
          if (unknown_items[i] == -1)
            free = value;
          else if (unknown_items[i] == -2)
            pending = value;
          else
            busy[unknown_items[i]] = value;
        end
        evaluate(op, line, mask, scope, free, pending, busy, outcomes);
      end

      expected_way = hit ? way : 3'd0;
      foreach (outcomes[i])
        if (outcomes[i].hit == hit && outcomes[i].retry == retry && (!hit || outcomes[i].way == way) &&
            way == expected_way)
          matching.push_back(outcomes[i]);
      if (matching.size() == 0)
        return $sformatf("op %0d line %h mask %b scope %0d: got hit %0d retry %0d way %0d, allowed%s", op, line, mask,
                         scope, hit, retry, way, describe_outcomes(outcomes));

      // one effect, or alternatives that only the AW stream can tell apart
      begin
        bit same;
        same = 1;
        foreach (matching[i])
          if (matching[i].effect != matching[0].effect || matching[i].effect_way != matching[0].effect_way)
            same = 0;
        if (same) begin
          writeback entry;
          entry = apply(op, line, mask, scope, matching[0], accept_edge);
          if (entry != null)
            commit_entry(entry, result_edge);
          applied = matching[0];
        end else begin
          allocation record;
          record = new();
          record.serial = serial_next;
          serial_next++;
          record.maybe_none = 0;
          record.result_edge = result_edge;
          record.set_index = set_index;
          foreach (matching[i]) begin
            if (matching[i].effect == EFFECT_VICTIM) begin
              int w;
              writeback entry;
              bit seen;
              logic [32:0] victim_line;
              w = int'(matching[i].effect_way);
              victim_line = line_of(ways[set_index][w].tag, 8'(set_index));
              entry = allocate(victim_line, w, ways[set_index][w].dirty, ways[set_index][w].scope, accept_edge);
              seen = 0;
              foreach (record.options[j])
                if (record.options[j].way == w)
                  seen = 1;
              if (!seen)
                record.options.push_back(entry);
            end else begin
              record.maybe_none = 1;
            end
          end
          expected.push_back(record);
          quarantine[set_index] = 1;
          deferred_count++;
          applied = matching[0];
          applied.effect = EFFECT_NONE;
        end
      end
      return "";
    endfunction

    function void resolve(allocation record, writeback choice);
      if (choice != null) begin
        ways[choice.set_index][choice.way].dirty = 0;
        ways[choice.set_index][choice.way].valid = 0;
        entries.push_back(choice);
      end else begin
        deferred_none++;
      end
      if (quarantine.exists(record.set_index))
        quarantine.delete(record.set_index);
    endfunction

    function bit resolve_timeout();
      if (expected.size() != 0 && !expected[0].definite() && expected[0].maybe_none && expected[0].empty_cycles >= 8)
      begin
        resolve(expected[0], null);
        void'(expected.pop_front());
        return 1;
      end
      return 0;
    endfunction

    // write address seen at the fabric, in AW order
    function string aw_seen(logic [32:0] line, int first, int length, int id, longint stamp, output writeback entry);
      entry = null;
      forever begin
        if (expected.size() != 0) begin
          allocation head;
          head = expected[0];
          foreach (head.options[i])
            if (head.options[i].fits(line, first, length)) begin
              entry = head.options[i];
              if (!head.definite())
                resolve(head, entry);
              void'(expected.pop_front());
              break;
            end
          if (entry != null)
            break;
        end
        if (walker_expected.exists(line) || walker_optional.exists(line)) begin
          if (walker_expected.exists(line))
            entry = walker_expected[line];
          else
            entry = walker_optional[line];
          if (!entry.fits(line, first, length))
            return $sformatf("walker writeback of %s seen as first sector %0d length %0d", entry.describe(), first,
                             length);
          walker_expected.delete(line);
          walker_optional.delete(line);
          entry.alloc_edge = stamp;
          entries.push_back(entry);
          fence_walker.push_back(entry);
          if (fence_release) begin
            ways[entry.set_index][entry.way].dirty = 0;
          end else begin
            ways[entry.set_index][entry.way].dirty = 0;
            ways[entry.set_index][entry.way].valid = 0;
          end
          break;
        end
        if (expected.size() != 0 && !expected[0].definite() && expected[0].maybe_none) begin
          resolve(expected[0], null);
          void'(expected.pop_front());
          continue;
        end
        if (expected.size() != 0)
          return $sformatf("AW for line %h first sector %0d length %0d, expected %s next or a walker writeback", line,
                           first, length, expected[0].options[0].describe());
        return $sformatf("AW for line %h first sector %0d length %0d fits no allocation", line, first, length);
      end
      entry.id = id;
      by_id[id] = entry;
      return "";
    endfunction

    function string b_seen(int id, longint stamp, logic [1:0] response);
      writeback entry;
      if (!by_id.exists(id))
        return $sformatf("response for id %0d that has no matched write address", id);
      entry = by_id[id];
      by_id.delete(id);
      entry.b_edge = stamp;
      if (response != RESP_OKAY)
        mark_error(entry);
      return "";
    endfunction

    function void mark_error(writeback entry);
      if (!entry.error) begin
        entry.error = 1;
        error_entries.push_back(entry);
      end
    endfunction

    function void prune(longint stamp);
      writeback kept[$];
      foreach (entries[i])
        if (entries[i].b_edge < 0 || entries[i].b_edge >= stamp - 16)
          kept.push_back(entries[i]);
      entries = kept;
    endfunction

    // fence accepted: the ops accepted before it have all been applied
    function void fence_accept(bit is_release, logic [1:0] scope, longint stamp);
      fence_open = 1;
      fence_release = is_release;
      fence_scope = scope;
      fence_accept_edge = stamp;
      fence_walker.delete();
      walker_expected.delete();
      walker_optional.delete();
      for (int s = 0; s < SETS; s++) begin
        contested[s] = 0;
        for (int w = 0; w < WAYS; w++) begin
          way_state_t state;
          logic [32:0] walked;
          state = ways[s][w];
          walked = line_of(state.tag, 8'(s));
          candidate[s][w] = 0;
          candidate_dirty[s][w] = 0;
          if (!state.valid || state.scope != scope)
            continue;
          if (is_release && state.dirty != 0) begin
            writeback entry;
            entry = new(walked, w, state.dirty, scope, 1, stamp);
            walker_expected[entry.line] = entry;
            contested[s] = 1;
          end
          if (!is_release && state.remote) begin
            candidate[s][w] = 1;
            candidate_dirty[s][w] = state.dirty != 0;
            contested[s] = 1;
            if (state.dirty != 0) begin
              writeback entry;
              entry = new(walked, w, state.dirty, scope, 1, stamp);
              walker_expected[entry.line] = entry;
            end
          end
        end
      end
    endfunction

    // Completion handshake seen. Checks the walk and the responses it waited for, and returns the text of
    // every fault. must_error and may_error give the allowed error flag.
    function string fence_done(longint stamp, logic error_flag);
      string text;
      bit must_error;
      bit may_error;
      writeback left[$];
      text = "";
      must_error = 0;
      may_error = 0;
      if (!fence_open)
        return "completion without an accepted fence";
      foreach (walker_expected[line])
        text = {text, $sformatf(" walker writeback of %s never seen;", walker_expected[line].describe())};
      foreach (fence_walker[i])
        if (fence_walker[i].b_edge < 0 || fence_walker[i].b_edge >= stamp)
          text = {text, $sformatf(" completion before the response of %s;", fence_walker[i].describe())};
      foreach (entries[i])
        if (!entries[i].walker && entries[i].scope == fence_scope && entries[i].alloc_edge < fence_accept_edge &&
            (entries[i].b_edge < 0 || entries[i].b_edge >= stamp))
          text = {text, $sformatf(" completion before the response of earlier %s;", entries[i].describe())};

      // Entries allocated while the fence was open may belong to either epoch.
      foreach (error_entries[i]) begin
        writeback entry;
        entry = error_entries[i];
        if (entry.scope != fence_scope) begin
          left.push_back(entry);
        end else if ((entry.walker || entry.alloc_edge < fence_accept_edge) && !entry.maybe_reported) begin
          must_error = 1;
        end else if (entry.walker || entry.alloc_edge < fence_accept_edge) begin
          may_error = 1;
        end else begin
          may_error = 1;
          entry.maybe_reported = 1;
          left.push_back(entry);
        end
      end
      if (must_error && !error_flag)
        text = {text, " completion without the error flag of a failed writeback;"};
      if (!must_error && !may_error && error_flag)
        text = {text, " completion with an error flag that no writeback explains;"};
      error_entries = left;

      if (!fence_release)
        for (int s = 0; s < SETS; s++)
          for (int w = 0; w < WAYS; w++)
            if (candidate[s][w]) begin
              ways[s][w].valid = 0;
              ways[s][w].dirty = 0;
              candidate[s][w] = 0;
              candidate_dirty[s][w] = 0;
            end
      for (int s = 0; s < SETS; s++)
        contested[s] = 0;
      walker_expected.delete();
      walker_optional.delete();
      fence_open = 0;
      last_done_edge = stamp;
      return text;
    endfunction

  endclass

endpackage
