// Dragontail-MDP reference model

`ifndef BOOK_MODEL_SV
`define BOOK_MODEL_SV

package book_model_pkg;

  // sizes
  localparam int INSTRUMENTS = 512;
  localparam int SHARD_COUNT = 8;
  localparam int DEPTH = 8;
  localparam int FIVE = 5;
  localparam int AGE_LIMIT = 16384;
  localparam int REPUBLISH_BOUND = 1152;

  // Records of one shard and shallow tier kept while its feed stalls from idle: one in the feed's output stage,
  // two in the merge and five in the shard's tier buffer
  localparam int HELD_RECORDS = 8;

  // actions
  localparam bit [1:0] ACTION_INVALID = 2'd0;
  localparam bit [1:0] ACTION_ADD = 2'd1;
  localparam bit [1:0] ACTION_CHANGE = 2'd2;
  localparam bit [1:0] ACTION_DELETE = 2'd3;

  // statuses
  localparam bit [2:0] STATUS_APPLIED = 3'd0;
  localparam bit [2:0] STATUS_BAD_ACTION = 3'd1;
  localparam bit [2:0] STATUS_BAD_QUANTITY = 3'd2;
  localparam bit [2:0] STATUS_DUPLICATE = 3'd3;
  localparam bit [2:0] STATUS_NOT_FOUND = 3'd4;
  localparam bit [2:0] STATUS_BEYOND = 3'd5;

  // change classes
  localparam bit [1:0] CLASS_NONE = 2'd0;
  localparam bit [1:0] CLASS_FULL = 2'd1;
  localparam bit [1:0] CLASS_FIVE = 2'd2;
  localparam bit [1:0] CLASS_TOP = 2'd3;

  // counter numbers
  localparam int COUNT_ACCEPTED = 0;
  localparam int COUNT_FULL = 1;
  localparam int COUNT_TOP = 2;
  localparam int COUNT_FIVE = 3;
  localparam int COUNT_SEQUENCE = 4;
  localparam int COUNT_REJECTED = 5;
  localparam int COUNTERS = 6;

  // delta record
  typedef struct packed {
    bit [12:0] reserved_high;
    bit [1:0] action;
    bit side;
    bit [6:0] reserved_low;
    bit [8:0] instrument;
    bit [31:0] quantity;
    bit [31:0] price;
    bit [31:0] sequence_number;
  } delta_t;

  // full-depth record
  typedef struct packed {
    bit [9:0] zero;
    bit evicted;
    bit [1:0] change_class;
    bit [1:0] action;
    bit side;
    bit sequence_error;
    bit [2:0] status;
    bit [2:0] level;
    bit [8:0] instrument;
    bit [31:0] quantity;
    bit [31:0] price;
    bit [31:0] sequence_number;
  } full_record_t;

  // top record
  typedef struct packed {
    bit [31:0] ask_quantity;
    bit [31:0] ask_price;
    bit [31:0] bid_quantity;
    bit [31:0] bid_price;
    bit [19:0] zero;
    bit ask_valid;
    bit bid_valid;
    bit republish;
    bit [8:0] instrument;
    bit [31:0] sequence_number;
  } top_record_t;

  // top-five record, each level as {quantity, price}
  typedef struct packed {
    bit [FIVE-1:0][63:0] levels;
    bit [20:0] zero;
    bit republish;
    bit side;
    bit [8:0] instrument;
    bit [31:0] sequence_number;
  } five_record_t;

  // best five levels of both sides
  typedef bit [1:0][FIVE-1:0][63:0] levels_t;

  typedef struct packed {
    int index;
    levels_t levels;
  } snapshot_t;

  typedef struct {
    delta_t delta;
    full_record_t full;
    top_record_t top;
    five_record_t five;
    longint accept_edge;
    longint full_edge;
    longint top_edge;
    longint five_edge;
  } outcome_t;

  typedef struct {
    bit republish;
    int instrument;
    bit side;
    bit [31:0] sequence_number;
  } logged_t;

  // failure reporting
  longint clock_edge = 0;
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL edge %0d: %s", clock_edge, message);
  endfunction

  function automatic int shard_of(int instrument);
    return instrument % SHARD_COUNT;
  endfunction

  // Books, sorted update and records
  class book_model;
    bit [31:0] price [INSTRUMENTS][2][DEPTH];
    bit [31:0] quantity [INSTRUMENTS][2][DEPTH];
    bit have_sequence;
    bit [31:0] last_sequence;
    outcome_t accepted [$];
    int by_sequence [bit [31:0]];
    bit sequences_unique;
    snapshot_t history [INSTRUMENTS][$];
    int status_seen [8];
    int class_seen [4];
    int level_seen [4][DEPTH];
    int evictions;
    int sequence_errors;

    // Start the tallies at zero, since a gate-level run fills the bench's uninitialised variables at random.
    function new();
      foreach (status_seen[s]) status_seen[s] = 0;
      foreach (class_seen[c]) class_seen[c] = 0;
      foreach (level_seen[a, l]) level_seen[a][l] = 0;
      evictions = 0;
      sequence_errors = 0;
      clear();
    endfunction

    // empty every book, as a core reset does
    function void clear();
      foreach (price[i, s, l]) begin
        price[i][s][l] = 0;
        quantity[i][s][l] = 0;
      end
      have_sequence = 0;
      last_sequence = 0;
      accepted.delete();
      by_sequence.delete();
      sequences_unique = 1;
      foreach (history[i]) history[i].delete();
    endfunction

    function bit better(bit side, bit [31:0] a, bit [31:0] b);
      return side ? (a < b) : (a > b);
    endfunction

    function int occupied(int instrument, bit side);
      int count = 0;
      for (int l = 0; l < DEPTH; l++) begin
        if (quantity[instrument][side][l] != 0) count++;
      end
      return count;
    endfunction

    function int find(int instrument, bit side, bit [31:0] value);
      for (int l = 0; l < DEPTH; l++) begin
        if (quantity[instrument][side][l] != 0 && price[instrument][side][l] == value) return l;
      end
      return -1;
    endfunction

    function levels_t levels_now(int instrument);
      levels_t result;
      for (int s = 0; s < 2; s++) begin
        for (int l = 0; l < FIVE; l++) result[s][l] = {quantity[instrument][s][l], price[instrument][s][l]};
      end
      return result;
    endfunction

    // Search backwards, since a republish usually carries a recent stamp.
    function levels_t levels_as_of(int instrument, int index);
      for (int h = history[instrument].size() - 1; h >= 0; h--) begin
        if (history[instrument][h].index <= index) return history[instrument][h].levels;
      end
      return '0;
    endfunction

    function top_record_t make_top(int instrument, levels_t levels, bit [31:0] sequence_number, bit republish);
      top_record_t record = '0;
      record.sequence_number = sequence_number;
      record.instrument = instrument;
      record.republish = republish;
      record.bid_valid = levels[0][0][63:32] != 0;
      record.ask_valid = levels[1][0][63:32] != 0;
      record.bid_price = levels[0][0][31:0];
      record.bid_quantity = levels[0][0][63:32];
      record.ask_price = levels[1][0][31:0];
      record.ask_quantity = levels[1][0][63:32];
      return record;
    endfunction

    function five_record_t make_five(int instrument, bit side, levels_t levels, bit [31:0] sequence_number, bit republish);
      five_record_t record = '0;
      record.sequence_number = sequence_number;
      record.instrument = instrument;
      record.side = side;
      record.republish = republish;
      record.levels = levels[side];
      return record;
    endfunction

    // Follow the sequence numbers alone, for a delta taken while a core reset is on its way.
    function bit sequence_only(delta_t delta);
      bit [31:0] distance = delta.sequence_number - last_sequence;
      bit rises = !have_sequence || (distance != 0 && !distance[31]);
      have_sequence = 1;
      last_sequence = delta.sequence_number;
      return !rises;
    endfunction

    // apply one accepted delta and return its acceptance index
    function int apply(delta_t delta, longint accept_edge);
      outcome_t outcome;
      full_record_t full = '0;
      int instrument = delta.instrument;
      bit side = delta.side;
      int count = occupied(instrument, side);
      int found = find(instrument, side, delta.price);
      int position = 0;
      bit [2:0] status;
      int level = 0;
      bit evicted = 0;
      bit [1:0] change_class = CLASS_NONE;
      bit [31:0] distance = delta.sequence_number - last_sequence;
      bit rises = !have_sequence || (distance != 0 && !distance[31]);
      snapshot_t snapshot;

      // decide status in table order
      if (delta.action == ACTION_INVALID) begin
        status = STATUS_BAD_ACTION;
      end else if (delta.action != ACTION_DELETE && delta.quantity == 0) begin
        status = STATUS_BAD_QUANTITY;
      end else if (delta.action == ACTION_ADD) begin
        for (int l = 0; l < DEPTH; l++) begin
          if (quantity[instrument][side][l] != 0 && better(side, price[instrument][side][l], delta.price)) position++;
        end
        if (found >= 0) begin
          status = STATUS_DUPLICATE;
          level = found;
        end else if (position == DEPTH) begin
          status = STATUS_BEYOND;
        end else begin
          status = STATUS_APPLIED;
          level = position;
          evicted = quantity[instrument][side][DEPTH-1] != 0;
          for (int l = DEPTH - 1; l > position; l--) begin
            price[instrument][side][l] = price[instrument][side][l-1];
            quantity[instrument][side][l] = quantity[instrument][side][l-1];
          end
          price[instrument][side][position] = delta.price;
          quantity[instrument][side][position] = delta.quantity;
        end
      end else if (found >= 0) begin
        status = STATUS_APPLIED;
        level = found;
        if (delta.action == ACTION_CHANGE) begin
          quantity[instrument][side][found] = delta.quantity;
        end else begin
          for (int l = found; l < DEPTH - 1; l++) begin
            price[instrument][side][l] = price[instrument][side][l+1];
            quantity[instrument][side][l] = quantity[instrument][side][l+1];
          end
          price[instrument][side][DEPTH-1] = 0;
          quantity[instrument][side][DEPTH-1] = 0;
        end
      end else if (count == DEPTH && better(side, price[instrument][side][DEPTH-1], delta.price)) begin
        status = STATUS_BEYOND;
      end else begin
        status = STATUS_NOT_FOUND;
      end

      // classify
      if (status == STATUS_APPLIED) begin
        if (level == 0) change_class = CLASS_TOP;
        else if (level < FIVE) change_class = CLASS_FIVE;
        else change_class = CLASS_FULL;
      end

      // build the full-depth record
      full.sequence_number = delta.sequence_number;
      full.price = delta.price;
      full.quantity = delta.quantity;
      full.instrument = delta.instrument;
      full.level = level;
      full.status = status;
      full.sequence_error = !rises;
      full.side = delta.side;
      full.action = delta.action;
      full.change_class = change_class;
      full.evicted = evicted;

      // record the outcome and the book after it
      outcome.delta = delta;
      outcome.full = full;
      outcome.top = make_top(instrument, levels_now(instrument), delta.sequence_number, 1'b0);
      outcome.five = make_five(instrument, side, levels_now(instrument), delta.sequence_number, 1'b0);
      outcome.accept_edge = accept_edge;
      outcome.full_edge = -1;
      outcome.top_edge = -1;
      outcome.five_edge = -1;
      accepted.push_back(outcome);
      if (status == STATUS_APPLIED) begin
        snapshot.index = accepted.size() - 1;
        snapshot.levels = levels_now(instrument);
        history[instrument].push_back(snapshot);
      end
      if (by_sequence.exists(delta.sequence_number)) sequences_unique = 0;
      by_sequence[delta.sequence_number] = accepted.size() - 1;
      have_sequence = 1;
      last_sequence = delta.sequence_number;

      // tally what the run has reached
      status_seen[status]++;
      class_seen[change_class]++;
      if (status == STATUS_APPLIED) level_seen[delta.action][level]++;
      if (evicted) evictions++;
      if (!rises) sequence_errors++;
      return accepted.size() - 1;
    endfunction
  endclass

  // Full-depth feed, exact and in acceptance order
  class full_checker;
    book_model model;
    int expected [$];
    int records;
    longint latency_max;

    function new(book_model model);
      this.model = model;
      records = 0;
      restart();
    endfunction

    function void restart();
      expected.delete();
      latency_max = 0;
    endfunction

    function void offer(int index);
      expected.push_back(index);
    endfunction

    function void transfer(full_record_t data, longint now);
      int index;
      full_record_t want;
      records++;
      if (expected.size() == 0) begin
        fail($sformatf("full-depth record %h without an accepted delta", data));
        return;
      end
      index = expected.pop_front();
      want = model.accepted[index].full;
      model.accepted[index].full_edge = now;
      if (now - model.accepted[index].accept_edge > latency_max) latency_max = now - model.accepted[index].accept_edge;
      if (data != want) begin
        fail($sformatf("full-depth record of delta %0d (sequence %0d, instrument %0d): expected %h, seen %h",
                       index, want.sequence_number, want.instrument, want, data));
      end
    endfunction
  endclass

  // Top or top-five feed: exact until the first stall, then conflation rules
  class tier_checker;
    string name;
    bit is_top;
    book_model model;
    bit exact;
    int expected [$];
    int last_index;
    bit published [int];
    bit [383:0] last_state [];
    int records;
    int republishes;
    longint latency_max;
    bit logging;
    logged_t log [$];

    function new(string name, bit is_top, book_model model);
      this.name = name;
      this.is_top = is_top;
      this.model = model;
      records = 0;
      republishes = 0;
      logging = 0;
      restart();
    endfunction

    function void restart();
      exact = 1;
      expected.delete();
      last_index = -1;
      published.delete();
      last_state = new[is_top ? INSTRUMENTS : 2 * INSTRUMENTS];
      latency_max = 0;
    endfunction

    // Switch to the conflation rules for the rest of this reset.
    function void relax();
      exact = 0;
      expected.delete();
    endfunction

    function bit has_record(bit [1:0] change_class);
      return is_top ? change_class == CLASS_TOP : change_class >= CLASS_FIVE;
    endfunction

    function void offer(int index);
      if (exact && has_record(model.accepted[index].full.change_class)) expected.push_back(index);
    endfunction

    function bit [383:0] record_of(int index);
      return is_top ? 384'(model.accepted[index].top) : 384'(model.accepted[index].five);
    endfunction

    function bit [383:0] republish_of(int instrument, bit side, int index, bit [31:0] sequence_number);
      levels_t levels = model.levels_as_of(instrument, index);
      if (is_top) return 384'(model.make_top(instrument, levels, sequence_number, 1'b1));
      return 384'(model.make_five(instrument, side, levels, sequence_number, 1'b1));
    endfunction

    // Keep the level fields only, so states compare across stamps.
    function bit [383:0] state_of(bit [383:0] data);
      if (is_top) return {192'b0, data[191:64], 20'b0, data[43:42], 42'b0};
      return {data[383:64], 64'b0};
    endfunction

    function int key_of(int instrument, bit side);
      return is_top ? instrument : 2 * instrument + side;
    endfunction

    function bit [383:0] current_state(int key);
      int instrument = is_top ? key : key / 2;
      bit side = is_top ? 1'b0 : key[0];
      levels_t levels = model.levels_now(instrument);
      if (is_top) return state_of(384'(model.make_top(instrument, levels, 0, 1'b0)));
      return state_of(384'(model.make_five(instrument, side, levels, 0, 1'b0)));
    endfunction

    function void transfer(bit [383:0] data, longint now);
      top_record_t top = data[191:0];
      five_record_t five = data;
      int instrument = is_top ? top.instrument : five.instrument;
      bit side = is_top ? 1'b0 : five.side;
      bit republish = is_top ? top.republish : five.republish;
      bit [31:0] sequence_number = data[31:0];
      int index;
      bit [383:0] want;
      string kind = republish ? "republish" : "record";

      records++;
      if (republish) republishes++;
      if (logging) log.push_back('{republish: republish, instrument: instrument, side: side, sequence_number: sequence_number});
      if (exact) begin
        if (expected.size() == 0) begin
          fail($sformatf("%s record %h without a delta of its class", name, data));
          return;
        end
        index = expected.pop_front();
        want = record_of(index);
        if (is_top) model.accepted[index].top_edge = now;
        else model.accepted[index].five_edge = now;
        if (now - model.accepted[index].accept_edge > latency_max) latency_max = now - model.accepted[index].accept_edge;
      end else begin
        if (!model.by_sequence.exists(sequence_number)) begin
          fail($sformatf("%s %s carries sequence %0d of no accepted delta: %h", name, kind, sequence_number, data));
          return;
        end
        if (!model.sequences_unique) fail($sformatf("%s checked by sequence while sequences repeat", name));
        index = model.by_sequence[sequence_number];
        if (republish) begin
          want = republish_of(instrument, side, index, sequence_number);
        end else begin
          want = record_of(index);
          if (!has_record(model.accepted[index].full.change_class)) begin
            fail($sformatf("%s record for delta %0d of class %0d", name, index, model.accepted[index].full.change_class));
          end
          if (published.exists(index)) fail($sformatf("%s record of delta %0d sent twice", name, index));
          published[index] = 1;
        end
        if (index < last_index) begin
          fail($sformatf("%s %s of delta %0d (sequence %0d) after one of delta %0d", name, kind, index, sequence_number, last_index));
        end
        if (index > last_index) last_index = index;
      end
      if (data != want) begin
        fail($sformatf("%s %s of delta %0d (sequence %0d, instrument %0d): expected %h, seen %h",
                       name, kind, index, sequence_number, instrument, want, data));
      end
      last_state[key_of(instrument, side)] = state_of(data);
    endfunction

    // count books whose last record differs from the model, within one shard and side or all
    function int stale(int shard, int skip_instrument, bit report, int side_only = -1);
      int count = 0;
      for (int key = 0; key < last_state.size(); key++) begin
        int instrument = is_top ? key : key / 2;
        if (shard >= 0 && shard_of(instrument) != shard) continue;
        if (instrument == skip_instrument) continue;
        if (!is_top && side_only >= 0 && key % 2 != side_only) continue;
        if (last_state[key] != current_state(key)) begin
          count++;
          if (report && count <= 4) begin
            fail($sformatf("%s last record of instrument %0d%s is stale: expected %h, seen %h", name, instrument,
                           is_top ? "" : (key[0] ? " ask" : " bid"), current_state(key), last_state[key]));
          end
        end
      end
      return count;
    endfunction

    // name the stale books of one shard
    function string stale_names(int shard, int skip_instrument, int side_only = -1);
      string names = "";
      for (int key = 0; key < last_state.size(); key++) begin
        int instrument = is_top ? key : key / 2;
        if (shard >= 0 && shard_of(instrument) != shard) continue;
        if (instrument == skip_instrument) continue;
        if (!is_top && side_only >= 0 && key % 2 != side_only) continue;
        if (last_state[key] != current_state(key)) names = {names, $sformatf(" %0d", instrument), is_top ? "" : (key[0] ? "a" : "b")};
      end
      return names;
    endfunction

    // count deltas in a range whose record on this tier never left
    function int missing(int first, int last);
      int count = 0;
      for (int index = first; index <= last; index++) begin
        if (has_record(model.accepted[index].full.change_class) && !published.exists(index)) count++;
      end
      return count;
    endfunction
  endclass

  // Counters and error capture, from the bench's own view of every transfer
  typedef struct {
    longint start;
    longint zero_until;
  } restart_t;

  typedef struct {
    longint at;
    int instrument;
    bit [2:0] status;
    bit [31:0] sequence_number;
  } error_event_t;

  class counter_model;
    bit [COUNTERS-1:0][31:0] totals [$];
    restart_t counter_restarts [$];
    restart_t error_restarts [$];
    error_event_t errors [$];
    int unsigned top_resyncs;
    int unsigned five_resyncs;

    function new();
      restart_t initial_restart = '{start: 0, zero_until: 0};
      top_resyncs = 0;
      five_resyncs = 0;
      totals.push_back('0);
      counter_restarts.push_back(initial_restart);
      error_restarts.push_back(initial_restart);
    endfunction

    // add the events of one clk edge; edges arrive in order from 1
    function void step(int unsigned events [COUNTERS]);
      bit [COUNTERS-1:0][31:0] running = totals[totals.size() - 1];
      for (int c = 0; c < COUNTERS; c++) running[c] = running[c] + events[c];
      totals.push_back(running);
    endfunction

    function void error_event(longint at, int instrument, bit [2:0] status, bit [31:0] sequence_number);
      errors.push_back('{at: at, instrument: instrument, status: status, sequence_number: sequence_number});
    endfunction

    // A clear written at edge W zeroes the counters at edges W+1 and W+2.
    function void clear_counters(longint write_edge);
      counter_restarts.push_back('{start: write_edge + 1, zero_until: write_edge + 2});
    endfunction

    function void clear_errors(longint write_edge);
      error_restarts.push_back('{start: write_edge + 1, zero_until: write_edge + 2});
    endfunction

    // Hold everything at zero from a core reset until it is released.
    function void reset_begin(longint at);
      counter_restarts.push_back('{start: at, zero_until: 64'h7fff_ffff_ffff_ffff});
      error_restarts.push_back('{start: at, zero_until: 64'h7fff_ffff_ffff_ffff});
      top_resyncs = 0;
      five_resyncs = 0;
    endfunction

    function void reset_end(longint at);
      counter_restarts[counter_restarts.size() - 1].zero_until = at;
      error_restarts[error_restarts.size() - 1].zero_until = at;
    endfunction

    // newest restart in force at an edge, or an older one when asked
    function restart_t restart_before(bit for_errors, longint last, int skip);
      int count = for_errors ? error_restarts.size() : counter_restarts.size();
      int chosen = 0;
      for (int r = count - 1; r >= 0; r--) begin
        restart_t candidate = for_errors ? error_restarts[r] : counter_restarts[r];
        if (candidate.start <= last) begin
          chosen = r;
          break;
        end
      end
      chosen = chosen > skip ? chosen - skip : 0;
      return for_errors ? error_restarts[chosen] : counter_restarts[chosen];
    endfunction

    // value held at a read edge, ignoring the newest restarts when asked
    function int unsigned value(int counter, longint read_edge, int skip = 0);
      longint last = read_edge - 1;
      restart_t restart = restart_before(1'b0, last, skip);
      if (last <= restart.zero_until) return 0;
      return totals[last][counter] - totals[restart.zero_until][counter];
    endfunction

    function bit [31:0] error_info(longint read_edge, output bit [31:0] sequence_number, input int skip = 0);
      longint last = read_edge - 1;
      restart_t restart = restart_before(1'b1, last, skip);
      sequence_number = 0;
      foreach (errors[e]) begin
        if (errors[e].at > restart.zero_until && errors[e].at <= last) begin
          sequence_number = errors[e].sequence_number;
          return {1'b1, 6'b0, 9'(errors[e].instrument), 13'b0, errors[e].status};
        end
      end
      return 0;
    endfunction
  endclass

endpackage

`endif
