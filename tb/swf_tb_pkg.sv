package swf_tb_pkg;

  localparam int PORTS = 16;
  localparam int PLANES = 4;
  localparam int SLOT = 18;
  localparam int DEPTH = 32;

  // Beat k of a cell sits at bits 64k+63 to 64k, so the header is bits 31 to 0.
  typedef logic [511:0] cell_t;

  typedef struct packed {
    cell_t  content;
    longint take;
    longint commit;
  } arrival_t;

  typedef struct packed {
    logic [255:0] word;
    logic         first;
    longint       arrive;
  } drain_word_t;

  typedef struct packed {
    cell_t content;
    logic  losable;
  } expected_t;

  // ERROR REPORTING
  int errors = 0;
  int error_print_limit = 40;
  longint now_cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_print_limit) begin
      $display("ERROR cycle %0d: %s", now_cycle, message);
    end
    if (errors == error_print_limit + 1) begin
      $display("ERROR further errors are counted but not printed");
    end
  endfunction

  // CELL FIELDS
  function automatic bit header_active(cell_t content);
    return content[31];
  endfunction

  function automatic int header_dest(cell_t content);
    return int'(content[3:0]);
  endfunction

  function automatic int header_source(cell_t content);
    return int'(content[11:8]);
  endfunction

  function automatic int header_sequence(cell_t content);
    return int'(content[30:12]);
  endfunction

  // SLOT SCHEDULE
  function automatic bit ingress_write_cycle(int t);
    return !(t <= 14 && t % 2 == 0);
  endfunction

  function automatic bit egress_read_cycle(int t);
    return !(t inside {0, 2, 4, 6, 8, 12, 14, 16});
  endfunction

  // REFERENCE MODEL
  // Follows the specification cycle by cycle at every port. It is stepped once
  // a cycle: predict() gives the outputs of the cycle from the state, and
  // advance() applies the edge that ends it.
  class swf_model;
    bit credit_at_reset;
    bit revision_b;

    bit [3:0] reset_history;
    int known_edges;
    longint cycle;
    longint slot_number;
    int slot_cycle;
    bit in_reset;

    bit enable [PORTS];

    // INGRESS
    bit in_progress [PORTS];
    int beats [PORTS];
    cell_t assembly [PORTS];
    bit word0_pending [PORTS];
    bit cell_pending [PORTS];
    cell_t pending_cell [PORTS];
    bit credit [PORTS];
    cell_t ingress_queue [PORTS][$];
    int ingress_high [PORTS];

    // DISPATCH AND PLANES
    int candidates [PORTS];
    int cursor [PORTS];
    int successes [PORTS];
    bit attempt_active [PORTS];
    int attempt_dest [PORTS];
    int fail_count [PORTS];
    bit output_active [PORTS];
    int output_source [PORTS];
    int delivered [PORTS];
    bit lower_first [PLANES];

    // EGRESS
    arrival_t arrivals [PORTS][$];
    arrival_t egress_queue [PORTS][$];
    int next_word [PORTS];
    drain_word_t held [PORTS][$];
    drain_word_t inflight [PORTS][$];
    int beat_index [PORTS];
    int deliver_free [PORTS];
    int slot_end_free [PORTS];
    int egress_high [PORTS];
    bit skip [PORTS];

    // OUTPUTS OF THE CYCLE
    logic [15:0] ingress_ready;
    logic [15:0] egress_valid;
    logic [15:0] egress_first;
    logic [1023:0] egress_data;
    bit consume [PORTS];

    // EGRESS-FULL GATE COVERAGE
    // Refusals by the gate, by the free count that caused them, and those in
    // slots where the occupancy at t = 17 would have given more room.
    int gate_refusals [PORTS][PLANES + 1];
    int late_room_refusals [PORTS];

    function new(bit credit_set_by_reset, bit swap_priority = 0);
      credit_at_reset = credit_set_by_reset;
      revision_b = swap_priority;
      reset_history = '0;
      known_edges = 0;
      cycle = 0;
      slot_number = 0;
      for (int port = 0; port < PORTS; port++) begin
        enable[port] = 1;
        late_room_refusals[port] = 0;
        for (int free = 0; free <= PLANES; free++) begin
          gate_refusals[port][free] = 0;
        end
      end
      clear_core();
    endfunction

    function void clear_core();
      slot_cycle = 0;
      for (int plane = 0; plane < PLANES; plane++) begin
        lower_first[plane] = 0;
      end
      for (int port = 0; port < PORTS; port++) begin
        in_progress[port] = 0;
        beats[port] = 0;
        assembly[port] = '0;
        word0_pending[port] = 0;
        cell_pending[port] = 0;
        pending_cell[port] = '0;
        credit[port] = credit_at_reset;
        ingress_queue[port].delete();
        ingress_high[port] = 0;
        candidates[port] = 0;
        cursor[port] = 0;
        successes[port] = 0;
        attempt_active[port] = 0;
        attempt_dest[port] = 0;
        fail_count[port] = 0;
        output_active[port] = 0;
        output_source[port] = port;
        delivered[port] = 0;
        arrivals[port].delete();
        egress_queue[port].delete();
        next_word[port] = 0;
        held[port].delete();
        inflight[port].delete();
        beat_index[port] = 0;
        deliver_free[port] = PLANES;
        slot_end_free[port] = PLANES;
        egress_high[port] = 0;
        skip[port] = !enable[port];
      end
    endfunction

    function bit known();
      return known_edges >= 4;
    endfunction

    function bit next_in_reset();
      return !reset_history[3];
    endfunction

    function void set_enable(int port, bit value);
      if (enable[port] && !value) begin
        skip[port] = 1;
      end
      enable[port] = value;
    endfunction

    function int ingress_depth(int port);
      return ingress_queue[port].size();
    endfunction

    function int egress_depth(int port);
      return egress_queue[port].size();
    endfunction

    function bit ready_rule(int port);
      int t = slot_cycle;
      int depth = ingress_queue[port].size();
      if (in_reset) begin
        return 0;
      end
      if ((word0_pending[port] || cell_pending[port]) && !ingress_write_cycle(t)) begin
        return 0;
      end
      if (in_progress[port] && beats[port] == 7 && !credit[port]) begin
        return 0;
      end
      if (!in_progress[port] && (depth == DEPTH || (depth == DEPTH - 1 && cell_pending[port]))) begin
        return 0;
      end
      if (!enable[port] && !in_progress[port]) begin
        return 0;
      end
      return 1;
    endfunction

    function void predict();
      in_reset = !reset_history[3];
      egress_valid = '0;
      egress_first = '0;
      egress_data = '0;
      for (int port = 0; port < PORTS; port++) begin
        ingress_ready[port] = ready_rule(port);
        consume[port] = 0;
        if (in_reset || held[port].size() == 0) begin
          continue;
        end
        if (skip[port] && enable[port] && held[port][0].first && beat_index[port] == 0) begin
          skip[port] = 0;
        end
        if (enable[port] && !skip[port]) begin
          egress_valid[port] = 1;
          egress_data[64 * port +: 64] = held[port][0].word[64 * beat_index[port] +: 64];
          egress_first[port] = held[port][0].first && beat_index[port] == 0;
        end else begin
          consume[port] = 1;
        end
      end
    endfunction

    // PLANE ROUTING
    // Stages 0 to 3 resolve destination bits 0, 1, 3 and 2; the stage that
    // resolves bit b pairs links a and a + 2^b. The upper input of an element
    // wins a conflict, or in revision B the lower one while the plane's
    // priority is swapped, and the loser leaves on the other output with its
    // activity cleared.
    function void route_plane(int plane);
      bit active [PORTS];
      int source [PORTS];
      for (int link = 0; link < PORTS; link++) begin
        active[link] = attempt_active[link];
        source[link] = link;
      end
      for (int stage = 0; stage < 4; stage++) begin
        int bit_index;
        bit_index = (stage == 2) ? 3 : ((stage == 3) ? 2 : stage);
        for (int upper = 0; upper < PORTS; upper++) begin
          int lower;
          bit upper_wants_lower;
          bit lower_wants_lower;
          bit exchange;
          bit swap_active;
          int swap_source;
          if (upper[bit_index]) begin
            continue;
          end
          lower = upper + (1 << bit_index);
          upper_wants_lower = attempt_dest[source[upper]][bit_index];
          lower_wants_lower = attempt_dest[source[lower]][bit_index];
          exchange = 0;
          if (lower_first[plane] && active[lower]) begin
            exchange = !lower_wants_lower;
            if (active[upper] && upper_wants_lower == lower_wants_lower) begin
              active[upper] = 0;
            end
          end else if (active[upper]) begin
            exchange = upper_wants_lower;
            if (active[lower] && lower_wants_lower == upper_wants_lower) begin
              active[lower] = 0;
            end
          end else if (active[lower]) begin
            exchange = !lower_wants_lower;
          end
          if (exchange) begin
            swap_active = active[upper];
            swap_source = source[upper];
            active[upper] = active[lower];
            source[upper] = source[lower];
            active[lower] = swap_active;
            source[lower] = swap_source;
          end
        end
      end
      for (int link = 0; link < PORTS; link++) begin
        output_active[link] = active[link];
        output_source[link] = source[link];
      end

      // The priority toggles at the end of every setup cycle of the plane.
      if (revision_b) begin
        lower_first[plane] = !lower_first[plane];
      end
    endfunction

    function void return_results(int plane);
      bit success [PORTS];
      for (int port = 0; port < PORTS; port++) begin
        success[port] = 0;
      end
      for (int output_port = 0; output_port < PORTS; output_port++) begin
        if (output_active[output_port] && delivered[output_port] == deliver_free[output_port]) begin
          gate_refusals[output_port][deliver_free[output_port]]++;
          if (slot_end_free[output_port] > deliver_free[output_port]) begin
            late_room_refusals[output_port]++;
          end
          output_active[output_port] = 0;
        end
        if (output_active[output_port]) begin
          int source = output_source[output_port];
          arrival_t arrival;
          success[source] = 1;
          delivered[output_port]++;
          arrival.content = ingress_queue[source][cursor[source]];
          arrival.take = cycle + 3;
          arrival.commit = cycle + 19;
          if (header_dest(arrival.content) != output_port) begin
            fail($sformatf("model routed a cell for port %0d to port %0d", header_dest(arrival.content), output_port));
          end
          arrivals[output_port].push_back(arrival);
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        if (attempt_active[port] && !success[port]) begin
          fail_count[port] = (fail_count[port] + 1) & 16'hffff;
        end
        if (success[port]) begin
          cursor[port]++;
          successes[port]++;
        end
        attempt_active[port] = plane < PLANES - 1 && cursor[port] < candidates[port];
        attempt_dest[port] = attempt_active[port] ? header_dest(ingress_queue[port][cursor[port]]) : 0;
      end
    endfunction

    function void advance_egress(int port, int t, bit egress_ready);
      bit read_now;
      read_now = egress_read_cycle(t) && held[port].size() + inflight[port].size() < 2
                 && egress_queue[port].size() > 0 && egress_queue[port][0].commit < cycle;

      if (t == 11) begin
        deliver_free[port] = DEPTH - egress_queue[port].size();
        if (deliver_free[port] > PLANES) begin
          deliver_free[port] = PLANES;
        end
      end
      if (t == SLOT - 1) begin
        slot_end_free[port] = DEPTH - egress_queue[port].size();
        if (slot_end_free[port] > PLANES) begin
          slot_end_free[port] = PLANES;
        end
      end

      if (egress_valid[port] && egress_ready) begin
        consume[port] = 1;
      end
      if (consume[port]) begin
        beat_index[port]++;
        if (beat_index[port] == 4) begin
          beat_index[port] = 0;
          void'(held[port].pop_front());
        end
      end

      while (inflight[port].size() > 0 && inflight[port][0].arrive == cycle) begin
        held[port].push_back(inflight[port].pop_front());
      end

      if (read_now) begin
        drain_word_t word;
        word.word = egress_queue[port][0].content[256 * next_word[port] +: 256];
        word.first = next_word[port] == 0;
        word.arrive = cycle + 1;
        inflight[port].push_back(word);
        if (next_word[port] == 1) begin
          void'(egress_queue[port].pop_front());
          next_word[port] = 0;
        end else begin
          next_word[port] = 1;
        end
      end

      while (arrivals[port].size() > 0 && arrivals[port][0].take == cycle) begin
        egress_queue[port].push_back(arrivals[port].pop_front());
      end
      if (egress_queue[port].size() > egress_high[port]) begin
        egress_high[port] = egress_queue[port].size();
      end
    endfunction

    function void advance_ingress(int port, int t, bit accepted, bit first, logic [63:0] beat);
      bit eighth = 0;
      if (ingress_write_cycle(t)) begin
        word0_pending[port] = 0;
        if (cell_pending[port]) begin
          cell_pending[port] = 0;
          if (header_active(pending_cell[port])) begin
            ingress_queue[port].push_back(pending_cell[port]);
          end
        end
      end
      if (accepted) begin
        if (first) begin
          in_progress[port] = 1;
          beats[port] = 1;
          assembly[port] = '0;
          assembly[port][63:0] = beat;
        end else if (in_progress[port]) begin
          assembly[port][64 * beats[port] +: 64] = beat;
          beats[port]++;
          if (beats[port] == 4) begin
            word0_pending[port] = 1;
          end
          if (beats[port] == 8) begin
            in_progress[port] = 0;
            cell_pending[port] = 1;
            pending_cell[port] = assembly[port];
            eighth = 1;
          end
        end
      end
      if (t == SLOT - 1) begin
        credit[port] = 1;
      end else if (eighth) begin
        credit[port] = 0;
      end
      if (ingress_queue[port].size() > ingress_high[port]) begin
        ingress_high[port] = ingress_queue[port].size();
      end
    endfunction

    function void advance(logic [15:0] accepted, logic [15:0] first, logic [1023:0] data,
                          logic [15:0] egress_ready, bit rst_n);
      int t = slot_cycle;
      if (in_reset) begin
        clear_core();
        slot_number++;
      end else begin
        for (int port = 0; port < PORTS; port++) begin
          advance_egress(port, t, egress_ready[port]);
        end

        if (t == SLOT - 1) begin
          for (int port = 0; port < PORTS; port++) begin
            candidates[port] = ingress_queue[port].size() < PLANES ? ingress_queue[port].size() : PLANES;
            cursor[port] = 0;
            successes[port] = 0;
            attempt_active[port] = candidates[port] > 0;
            attempt_dest[port] = attempt_active[port] ? header_dest(ingress_queue[port][0]) : 0;
            delivered[port] = 0;
          end
        end
        if (t < 2 * PLANES && t % 2 == 0) begin
          route_plane(t / 2);
        end
        if (t < 2 * PLANES && t % 2 == 1) begin
          return_results(t / 2);
        end
        if (t == 15) begin
          for (int port = 0; port < PORTS; port++) begin
            repeat (successes[port]) void'(ingress_queue[port].pop_front());
            successes[port] = 0;
          end
        end

        for (int port = 0; port < PORTS; port++) begin
          advance_ingress(port, t, accepted[port], first[port], data[64 * port +: 64]);
        end
        slot_cycle = t == SLOT - 1 ? 0 : t + 1;
        if (t == SLOT - 1) begin
          slot_number++;
        end
      end
      reset_history = {reset_history[2:0], rst_n};
      if (known_edges < 4) begin
        known_edges++;
      end
      cycle++;
    endfunction

    // STATUS REGISTERS
    function int status_value(int port, int register);
      case (register)
        1: return fail_count[port];
        2: return ingress_high[port];
        3: return egress_high[port];
        default: return 0;
      endcase
    endfunction

    function void clear_high(int port, int register);
      if (register == 2) begin
        ingress_high[port] = ingress_queue[port].size();
      end
      if (register == 3) begin
        egress_high[port] = egress_queue[port].size();
      end
    endfunction
  endclass

  // SCOREBOARD
  // Built from the handshakes alone, so it holds whatever the timing. A cell
  // is expected at its egress once, intact, and in order for its ingress.
  class swf_scoreboard;
    expected_t expected [PORTS][PORTS][$];
    bit losable_dest [PORTS];

    bit ingress_in_cell [PORTS];
    int ingress_beats [PORTS];
    cell_t ingress_cell [PORTS];
    bit egress_in_cell [PORTS];
    int egress_beats [PORTS];
    cell_t egress_cell [PORTS];

    int accepted [PORTS];
    int inactive [PORTS];
    int delivered [PORTS];
    int dropped_beats [PORTS];
    int restarted [PORTS];
    int lost [PORTS];

    function new();
      for (int port = 0; port < PORTS; port++) begin
        losable_dest[port] = 0;
        accepted[port] = 0;
        inactive[port] = 0;
        delivered[port] = 0;
        dropped_beats[port] = 0;
        restarted[port] = 0;
        lost[port] = 0;
      end
      core_reset();
    endfunction

    function void core_reset();
      for (int source = 0; source < PORTS; source++) begin
        for (int dest = 0; dest < PORTS; dest++) begin
          expected[source][dest].delete();
        end
        ingress_in_cell[source] = 0;
        ingress_beats[source] = 0;
        ingress_cell[source] = '0;
        egress_in_cell[source] = 0;
        egress_beats[source] = 0;
        egress_cell[source] = '0;
      end
    endfunction

    // Returns 1 when the beat completes a cell.
    function bit ingress_beat(int port, bit first, logic [63:0] beat);
      if (first) begin
        if (ingress_in_cell[port]) begin
          restarted[port]++;
        end
        ingress_in_cell[port] = 1;
        ingress_beats[port] = 1;
        ingress_cell[port] = '0;
        ingress_cell[port][63:0] = beat;
        return 0;
      end
      if (!ingress_in_cell[port]) begin
        dropped_beats[port]++;
        return 0;
      end
      ingress_cell[port][64 * ingress_beats[port] +: 64] = beat;
      ingress_beats[port]++;
      if (ingress_beats[port] < 8) begin
        return 0;
      end
      ingress_in_cell[port] = 0;
      if (header_active(ingress_cell[port])) begin
        expected_t entry;
        entry.content = ingress_cell[port];
        entry.losable = losable_dest[header_dest(ingress_cell[port])];
        expected[port][header_dest(ingress_cell[port])].push_back(entry);
        accepted[port]++;
      end else begin
        inactive[port]++;
      end
      return 1;
    endfunction

    function void egress_beat(int port, bit first, logic [63:0] beat);
      if (first) begin
        if (egress_in_cell[port]) begin
          fail($sformatf("egress %0d: egress_first on beat %0d of a cell", port, egress_beats[port]));
        end
        egress_in_cell[port] = 1;
        egress_beats[port] = 1;
        egress_cell[port] = '0;
        egress_cell[port][63:0] = beat;
        return;
      end
      if (!egress_in_cell[port]) begin
        fail($sformatf("egress %0d: beat %016h without egress_first outside a cell", port, beat));
        return;
      end
      egress_cell[port][64 * egress_beats[port] +: 64] = beat;
      egress_beats[port]++;
      if (egress_beats[port] == 8) begin
        egress_in_cell[port] = 0;
        match(port, egress_cell[port]);
      end
    endfunction

    function void match(int port, cell_t content);
      int source = header_source(content);
      int found = -1;
      for (int index = 0; index < expected[source][port].size(); index++) begin
        if (expected[source][port][index].content == content) begin
          found = index;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("egress %0d: unexpected cell, header %08h (source %0d sequence %0d dest %0d active %0d)",
                       port, content[31:0], source, header_sequence(content), header_dest(content),
                       header_active(content)));
        for (int other = 0; other < PORTS; other++) begin
          for (int index = 0; index < expected[other][port].size(); index++) begin
            if (expected[other][port][index].content[31:0] == content[31:0]) begin
              fail($sformatf("egress %0d: a cell with that header is expected with other payload", port));
            end
          end
        end
        return;
      end
      for (int index = 0; index < found; index++) begin
        if (expected[source][port][0].losable) begin
          lost[source]++;
        end else begin
          fail($sformatf("egress %0d: cell from %0d sequence %0d overtaken by sequence %0d",
                         port, source, header_sequence(expected[source][port][0].content),
                         header_sequence(content)));
        end
        void'(expected[source][port].pop_front());
      end
      void'(expected[source][port].pop_front());
      delivered[port]++;
    endfunction

    function void mark_losable(int dest);
      for (int source = 0; source < PORTS; source++) begin
        for (int index = 0; index < expected[source][dest].size(); index++) begin
          expected[source][dest][index].losable = 1;
        end
      end
    endfunction

    function int outstanding(bit count_losable);
      int total = 0;
      for (int source = 0; source < PORTS; source++) begin
        for (int dest = 0; dest < PORTS; dest++) begin
          for (int index = 0; index < expected[source][dest].size(); index++) begin
            if (count_losable || !expected[source][dest][index].losable) begin
              total++;
            end
          end
        end
      end
      return total;
    endfunction

    function bit egress_busy();
      for (int port = 0; port < PORTS; port++) begin
        if (egress_in_cell[port]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void report_outstanding();
      int printed = 0;
      for (int source = 0; source < PORTS; source++) begin
        for (int dest = 0; dest < PORTS; dest++) begin
          for (int index = 0; index < expected[source][dest].size(); index++) begin
            if (!expected[source][dest][index].losable && printed < 10) begin
              fail($sformatf("cell from %0d to %0d sequence %0d never left", source, dest,
                             header_sequence(expected[source][dest][index].content)));
              printed++;
            end
          end
        end
      end
    endfunction

    function void discard_losable();
      for (int source = 0; source < PORTS; source++) begin
        for (int dest = 0; dest < PORTS; dest++) begin
          for (int index = expected[source][dest].size() - 1; index >= 0; index--) begin
            if (expected[source][dest][index].losable) begin
              expected[source][dest].delete(index);
              lost[source]++;
            end
          end
        end
      end
    endfunction
  endclass

endpackage
