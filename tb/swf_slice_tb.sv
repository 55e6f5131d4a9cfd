module swf_slice_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import swf_tb_pkg::*;

  localparam int RING_HISTORY = 8192;
  localparam int CLOCK_HISTORY = 4096;

  // RUN OPTIONS
  string test_name = "workload";
  string revision = "A";
  int seed = 1;
  bit trace = 0;
  real period_ns = 1.0;
  real ring_period_ns = 10.0;
  real ring_phase_ns = 3.3;
  real watchdog_ns = 60000.0;

  // CLOCKS AND RESETS
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  bit clk_running = 1;
  bit drive_rst_n = 0;
  bit drive_ring_rst_n = 0;

  // DUT PORTS
  logic [15:0] ingress_valid = '0;
  logic [15:0] ingress_ready;
  logic [15:0] ingress_first = '0;
  logic [1023:0] ingress_data = '0;
  logic [15:0] egress_valid;
  logic [15:0] egress_ready = '0;
  logic [15:0] egress_first;
  logic [1023:0] egress_data;
  logic ring_in_valid = 0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en = 0;
  logic scan_en_ring = 0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  swf_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ingress_valid  (ingress_valid),
    .ingress_ready  (ingress_ready),
    .ingress_first  (ingress_first),
    .ingress_data   (ingress_data),
    .egress_valid   (egress_valid),
    .egress_ready   (egress_ready),
    .egress_first   (egress_first),
    .egress_data    (egress_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_en_ring   (scan_en_ring),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RANDOM NUMBERS
  // Our own generator keeps a run identical in every simulator.
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [63:0] random_beat();
    return {random_word(), random_word()};
  endfunction

  // CHECKERS
  swf_model model;
  swf_scoreboard board;
  bit model_exact = 1;
  logic [15:0] exact_ingress = '1;
  logic [15:0] exact_egress = '1;
  logic [15:0] check_ingress_disabled = '0;
  logic [15:0] check_egress_disabled = '0;
  logic [15:0] egress_exempt = '0;
  bit credit_set_by_reset = 1;

  // TRAFFIC SETTINGS
  int load_percent [PORTS];
  int ready_percent [PORTS];
  int inactive_percent [PORTS];
  int cut_percent [PORTS];
  int stray_percent [PORTS];
  int dest_fixed [PORTS];
  logic [15:0] dest_allowed [PORTS];
  int cells_left [PORTS];
  bit cut_sweep [PORTS];
  bit restart_on_reset [PORTS];
  int egress_level [PORTS];

  // GENERATOR STATE
  cell_t offered_cell [PORTS];
  int offered_beat [PORTS];
  bit has_cell [PORTS];
  bit offer_stray [PORTS];
  logic [63:0] stray_beat [PORTS];
  int sequence_number [PORTS];
  int cut_at [PORTS];
  int next_cut [PORTS];
  bit cut_turn [PORTS];
  bit reset_restart_done [PORTS];

  // MEASUREMENT
  bit started = 0;
  longint cycle = 0;
  bit measuring = 0;
  int window_cells [PORTS];
  longint last_complete_slot [PORTS];
  int restart_position [8];
  int reset_exit_accepts = 0;
  int reset_cut_ingress = 0;
  int reset_cut_egress = 0;
  int reset_exits = 0;
  bit previous_in_reset = 1;
  logic [15:0] previous_valid = '0;
  logic [15:0] previous_ready = '0;
  logic [15:0] previous_first = '0;
  logic [1023:0] previous_data = '0;

  // HOT SPOT SHARES
  // Cells taken at the hot egress port by ingress port, from the ports and
  // from the model, and the cycles in which that port presented a beat.
  longint reset_exit_cycle = 0;
  int share_port = -1;
  bit share_measuring = 0;
  int share_cells [PORTS];
  int share_model_cells [PORTS];
  int share_busy_cycles = 0;

  // LONE CELL TIMING
  bit lone_check = 0;
  longint lone_expected [PORTS];
  int lone_checked = 0;

  // RING STATE
  longint ring_cycle = 0;
  typedef struct packed {
    logic [31:0] frame;
    longint      sent;
    logic        lost;
    logic        enable_value;
  } ring_entry_t;
  logic [31:0] ring_send_queue [$];
  ring_entry_t ring_outstanding [$];
  bit ring_enable [PORTS];
  bit ring_idle_data_random = 0;
  longint ring_reset_low_since = -1;
  longint ring_reset_start = -1000;
  longint ring_reset_release = -1000;
  int ring_frames_lost = 0;
  int ring_frames_checked = 0;
  int ring_idle_data_seen = 0;
  int ring_not_available = 0;
  int ring_status_done = 0;
  int status_history [RING_HISTORY][PORTS][4];
  int core_cycles_seen [RING_HISTORY];
  bit ring_reset_seen [RING_HISTORY];
  bit pin_reset_seen [RING_HISTORY];
  longint ring_clock_cycle [RING_HISTORY];

  // STATUS SNAPSHOTS
  // The model's status values after every clk edge, and the reads that a
  // snapshot collects.
  typedef struct packed {
    longint pass;
    int     port;
    int     register_index;
    int     data;
  } snapshot_read_t;
  int status_clock_history [CLOCK_HISTORY][PORTS][4];
  snapshot_read_t snapshot_reads [$];
  bit snapshot_collect = 0;

  // ENABLE FOLLOWING
  // Ports whose enable the model takes from their idle ingress, and the drain
  // position seen when each was enabled again (8 for an empty drain).
  logic [15:0] enable_follow = '0;
  int reenable_position [PORTS][9];

  // CLOCK GENERATION
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5 * 1ns);
      if (clk_running || clk) begin
        clk = !clk;
      end
    end
  end

  initial begin
    #(ring_phase_ns * 1ns);
    forever begin
      ring_clk = !ring_clk;
      #(ring_period_ns * 0.5 * 1ns);
    end
  end

  // STIMULUS
  logic [15:0] drive_valid = '0;
  logic [15:0] drive_first = '0;
  logic [1023:0] drive_data = '0;
  logic [15:0] drive_ready = '0;

  always @(posedge clk) begin
    #(period_ns * 0.1 * 1ns);
    rst_n = drive_rst_n;
    ingress_valid = drive_valid;
    ingress_first = drive_first;
    ingress_data = drive_data;
    egress_ready = drive_ready;
  end

  function automatic void new_cell(int port);
    int dest = dest_fixed[port];
    logic [31:0] header;
    if (dest < 0) begin
      int choices = $countones(dest_allowed[port]);
      int pick = random_below(choices > 0 ? choices : 1);
      dest = 0;
      for (int candidate = 0; candidate < PORTS; candidate++) begin
        if (dest_allowed[port][candidate]) begin
          if (pick == 0) begin
            dest = candidate;
            break;
          end
          pick--;
        end
      end
    end
    header = {!chance(inactive_percent[port]), sequence_number[port][18:0], port[3:0],
              4'(random_word()), dest[3:0]};
    for (int beat = 0; beat < 8; beat++) begin
      offered_cell[port][64 * beat +: 64] = random_beat();
    end
    offered_cell[port][31:0] = header;
    sequence_number[port]++;
    offered_beat[port] = 0;
    has_cell[port] = 1;
    if (cells_left[port] > 0) begin
      cells_left[port]--;
    end
    cut_at[port] = -1;
    if (cut_sweep[port]) begin
      if (cut_turn[port]) begin
        cut_at[port] = next_cut[port];
        next_cut[port] = next_cut[port] == 7 ? 1 : next_cut[port] + 1;
      end
      cut_turn[port] = !cut_turn[port];
    end
  endfunction

  function automatic void generate_next(logic [15:0] accepted, bit restart_window);
    for (int port = 0; port < PORTS; port++) begin
      drive_ready[port] = chance(ready_percent[port]);
      if (egress_level[port] >= 0) begin
        drive_ready[port] = model.egress_depth(port) > egress_level[port];
      end

      if (accepted[port]) begin
        if (offer_stray[port]) begin
          offer_stray[port] = 0;
        end else if (has_cell[port]) begin
          offered_beat[port]++;
          if (offered_beat[port] == 8) begin
            has_cell[port] = 0;
          end
        end
      end
      if (!restart_window) begin
        reset_restart_done[port] = 0;
      end

      drive_valid[port] = 0;
      drive_first[port] = 0;
      drive_data[64 * port +: 64] = random_beat();
      if (restart_on_reset[port] && restart_window) begin
        if (!reset_restart_done[port]) begin
          new_cell(port);
          offer_stray[port] = 0;
          reset_restart_done[port] = 1;
        end
        drive_valid[port] = 1;
        drive_first[port] = 1;
        drive_data[64 * port +: 64] = offered_cell[port][63:0];
        continue;
      end
      if (!chance(load_percent[port])) begin
        continue;
      end
      if (!has_cell[port] && !offer_stray[port]) begin
        if (chance(stray_percent[port])) begin
          offer_stray[port] = 1;
          stray_beat[port] = random_beat();
        end else if (cells_left[port] != 0) begin
          new_cell(port);
        end
      end
      if (offer_stray[port]) begin
        drive_valid[port] = 1;
        drive_data[64 * port +: 64] = stray_beat[port];
      end else if (has_cell[port]) begin
        if (offered_beat[port] > 0 && (offered_beat[port] == cut_at[port] || chance(cut_percent[port]))) begin
          new_cell(port);
        end
        drive_valid[port] = 1;
        drive_first[port] = offered_beat[port] == 0;
        drive_data[64 * port +: 64] = offered_cell[port][64 * offered_beat[port] +: 64];
      end
    end
  endfunction

  // TRACE
  function automatic void print_trace();
    $display("T %0d %0d %04h %04h %04h %04h %04h %04h", cycle, rst_n, ingress_valid, ingress_first,
             ingress_ready, egress_valid, egress_ready, egress_first);
    for (int port = 0; port < PORTS; port++) begin
      if (ingress_valid[port]) begin
        $display("I %0d %016h", port, ingress_data[64 * port +: 64]);
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      if (egress_valid[port]) begin
        $display("E %0d %016h", port, egress_data[64 * port +: 64]);
      end
    end
  endfunction

  // CYCLE CHECKS
  function automatic void check_outputs();
    bit known = model.known();
    bit in_reset = known && model.in_reset;
    bit first_out_of_reset = known && !model.in_reset && previous_in_reset;

    for (int port = 0; port < PORTS; port++) begin
      logic [63:0] beat = egress_data[64 * port +: 64];

      if (known && !egress_valid[port] && (egress_first[port] !== 1'b0 || beat !== '0)) begin
        fail($sformatf("egress %0d: data %016h first %0b while egress_valid is low", port, beat,
                       egress_first[port]));
      end
      if (known && $isunknown({ingress_ready[port], egress_valid[port], egress_first[port], beat})) begin
        fail($sformatf("port %0d: unknown output", port));
      end

      if (in_reset && (ingress_ready[port] !== 1'b0 || egress_valid[port] !== 1'b0)) begin
        fail($sformatf("port %0d: ingress_ready %0b egress_valid %0b during core reset (t %0d)", port,
                       ingress_ready[port], egress_valid[port], model.slot_cycle));
      end

      if (first_out_of_reset && model.enable[port] && check_ingress_disabled[port] == 0
          && exact_ingress[port] && ingress_ready[port] !== 1'b1) begin
        fail($sformatf("ingress %0d: ingress_ready low in the first cycle after core reset", port));
      end

      if (known && !in_reset && previous_valid[port] && !previous_ready[port] && !egress_exempt[port]) begin
        if (!egress_valid[port] || egress_first[port] != previous_first[port]
            || beat != previous_data[64 * port +: 64]) begin
          fail($sformatf("egress %0d: beat changed while valid and not ready (was %016h first %0b, now valid %0b %016h first %0b)",
                         port, previous_data[64 * port +: 64], previous_first[port], egress_valid[port], beat,
                         egress_first[port]));
        end
      end

      if (check_ingress_disabled[port] && !in_reset && !board.ingress_in_cell[port] && ingress_ready[port]) begin
        fail($sformatf("ingress %0d: ingress_ready high between cells while disabled", port));
      end
      if (check_egress_disabled[port] && egress_valid[port]) begin
        fail($sformatf("egress %0d: egress_valid high while disabled", port));
      end

      if (known && model_exact) begin
        if (exact_ingress[port] && ingress_ready[port] !== model.ingress_ready[port]) begin
          fail($sformatf("ingress %0d: ingress_ready %0b, model %0b (t %0d)", port, ingress_ready[port],
                         model.ingress_ready[port], model.slot_cycle));
        end
        if (exact_egress[port] && (egress_valid[port] !== model.egress_valid[port]
            || egress_first[port] !== model.egress_first[port]
            || beat !== model.egress_data[64 * port +: 64])) begin
          fail($sformatf("egress %0d: valid %0b first %0b data %016h, model %0b %0b %016h (t %0d)", port,
                         egress_valid[port], egress_first[port], beat, model.egress_valid[port],
                         model.egress_first[port], model.egress_data[64 * port +: 64], model.slot_cycle));
        end
      end
    end

    if (lone_check) begin
      for (int port = 0; port < PORTS; port++) begin
        if (lone_expected[port] < 0) begin
          continue;
        end
        if (cycle >= lone_expected[port] && cycle < lone_expected[port] + 8) begin
          bit first_expected = cycle == lone_expected[port];
          if (!egress_valid[port] || egress_first[port] != first_expected) begin
            fail($sformatf("egress %0d: lone cell beat %0d expected in cycle %0d, valid %0b first %0b", port,
                           cycle - lone_expected[port], cycle, egress_valid[port], egress_first[port]));
          end
        end else if (cycle < lone_expected[port] && egress_valid[port]) begin
          fail($sformatf("egress %0d: lone cell leaves in cycle %0d, before cycle %0d", port, cycle,
                         lone_expected[port]));
        end
        if (cycle == lone_expected[port] + 7) begin
          lone_expected[port] = -1;
          lone_checked++;
        end
      end
    end

    if (first_out_of_reset) begin
      reset_exits++;
      reset_exit_cycle = cycle;
      $display("cycle %0d is the first cycle out of core reset", cycle);
    end
  endfunction

  // A lone cell whose eighth beat is accepted now has its word 1 written in the
  // next write cycle and is a candidate at the next t = 17. It wins plane 0 at
  // t = 0, is committed at t = 20 and read at t = 21 and 23 of that slot, so
  // beat 0 leaves 24 cycles after that t = 17.
  function automatic longint lone_exit_cycle(int t);
    int write_t = ingress_write_cycle((t + 1) % SLOT) ? t + 1 : t + 2;
    int offset = write_t + 1;
    int to_slot_end = (SLOT - 1 - (offset % SLOT)) % SLOT;
    return cycle + offset + to_slot_end + 24 - t;
  endfunction

  // ENABLES FROM THE INGRESS
  // An idle ingress with an empty queue has ingress_ready high exactly while
  // its port is enabled, and the egress of that port follows the same enable
  // in the same cycle. The model takes the enable of a followed port from
  // there, since the ring's write reaches the core two to three cycles late.
  function automatic void follow_enables();
    for (int port = 0; port < PORTS; port++) begin
      if (!enable_follow[port] || !model.known() || model.next_in_reset()
          || ingress_ready[port] === model.enable[port]) begin
        continue;
      end
      if (ingress_ready[port]) begin
        int position = 8;
        if (model.held[port].size() > 0) begin
          position = (model.held[port][0].first ? 0 : 4) + model.beat_index[port];
        end
        reenable_position[port][position]++;
      end else begin
        // The rest of a cell cut by the disable is discarded.
        board.egress_in_cell[port] = 0;
      end
      model.set_enable(port, ingress_ready[port]);
    end
  endfunction

  // SAMPLING
  always @(negedge clk) begin
    if (started) begin
      sample_cycle();
    end
  end

  task automatic sample_cycle();
    logic [15:0] accepted;
    logic [15:0] taken;
    bit restart_window;

    now_cycle = cycle;
    follow_enables();
    model.predict();
    if (trace) begin
      print_trace();
    end
    if (ring_cycle < RING_HISTORY) begin
      core_cycles_seen[ring_cycle]++;
      if (!rst_n) begin
        pin_reset_seen[ring_cycle] = 1;
      end
    end

    check_outputs();

    if (model.known() && model.in_reset && !previous_in_reset) begin
      for (int port = 0; port < PORTS; port++) begin
        reset_cut_ingress += board.ingress_in_cell[port];
        reset_cut_egress += board.egress_in_cell[port];
      end
    end

    // Beats seen before the first reset has acted come from an arbitrary start
    // state, so the scoreboard takes none of them and is cleared in every
    // cycle of a reset.
    if (!model.known() || model.in_reset) begin
      board.core_reset();
      for (int port = 0; port < PORTS; port++) begin
        last_complete_slot[port] = -1;
        lone_expected[port] = -1;
      end
    end

    accepted = ingress_valid & ingress_ready;
    taken = egress_valid & egress_ready;
    for (int port = 0; port < PORTS; port++) begin
      if (!model.known() || model.in_reset) begin
        continue;
      end
      if (accepted[port]) begin
        int beats_before = board.ingress_beats[port];
        bit was_in_cell = board.ingress_in_cell[port];
        bit complete;
        if (ingress_first[port] && was_in_cell) begin
          restart_position[beats_before]++;
        end
        complete = board.ingress_beat(port, ingress_first[port], ingress_data[64 * port +: 64]);
        if (complete) begin
          if (last_complete_slot[port] == model.slot_number) begin
            fail($sformatf("ingress %0d: a second cell completed in one slot (t %0d)", port, model.slot_cycle));
          end
          last_complete_slot[port] = model.slot_number;
          if (measuring && header_active(board.ingress_cell[port])) begin
            window_cells[port]++;
          end
          if (lone_check && header_active(board.ingress_cell[port])) begin
            lone_expected[header_dest(board.ingress_cell[port])] = lone_exit_cycle(model.slot_cycle);
          end
        end
        if (previous_in_reset && model.known() && !model.in_reset) begin
          reset_exit_accepts++;
        end
      end
      if (taken[port]) begin
        board.egress_beat(port, egress_first[port], egress_data[64 * port +: 64]);
      end
    end

    if (share_measuring) begin
      count_share(taken);
    end

    previous_in_reset = !model.known() || model.in_reset;
    previous_valid = egress_valid;
    previous_ready = egress_ready;
    previous_first = egress_first;
    previous_data = egress_data;

    // Restarting ports offer a flagged beat through the first cycle out of reset.
    restart_window = !model.known() || model.in_reset || model.next_in_reset();
    model.advance(accepted, ingress_first, ingress_data, egress_ready, rst_n);
    for (int port = 0; port < PORTS; port++) begin
      for (int register = 1; register < 4; register++) begin
        status_clock_history[cycle % CLOCK_HISTORY][port][register] = model.status_value(port, register);
      end
    end
    generate_next(accepted, restart_window);
    cycle++;
  endtask

  function automatic void count_share(logic [15:0] taken);
    int port = share_port;
    if (egress_valid[port]) begin
      share_busy_cycles++;
    end
    if (taken[port] && egress_first[port]) begin
      share_cells[header_source(egress_data[64 * port +: 64])]++;
    end
    if (model.egress_valid[port] && model.egress_first[port] && egress_ready[port]) begin
      share_model_cells[header_source(model.egress_data[64 * port +: 64])]++;
    end
  endfunction

  // REGISTER RING
  function automatic bit status_window(int port, int register, longint first, longint last, int value);
    if (first < 0) begin
      first = 0;
    end
    if (last >= RING_HISTORY) begin
      last = RING_HISTORY - 1;
    end
    for (longint index = first; index <= last; index++) begin
      if (status_history[index][port][register] == value) begin
        return 1;
      end
    end
    // A counter can move by more than one between two ring cycles.
    for (longint index = first; index < last; index++) begin
      int low = status_history[index][port][register];
      int high = status_history[index + 1][port][register];
      if ((value > low && value < high) || (value < low && value > high)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit ring_reset_between(longint first, longint last);
    for (longint index = first < 0 ? 0 : first; index <= last && index < RING_HISTORY; index++) begin
      if (ring_reset_seen[index]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit core_reset_between(longint first, longint last);
    for (longint index = first < 0 ? 0 : first; index <= last && index < RING_HISTORY; index++) begin
      if (pin_reset_seen[index]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Ring cycles without a clk edge, counted back from the given one.
  function automatic int stopped_run(longint last);
    int count = 0;
    for (longint index = last; index > 0 && index < RING_HISTORY && core_cycles_seen[index] == 0; index--) begin
      count++;
    end
    return count;
  endfunction

  function automatic longint last_stopped(longint last);
    for (longint index = last; index > 0 && index < RING_HISTORY; index--) begin
      if (core_cycles_seen[index] == 0) begin
        return index;
      end
    end
    return -1000;
  endfunction

  function automatic void check_frame(ring_entry_t entry, logic [31:0] frame);
    logic [31:0] sent = entry.frame;
    int address = sent[23:16];
    int status = frame[30:29];
    int data = frame[15:0];
    int port = address / 4;
    int register = address % 4;
    longint pass = entry.sent + port + 1;
    string name = $sformatf("ring frame %08h sent in ring cycle %0d", sent, entry.sent);

    ring_frames_checked++;
    if (frame[31] != sent[31] || frame[23:16] != sent[23:16] || frame[28:24] != 0) begin
      fail($sformatf("%s: returned as %08h", name, frame));
      return;
    end
    if (address >= 64) begin
      if (frame != sent) begin
        fail($sformatf("%s: an address with no register returned %08h", name, frame));
      end
      return;
    end
    if (status != 1 && data != 0) begin
      fail($sformatf("%s: status %0d with data %04h", name, status, data));
    end
    if (status == 2) begin
      ring_not_available++;
    end

    if (register == 0) begin
      if (status != 1) begin
        fail($sformatf("%s: ENABLE answered status %0d", name, status));
      end else if (!sent[31] && data != entry.enable_value) begin
        fail($sformatf("%s: ENABLE read %04h, expected %0d", name, data, entry.enable_value));
      end else if (sent[31] && data != sent[15:0]) begin
        fail($sformatf("%s: ENABLE write returned data %04h", name, data));
      end
      return;
    end

    if (sent[31] && register == 1) begin
      if (status != 3) begin
        fail($sformatf("%s: write to FAIL_COUNT answered status %0d, expected 3", name, status));
      end
      return;
    end

    begin
      // Not available around a core reset, and once a request waits 64 ring
      // cycles on a stopped clk.
      int stopped = stopped_run(pass);
      longint restarted = last_stopped(pass - stopped - 1);
      bit must_wait = core_reset_between(pass - 11, pass - 3) || stopped >= 85;
      bit must_serve = !core_reset_between(pass - 15, pass) && !ring_reset_between(pass - 40, pass) && stopped <= 45
                       && pass - stopped - restarted >= 25;
      if (must_wait && status != 2) begin
        fail($sformatf("%s: status %0d, expected 2 (not available)", name, status));
      end
      if (must_serve && status != 1) begin
        fail($sformatf("%s: status %0d, expected 1", name, status));
      end
      if (!must_wait && !must_serve && status != 1 && status != 2) begin
        fail($sformatf("%s: status %0d, expected 1 or 2", name, status));
      end
      if (status == 1) begin
        ring_status_done++;
      end
      if (status == 1 && sent[31] && data != sent[15:0]) begin
        fail($sformatf("%s: a high-water mark write returned data %04h", name, data));
      end
      if (status == 1 && !sent[31] && model_exact && must_serve
          && !status_window(port, register, pass - 15, pass + 1, data)) begin
        fail($sformatf("%s: register %0d of port %0d read %0d, model has %0d", name, register, port, data,
                       model.status_value(port, register)));
      end
      if (snapshot_collect && status == 1 && !sent[31] && model_exact && must_serve) begin
        snapshot_reads.push_back('{pass, port, register, data});
      end

      // A ring reset clears the copies, so a read served after it carries zero or a newer copy.
      if (status == 1 && !sent[31] && model_exact && ring_reset_between(pass - 40, pass) && !core_reset_between(pass - 40, pass)
          && stopped == 0 && data != 0 && !status_window(port, register, ring_reset_release, pass + 1, data)) begin
        fail($sformatf("%s: register %0d of port %0d read %0d after a ring reset, newer copies hold %0d", name,
                       register, port, data, model.status_value(port, register)));
      end
      if (status == 1 && sent[31]) begin
        model.clear_high(port, register);
      end
    end
  endfunction

  always @(posedge ring_clk) begin
    if (started) begin
      ring_send();
    end
  end

  task automatic ring_send();
    ring_cycle++;
    if (ring_cycle < RING_HISTORY) begin
      for (int port = 0; port < PORTS; port++) begin
        for (int register = 1; register < 4; register++) begin
          status_history[ring_cycle][port][register] = model.status_value(port, register);
        end
      end
      ring_reset_seen[ring_cycle] = !ring_rst_n || !drive_ring_rst_n;
      ring_clock_cycle[ring_cycle] = cycle;
    end
    #(2ns);
    ring_rst_n = drive_ring_rst_n;
    if (!ring_rst_n && ring_reset_low_since < 0) begin
      ring_reset_low_since = ring_cycle;
      ring_reset_start = ring_cycle;
      for (int port = 0; port < PORTS; port++) begin
        ring_enable[port] = 1;
      end
      for (int index = 0; index < ring_outstanding.size(); index++) begin
        if (ring_outstanding[index].sent + 16 >= ring_cycle + 3) begin
          ring_outstanding[index].lost = 1;
        end
      end
    end
    if (ring_rst_n && ring_reset_low_since >= 0) begin
      ring_reset_low_since = -1;
      ring_reset_release = ring_cycle;
    end
    ring_in_valid = 0;
    ring_in_data = ring_idle_data_random ? random_word() : '0;
    if (ring_send_queue.size() > 0) begin
      ring_entry_t entry;
      logic [31:0] frame = ring_send_queue.pop_front();
      int address = frame[23:16];
      ring_in_valid = 1;
      ring_in_data = frame;
      entry.frame = frame;
      entry.sent = ring_cycle;
      entry.lost = ring_reset_low_since >= 0 || ring_cycle <= ring_reset_release + 1;
      entry.enable_value = address < 64 ? ring_enable[address / 4] : 0;
      if (frame[31] && address < 64 && address % 4 == 0 && ring_rst_n) begin
        ring_enable[address / 4] = frame[0];
      end
      ring_outstanding.push_back(entry);
    end
  endtask

  always @(negedge ring_clk) begin
    if (started) begin
      ring_receive();
    end
  end

  task automatic ring_receive();
    bit matched = 0;
    if (ring_cycle >= ring_reset_start + 3 && (ring_reset_low_since >= 0 || ring_cycle <= ring_reset_release + 17)
        && ring_out_valid !== 1'b0) begin
      fail($sformatf("ring_out_valid high in ring cycle %0d, in or just after a ring reset", ring_cycle));
    end
    if (ring_outstanding.size() > 0 && ring_outstanding[0].sent + 16 == ring_cycle) begin
      ring_entry_t entry = ring_outstanding.pop_front();
      if (entry.lost) begin
        ring_frames_lost++;
        if (ring_out_valid === 1'b1) begin
          fail($sformatf("ring frame %08h offered in ring cycle %0d, during a ring reset, returned as %08h",
                         entry.frame, entry.sent, ring_out_data));
        end
        matched = 1;
      end else if (ring_out_valid === 1'b1) begin
        check_frame(entry, ring_out_data);
        matched = 1;
      end else begin
        fail($sformatf("ring frame %08h sent in ring cycle %0d did not leave 16 ring cycles later",
                       entry.frame, entry.sent));
      end
    end
    if (ring_out_valid !== 1'b1 && ring_out_data !== '0 && ring_reset_low_since < 0
        && ring_cycle > ring_reset_release + 4) begin
      ring_idle_data_seen++;
    end
    if (ring_out_valid === 1'b1 && !matched && ring_cycle > 3) begin
      fail($sformatf("ring frame %08h left in ring cycle %0d unasked", ring_out_data, ring_cycle));
    end
  endtask

  task automatic ring_read(int address);
    if (!trace) begin
      ring_send_queue.push_back({1'b0, 2'b00, 5'b0, address[7:0], 16'h0000});
    end
  endtask

  task automatic ring_write(int address, int data);
    if (!trace) begin
      ring_send_queue.push_back({1'b1, 2'b00, 5'b0, address[7:0], data[15:0]});
    end
  endtask

  task automatic ring_wait();
    while (ring_send_queue.size() > 0 || ring_outstanding.size() > 0) begin
      @(posedge ring_clk);
    end
    @(posedge ring_clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic read_all_registers();
    for (int address = 0; address < 64; address++) begin
      ring_read(address);
    end
    ring_wait();
  endtask

  // STATUS SNAPSHOTS
  // Reads sent from port 15 down to port 0 in consecutive ring cycles pass
  // their nodes in one ring cycle, so they are answered from one copy, whose
  // counters and marks the core captured in one clk cycle. Each port reads its
  // FAIL_COUNT, or the given high-water mark where hwm_ports has its bit set.
  task automatic read_status_snapshot(logic [15:0] hwm_ports = '0, int hwm_register = 2);
    if (trace) begin
      return;
    end
    ring_wait();
    snapshot_reads.delete();
    snapshot_collect = 1;
    for (int port = PORTS - 1; port >= 0; port--) begin
      ring_read(4 * port + (hwm_ports[port] ? hwm_register : 1));
    end
    ring_wait();
    snapshot_collect = 0;
    check_snapshot(PORTS);
  endtask

  // One clk cycle must give every value of the snapshot. Each value may lie
  // two cycles from it, because the model counts a failed attempt in the
  // cycle before the one in which the port group reports it.
  function automatic void check_snapshot(int reads);
    longint pass;
    longint first;
    longint last;
    bit found = 0;
    if (snapshot_reads.size() != reads) begin
      fail($sformatf("snapshot: %0d of %0d reads were served", snapshot_reads.size(), reads));
      return;
    end
    pass = snapshot_reads[0].pass;
    foreach (snapshot_reads[index]) begin
      if (snapshot_reads[index].pass != pass) begin
        fail("snapshot: the reads passed their nodes in different ring cycles");
        return;
      end
    end
    if (pass >= RING_HISTORY) begin
      fail("snapshot: taken after the end of the ring history");
      return;
    end
    last = ring_clock_cycle[pass] + 2;
    first = ring_clock_cycle[pass] - 250;
    if (first < cycle - CLOCK_HISTORY + 4) begin
      first = cycle - CLOCK_HISTORY + 4;
    end
    if (first < 2) begin
      first = 2;
    end

    for (longint moment = first; moment <= last && !found; moment++) begin
      bit all_matched = 1;
      foreach (snapshot_reads[index]) begin
        snapshot_read_t read = snapshot_reads[index];
        bit matched = 0;
        for (longint near = moment - 2; near <= moment + 2; near++) begin
          matched |= status_clock_history[near % CLOCK_HISTORY][read.port][read.register_index] == read.data;
        end
        all_matched &= matched;
      end
      found = all_matched;
    end

    if (found) begin
      $display("snapshot: %0d reads in ring cycle %0d agree with one clk cycle", reads, pass);
    end else begin
      fail($sformatf("snapshot: the reads that passed their nodes in ring cycle %0d hold no single clk cycle's counts",
                     pass));
      foreach (snapshot_reads[index]) begin
        snapshot_read_t read = snapshot_reads[index];
        fail($sformatf("snapshot: register %0d of port %0d read %0d, model had %0d 30 cycles before the pass",
                       read.register_index, read.port, read.data,
                       status_clock_history[(ring_clock_cycle[pass] - 30) % CLOCK_HISTORY][read.port][read.register_index]));
      end
    end
  endfunction

  // TRAFFIC CONTROL
  task automatic traffic(int load, int ready, int dest = -1);
    for (int port = 0; port < PORTS; port++) begin
      load_percent[port] = load;
      ready_percent[port] = ready;
      dest_fixed[port] = dest;
      dest_allowed[port] = '1;
      cells_left[port] = -1;
      egress_level[port] = -1;
    end
  endtask

  task automatic framing_faults(int inactive, int cut, int stray);
    for (int port = 0; port < PORTS; port++) begin
      inactive_percent[port] = inactive;
      cut_percent[port] = cut;
      stray_percent[port] = stray;
    end
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic core_reset(int low_cycles);
    @(posedge clk);
    drive_rst_n = 0;
    repeat (low_cycles) @(posedge clk);
    drive_rst_n = 1;
  endtask

  // The core takes a reset four cycles after rst_n is sampled low, so rst_n
  // falls four cycles ahead of cycle t.
  task automatic core_reset_at(int t, int low_cycles);
    do begin
      @(posedge clk);
    end while (model.in_reset || model.slot_cycle != (t + SLOT - 4) % SLOT);
    drive_rst_n = 0;
    repeat (low_cycles) @(posedge clk);
    drive_rst_n = 1;
  endtask

  task automatic wait_out_of_reset();
    while (!model.known() || model.in_reset || previous_in_reset) begin
      @(posedge clk);
    end
  endtask

  // Stop new cells and wait for every expected cell
  task automatic drain(int limit);
    int waited = 0;
    for (int port = 0; port < PORTS; port++) begin
      cells_left[port] = 0;
      egress_level[port] = -1;
      stray_percent[port] = 0;
      cut_percent[port] = 0;
      if (ready_percent[port] < 50) begin
        ready_percent[port] = 100;
      end
      if (load_percent[port] < 50) begin
        load_percent[port] = 50;
      end
    end
    while (waited < limit) begin
      bit cells_open = 0;
      for (int port = 0; port < PORTS; port++) begin
        if (has_cell[port] || board.ingress_in_cell[port]) begin
          cells_open = 1;
        end
      end
      if (!cells_open && board.outstanding(0) == 0 && !board.egress_busy()) begin
        break;
      end
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("drain: %0d cells still expected after %0d cycles", board.outstanding(0), limit));
      board.report_outstanding();
    end
    for (int port = 0; port < PORTS; port++) begin
      load_percent[port] = 0;
    end
    cycles(40);
    if (board.egress_busy()) begin
      fail("drain: a cell is still leaving an egress port");
    end
  endtask

  // TESTS
  task automatic start_measure();
    for (int port = 0; port < PORTS; port++) begin
      window_cells[port] = 0;
    end
    measuring = 1;
  endtask

  task automatic stop_measure(string name, real elapsed_ns, output real lowest, output real mean);
    measuring = 0;
    lowest = 1.0e9;
    mean = 0.0;
    for (int port = 0; port < PORTS; port++) begin
      real rate = window_cells[port] * 480.0 / elapsed_ns;
      if (rate < lowest) begin
        lowest = rate;
      end
      mean += rate / PORTS;
    end
    $write("%s cells per port:", name);
    for (int port = 0; port < PORTS; port++) begin
      $write(" %0d", window_cells[port]);
    end
    $display(" in %0.1f ns", elapsed_ns);
  endtask

  task automatic test_workload();
    real start_time;
    real elapsed;
    real lowest;
    real mean;
    traffic(100, 100);
    cycles(400);
    start_time = $realtime;
    start_measure();
    cycles(3600);
    elapsed = ($realtime - start_time) / 1ns;
    stop_measure("workload", elapsed, lowest, mean);
    $display("FIGURE port_gbps %0.2f", lowest);
    $display("FIGURE mean_port_gbps %0.2f", mean);
    if (lowest < 25.0) begin
      fail($sformatf("workload: lowest port carries %0.2f Gb/s, below 25.0", lowest));
    end
    drain(600);
  endtask

  task automatic test_core_reset();
    traffic(85, 75);
    for (int port = 0; port < PORTS; port += 2) begin
      restart_on_reset[port] = 1;
    end
    cycles(480);
    core_reset(12);
    wait_out_of_reset();
    cycles(400);
    core_reset(1);
    wait_out_of_reset();

    // One-cycle resets taken by the core in every cycle of the slot, each
    // followed by a hot spot, so that every plane decides a conflict in
    // every slot. A strobe that such a reset left set would shift a plane's
    // priority or route against the model.
    for (int t = 0; t < SLOT; t++) begin
      traffic(100, 100, t % PORTS);
      core_reset_at(t, 1);
      wait_out_of_reset();
      cycles(4 * SLOT);
    end
    traffic(100, 90);
    cycles(300);

    // Ring reads during the reset
    fork
      core_reset(150);
      begin
        ring_cycles(5);
        ring_read(4 * 3 + 0);
        ring_read(4 * 3 + 1);
        ring_read(4 * 12 + 2);
        ring_read(4 * 12 + 3);
        ring_wait();
      end
    join
    wait_out_of_reset();
    cycles(300);
    drain(1500);
    if (reset_exit_accepts < 8) begin
      fail($sformatf("only %0d beats accepted in the first cycle after a core reset", reset_exit_accepts));
    end
    if (reset_cut_ingress < 3 || reset_cut_egress < 3) begin
      fail($sformatf("core resets cut only %0d ingress and %0d egress cells", reset_cut_ingress,
                     reset_cut_egress));
    end
    $display("core reset: %0d exits, %0d ingress and %0d egress cells cut, %0d beats accepted in the first cycle after",
             reset_exits, reset_cut_ingress, reset_cut_egress, reset_exit_accepts);
  endtask

  task automatic test_ring_reset();
    if (trace) begin
      traffic(80, 85);
      cycles(1200);
      drain(1500);
      return;
    end
    traffic(80, 85);
    for (int port = 0; port < PORTS; port++) begin
      dest_allowed[port][15] = 0;
    end
    load_percent[15] = 0;
    cycles(200);
    ring_cycles(30);
    read_all_registers();

    // Port 15 carries no traffic, so its enable can change without the model.
    exact_ingress[15] = 0;
    ring_write(4 * 15, 16'hfffe);
    ring_read(4 * 15);
    ring_wait();
    ring_cycles(3);
    model.set_enable(15, 0);
    check_ingress_disabled[15] = 1;
    exact_ingress[15] = 1;
    ring_cycles(10);

    // Reads streaming through a ring reset, with failed attempts climbing fast
    for (int port = 0; port < 15; port++) begin
      dest_allowed[port] = 16'h00f0;
    end
    ring_cycles(10);
    for (int index = 0; index < 40; index++) begin
      ring_read(4 * (index % 16) + (index % 5 == 4 ? 2 : 1));
    end
    ring_cycles(9);
    @(posedge ring_clk);
    drive_ring_rst_n = 0;
    exact_ingress[15] = 0;
    check_ingress_disabled[15] = 0;
    ring_cycles(4);
    drive_ring_rst_n = 1;
    ring_wait();
    ring_cycles(5);
    model.set_enable(15, 1);
    exact_ingress[15] = 1;
    for (int port = 0; port < 15; port++) begin
      dest_allowed[port] = 16'h7fff;
    end
    ring_cycles(40);
    read_all_registers();
    drain(1500);
  endtask

  task automatic test_full();
    bit all_full;
    int waited = 0;
    traffic(100, 0);

    // Failed attempts and high-water marks climb together while the queues
    // fill, and each snapshot must still come from one clk cycle.
    if (!trace) begin
      ring_cycles(30);
      for (int round = 0; round < 4; round++) begin
        read_status_snapshot(round % 2 == 0 ? 16'haaaa : 16'h5555, 2 + round / 2);
      end
    end
    while (waited < 2600) begin
      all_full = 1;
      for (int port = 0; port < PORTS; port++) begin
        if (model.ingress_depth(port) < DEPTH) begin
          all_full = 0;
        end
      end
      if (all_full) begin
        break;
      end
      cycles(1);
      waited++;
    end
    if (!all_full) begin
      fail("full: the ingress queues did not fill with egress_ready low");
    end
    for (int port = 0; port < PORTS; port++) begin
      if (model.egress_depth(port) != DEPTH && model.ingress_depth(port) == DEPTH) begin
        $display("full: egress %0d holds %0d cells", port, model.egress_depth(port));
      end
    end
    cycles(60);
    for (int port = 0; port < PORTS; port++) begin
      ring_read(4 * port + 2);
      ring_read(4 * port + 3);
    end
    ring_read(4 * 0 + 1);
    ring_read(4 * 9 + 1);
    ring_wait();

    // Every head fails on every plane now, so all counters climb together.
    read_status_snapshot();

    // A clear while the queues are full leaves the depth as the mark.
    ring_write(4 * 0 + 2, 1);
    ring_write(4 * 1 + 3, 1);
    ring_wait();
    ring_cycles(45);
    ring_read(4 * 0 + 2);
    ring_read(4 * 1 + 3);
    ring_wait();

    traffic(100, 100);
    cycles(400);
    for (int port = 0; port < PORTS; port++) begin
      ready_percent[port] = 30 + 4 * port;
    end
    cycles(500);
    drain(3000);

    // A read leaves a high-water mark as it is, so a second read long after
    // the first still finds every mark of the idle slice.
    read_all_registers();
    ring_cycles(20);
    read_all_registers();

    for (int port = 0; port < 4; port++) begin
      ring_write(4 * port + 2, 1);
      ring_write(4 * port + 3, 1);
    end
    ring_wait();
    ring_cycles(45);
    read_all_registers();
  endtask

  task automatic test_hotspot();
    real start_time;
    real elapsed;
    int total;

    // One saturated port
    traffic(0, 100);
    load_percent[3] = 100;
    dest_fixed[3] = 9;
    cycles(60);
    start_measure();
    cycles(18 * 20);
    measuring = 0;
    if (window_cells[3] < 19 || window_cells[3] > 21) begin
      fail($sformatf("hot spot: one saturated port completed %0d cells in 20 slots", window_cells[3]));
    end
    drain(400);

    // Every port to one egress port
    traffic(100, 100, 5);
    for (int port = 0; port < PORTS; port++) begin
      cells_left[port] = 10;
    end
    cycles(200);
    start_time = $realtime;
    total = board.delivered[5];
    cycles(720);
    elapsed = ($realtime - start_time) / 1ns;
    total = board.delivered[5] - total;
    $display("FIGURE hotspot_egress_gbps %0.2f", total * 480.0 / elapsed);
    drain(2500);

    traffic(100, 55, 12);
    for (int port = 0; port < PORTS; port++) begin
      cells_left[port] = 5;
    end
    cycles(300);
    drain(2500);

    // Four egress ports at a time held near full. Each takes the cells of
    // four ingress ports whose headers meet only at its own output, so every
    // plane brings it a cell in every slot and the free count alone decides.
    for (int round = 0; round < 4; round++) begin
      traffic(100, 100);
      for (int port = 0; port < PORTS; port++) begin
        dest_fixed[port] = round + 4 * (port / 4);
        cells_left[port] = 25;
      end
      while (model.slot_cycle != 0) begin
        cycles(1);
      end

      // The drain runs above 24 cells and stops in every fourth slot, so the
      // free count takes every value from 0 to 4.
      for (int slot = 0; slot < 36; slot++) begin
        for (int port = round; port < PORTS; port += 4) begin
          egress_level[port] = slot % 4 == 3 ? DEPTH : 24;
        end
        cycles(SLOT);
      end
      drain(1500);
    end
    check_gate_coverage();
  endtask

  // Every egress port must have had attempts refused at free counts 1, 2
  // and 3, and in a slot where the drain freed entries after t = 11.
  task automatic check_gate_coverage();
    $write("hot spot: refusals at free counts 1, 2, 3 and late room by port:");
    for (int port = 0; port < PORTS; port++) begin
      $write(" %0d/%0d/%0d/%0d", model.gate_refusals[port][1], model.gate_refusals[port][2],
             model.gate_refusals[port][3], model.late_room_refusals[port]);
    end
    $display("");
    for (int port = 0; port < PORTS; port++) begin
      for (int free = 1; free < PLANES; free++) begin
        if (model.gate_refusals[port][free] == 0) begin
          fail($sformatf("hot spot: egress %0d never refused a cell at a free count of %0d", port, free));
        end
      end
      if (model.late_room_refusals[port] == 0) begin
        fail($sformatf("hot spot: egress %0d never refused a cell after the drain freed entries late in a slot",
                       port));
      end
    end
  endtask

  // Every ingress port offers one cell a slot to egress port 5 from t = 0 of
  // slot 2 after the core reset, and port 5 drains at its full rate. Shares
  // are counted over slots 64 to 563, long after the starved ports' queues
  // have filled. The model's hot spot script offers the same traffic.
  task automatic test_hotspot_share();
    int start_slot = 2;
    int first_slot = 64;
    int slots = 500;
    real window_ns = slots * SLOT * period_ns;
    int total = 0;
    share_port = 5;
    for (int port = 0; port < PORTS; port++) begin
      share_cells[port] = 0;
      share_model_cells[port] = 0;
    end
    while (cycle < reset_exit_cycle + start_slot * SLOT - 1) begin
      cycles(1);
    end
    traffic(100, 100, share_port);
    while (cycle < reset_exit_cycle + first_slot * SLOT) begin
      cycles(1);
    end
    share_measuring = 1;
    cycles(slots * SLOT);
    share_measuring = 0;

    $write("hot spot share: cells per ingress port at egress %0d:", share_port);
    for (int port = 0; port < PORTS; port++) begin
      $write(" %0d", share_cells[port]);
      total += share_cells[port];
    end
    $display(" in %0d slots", slots);
    for (int port = 0; port < PORTS; port++) begin
      $display("FIGURE hotspot_share_port_%0d_gbps %0.2f", port, share_cells[port] * 480.0 / window_ns);
      if (share_cells[port] != share_model_cells[port]) begin
        fail($sformatf("hot spot share: ingress %0d has %0d cells at egress %0d, model %0d", port,
                       share_cells[port], share_port, share_model_cells[port]));
      end
    end
    $display("FIGURE hotspot_share_total_gbps %0.2f", total * 480.0 / window_ns);
    if (share_busy_cycles != slots * SLOT) begin
      fail($sformatf("hot spot share: egress %0d presented beats in %0d of %0d cycles", share_port,
                     share_busy_cycles, slots * SLOT));
    end
    drain(6000);
  endtask

  task automatic test_framing();
    // Lone cells at every slot cycle
    traffic(0, 100);
    lone_check = 1;
    for (int index = 0; index < SLOT; index++) begin
      int port = (index * 5) % PORTS;
      while (model.slot_cycle != index) begin
        cycles(1);
      end
      dest_fixed[port] = (index * 7 + 3) % PORTS;
      cells_left[port] = 1;
      load_percent[port] = 100;
      cycles(41);
      load_percent[port] = 0;
    end
    cycles(60);
    lone_check = 0;
    if (lone_checked != SLOT) begin
      fail($sformatf("framing: %0d of %0d lone cells checked", lone_checked, SLOT));
    end

    // Cuts, stray beats and inactive cells
    traffic(92, 90);
    framing_faults(20, 0, 8);
    for (int port = 0; port < PORTS; port++) begin
      cut_sweep[port] = 1;
      next_cut[port] = 1 + port % 7;
    end
    cycles(1300);
    for (int port = 0; port < PORTS; port++) begin
      cut_sweep[port] = 0;
    end
    framing_faults(50, 3, 15);
    for (int port = 0; port < PORTS; port++) begin
      ready_percent[port] = 40 + 3 * port;
    end
    cycles(500);
    drain(1500);
    for (int position = 1; position < 8; position++) begin
      if (restart_position[position] == 0) begin
        fail($sformatf("framing: no cell was cut after %0d beats", position));
      end
    end
    $write("framing: cuts by beat position:");
    for (int position = 1; position < 8; position++) begin
      $write(" %0d", restart_position[position]);
    end
    $display("");
  endtask

  task automatic test_disable();
    // Ports 0, 6, 13 and 11 stand at local places 0, 1, 2 and 3 of their groups.
    int off_ports [4] = '{6, 0, 13, 11};
    int carried_before [PORTS];
    longint start_slot;
    if (trace) begin
      traffic(80, 100);
      cycles(1500);
      drain(2500);
      return;
    end
    traffic(80, 100);
    dest_fixed[6] = 2;
    ready_percent[6] = 0;
    ready_percent[2] = 0;
    cycles(500);

    // Disable one port at each place of its port group, port 6 with cells queued
    model_exact = 0;
    foreach (off_ports[index]) begin
      egress_exempt[off_ports[index]] = 1;
      board.losable_dest[off_ports[index]] = 1;
      board.mark_losable(off_ports[index]);
      ring_write(4 * off_ports[index], 0);
      ring_read(4 * off_ports[index]);
    end
    ring_wait();
    ring_cycles(3);
    foreach (off_ports[index]) begin
      check_ingress_disabled[off_ports[index]] = 1;
      check_egress_disabled[off_ports[index]] = 1;
    end
    ready_percent[2] = 100;
    ready_percent[6] = 50;
    for (int port = 0; port < PORTS; port++) begin
      carried_before[port] = board.accepted[port];
    end
    start_slot = model.slot_number;
    cycles(900);
    for (int port = 0; port < PORTS; port++) begin
      int carried = board.accepted[port] - carried_before[port];
      bit off = 0;
      foreach (off_ports[index]) begin
        off |= (off_ports[index] == port);
      end
      if (!off && carried * 4 < model.slot_number - start_slot) begin
        fail($sformatf("disable: port %0d carried %0d cells in %0d slots while ports were disabled", port,
                       carried, model.slot_number - start_slot));
      end
      if (off && carried > 1) begin
        fail($sformatf("disable: disabled port %0d accepted %0d cells", port, carried));
      end
    end

    // Enable them again
    foreach (off_ports[index]) begin
      check_ingress_disabled[off_ports[index]] = 0;
      check_egress_disabled[off_ports[index]] = 0;
      ring_write(4 * off_ports[index], 1);
      ring_read(4 * off_ports[index]);
    end
    ring_wait();
    ring_cycles(3);
    foreach (off_ports[index]) begin
      board.losable_dest[off_ports[index]] = 0;
      egress_exempt[off_ports[index]] = 0;
      model.set_enable(off_ports[index], 1);
    end
    ready_percent[6] = 70;
    cycles(600);
    drain(2500);

    // Enable written during a core reset
    traffic(60, 100);
    load_percent[9] = 0;
    restart_on_reset[9] = 1;
    for (int port = 0; port < PORTS; port++) begin
      dest_allowed[port][9] = 0;
    end
    carried_before[9] = board.accepted[9];
    fork
      core_reset(400);
      begin
        ring_cycles(6);
        ring_write(4 * 9, 0);
        ring_read(4 * 9);
        ring_wait();
      end
    join
    check_ingress_disabled[9] = 1;
    wait_out_of_reset();
    restart_on_reset[9] = 0;
    load_percent[9] = 100;
    cycles(300);
    if (board.accepted[9] != carried_before[9]) begin
      fail($sformatf("disable: port 9, disabled during the core reset, accepted %0d cells after it",
                     board.accepted[9] - carried_before[9]));
    end
    load_percent[9] = 0;
    check_ingress_disabled[9] = 0;
    exact_ingress[9] = 1;
    ring_write(4 * 9, 1);
    ring_wait();
    ring_cycles(3);
    drain(1500);

    // With every enable back, a core reset brings the model in step again.
    for (int port = 0; port < PORTS; port++) begin
      model.set_enable(port, 1);
    end
    core_reset(6);
    wait_out_of_reset();
    model_exact = 1;
    traffic(90, 90);
    cycles(400);
    drain(1500);

    reenable_sweep();
  endtask

  // Four egress ports, one at each place of its port group, are disabled and
  // enabled again until each has been enabled with every beat of a cell at
  // the head of its drain. Their ingress stays idle, so the model follows
  // their enables exactly and checks the drop to the next cell in every cycle.
  task automatic reenable_sweep();
    int watched [4] = '{3, 5, 9, 15};
    logic [15:0] mask = '0;
    bit covered = 0;
    int rounds = 0;
    foreach (watched[index]) begin
      mask[watched[index]] = 1;
    end
    traffic(100, 100);
    for (int port = 0; port < PORTS; port++) begin
      dest_allowed[port] = mask;
      for (int position = 0; position < 9; position++) begin
        reenable_position[port][position] = 0;
      end
    end
    foreach (watched[index]) begin
      load_percent[watched[index]] = 0;
      ready_percent[watched[index]] = 85;
      egress_exempt[watched[index]] = 1;
      board.losable_dest[watched[index]] = 1;
      board.mark_losable(watched[index]);
    end
    enable_follow = mask;
    cycles(300);

    // Off for 4 to 7 ring cycles, on for 7 to 12
    while (!covered && rounds < 80) begin
      foreach (watched[index]) begin
        ring_write(4 * watched[index], 0);
      end
      ring_cycles(4 + random_below(4));
      foreach (watched[index]) begin
        ring_write(4 * watched[index], 1);
      end
      ring_cycles(7 + random_below(6));
      rounds++;
      covered = 1;
      foreach (watched[index]) begin
        for (int position = 0; position < 8; position++) begin
          covered &= reenable_position[watched[index]][position] > 0;
        end
      end
    end
    ring_wait();
    ring_cycles(3);
    enable_follow = '0;

    $write("disable: drain positions at re-enable in %0d rounds by port:", rounds);
    foreach (watched[index]) begin
      $write(" %0d:", watched[index]);
      for (int position = 0; position < 9; position++) begin
        $write("%0s%0d", position == 0 ? "" : "/", reenable_position[watched[index]][position]);
      end
    end
    $display("");
    foreach (watched[index]) begin
      if (!model.enable[watched[index]]) begin
        fail($sformatf("disable: port %0d still disabled after the sweep", watched[index]));
      end
      for (int position = 0; position < 8; position++) begin
        if (reenable_position[watched[index]][position] == 0) begin
          fail($sformatf("disable: port %0d never enabled with word %0d beat %0d at the head of its drain",
                         watched[index], position / 4, position % 4));
        end
      end
      egress_exempt[watched[index]] = 0;
      board.losable_dest[watched[index]] = 0;
    end
    drain(2500);
  endtask

  task automatic test_registers();
    ring_idle_data_random = !trace;
    ring_cycles(30);
    read_all_registers();

    // Failed attempts and high-water marks
    traffic(100, 100);
    for (int port = 0; port < PORTS; port++) begin
      dest_allowed[port] = 16'h0003;
      cells_left[port] = 6;
    end
    ready_percent[1] = 20;
    cycles(700);
    drain(2500);
    ring_cycles(30);
    read_all_registers();
    ring_cycles(20);
    read_all_registers();

    // Writes to read-only registers
    for (int port = 0; port < PORTS; port++) begin
      ring_write(4 * port + 1, 16'hffff);
    end
    for (int port = 0; port < PORTS; port++) begin
      ring_read(4 * port + 1);
      ring_write(4 * port, 1);
    end
    ring_wait();

    // Clear every high-water mark
    for (int port = 0; port < PORTS; port++) begin
      ring_write(4 * port + 2, 16'h0001);
      ring_write(4 * port + 3, 16'h8000);
    end
    ring_wait();
    ring_cycles(45);
    read_all_registers();

    // Addresses with no register
    ring_read(64);
    ring_read(65);
    ring_read(127);
    ring_read(200);
    ring_read(255);
    ring_write(64, 16'h1234);
    ring_write(255, 16'hfedc);
    ring_wait();

    // Reads during a core reset
    fork
      core_reset(900);
      begin
        ring_cycles(10);
        for (int port = 0; port < PORTS; port++) begin
          ring_read(4 * port + 1);
          ring_read(4 * port);
          ring_read(4 * port + 2);
        end
        ring_wait();
      end
    join
    for (int port = 0; port < PORTS; port++) begin
      ring_read(4 * port + 3);
    end
    ring_wait();
    ring_cycles(40);
    read_all_registers();

    // Reads with clk stopped
    @(negedge clk);
    clk_running = 0;
    ring_cycles(12);
    for (int index = 0; index < 16; index++) begin
      ring_read(4 * index + 1 + index % 3);
    end
    ring_cycles(85);
    for (int index = 0; index < 30; index++) begin
      ring_read(4 * (index % 16) + 1 + index % 3);
    end
    ring_read(4 * 5);
    ring_wait();
    clk_running = 1;
    ring_cycles(25);
    read_all_registers();
    if (!trace && ring_not_available < 55) begin
      fail($sformatf("registers: only %0d reads answered not available", ring_not_available));
    end
  endtask

  task automatic test_random();
    for (int phase = 0; phase < 4; phase++) begin
      for (int port = 0; port < PORTS; port++) begin
        load_percent[port] = 30 + random_below(71);
        ready_percent[port] = 20 + random_below(81);
        inactive_percent[port] = random_below(10);
        cut_percent[port] = random_below(5);
        stray_percent[port] = random_below(5);
        dest_fixed[port] = -1;
        cells_left[port] = -1;
        dest_allowed[port] = phase % 2 == 0 ? '1 : 16'(random_word() | 16'h0101);
      end
      cycles(600);
    end
    drain(2500);
  endtask

  // RUN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("revision=%s", revision));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    trace = $test$plusargs("trace");
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0) begin
      random_state = 1;
    end

    model = new(credit_set_by_reset, revision == "B");
    board = new();
    for (int port = 0; port < PORTS; port++) begin
      load_percent[port] = 0;
      ready_percent[port] = 100;
      inactive_percent[port] = 0;
      cut_percent[port] = 0;
      stray_percent[port] = 0;
      dest_fixed[port] = -1;
      dest_allowed[port] = '1;
      cells_left[port] = -1;
      cut_sweep[port] = 0;
      restart_on_reset[port] = 0;
      egress_level[port] = -1;
      offered_cell[port] = '0;
      offered_beat[port] = 0;
      has_cell[port] = 0;
      offer_stray[port] = 0;
      stray_beat[port] = '0;
      sequence_number[port] = 0;
      cut_at[port] = -1;
      next_cut[port] = 1;
      cut_turn[port] = 0;
      reset_restart_done[port] = 0;
      window_cells[port] = 0;
      last_complete_slot[port] = -1;
      lone_expected[port] = -1;
      ring_enable[port] = 1;
    end
    for (int position = 0; position < 8; position++) begin
      restart_position[position] = 0;
    end
    for (int index = 0; index < RING_HISTORY; index++) begin
      core_cycles_seen[index] = 0;
      ring_reset_seen[index] = 0;
      pin_reset_seen[index] = 0;
      for (int port = 0; port < PORTS; port++) begin
        for (int register = 0; register < 4; register++) begin
          status_history[index][port][register] = 0;
        end
      end
    end

    started = 1;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    $display("revision %s", revision);
    if (revision != "A" && revision != "B") begin
      fail($sformatf("unknown revision %s", revision));
    end
    fork
      watchdog();
    join_none
    ring_cycles(6);
    drive_ring_rst_n = 1;
    cycles(20);
    drive_rst_n = 1;
    wait_out_of_reset();

    case (test_name)
      "workload": test_workload();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "full": test_full();
      "hotspot": test_hotspot();
      "hotspot_share": test_hotspot_share();
      "framing": test_framing();
      "disable": test_disable();
      "registers": test_registers();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    ring_wait();
    cycles(5);
    if (board.outstanding(0) != 0) begin
      fail($sformatf("%0d cells never left", board.outstanding(0)));
      board.report_outstanding();
    end
    $display("cells accepted %0d, inactive %0d, delivered %0d, ring frames %0d (%0d served, %0d not available, %0d lost in a ring reset)",
             total(board.accepted), total(board.inactive), total(board.delivered), ring_frames_checked,
             ring_status_done, ring_not_available, ring_frames_lost);
    if (ring_idle_data_seen > 0) begin
      $display("ring_out_data was not zero in %0d ring cycles with ring_out_valid low", ring_idle_data_seen);
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic int total(int values [PORTS]);
    int sum = 0;
    for (int port = 0; port < PORTS; port++) begin
      sum += values[port];
    end
    return sum;
  endfunction

  // WATCHDOG
  task automatic watchdog();
    #(watchdog_ns * 1ns);
    fail("watchdog: the run did not finish in time");
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  endtask

endmodule
