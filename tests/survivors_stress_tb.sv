module swf_survivors_stress_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 16;

  // RUN OPTIONS
  int seed = 1;
  longint cycle_limit = 100000;
  int reset_interval = 3000;      // mean clk cycles between core resets
  int ring_reset_interval = 400;  // mean ring cycles between ring resets
  real ring_period_ns = 10.0;
  int mismatch_limit = 10;

  // CLOCKS AND RESETS
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;

  // SHARED INPUTS
  logic [15:0]   ingress_valid = '0;
  logic [15:0]   ingress_first = '0;
  logic [1023:0] ingress_data = '0;
  logic [15:0]   egress_ready = '0;
  logic          ring_in_valid = 0;
  logic [31:0]   ring_in_data = '0;

  // OUTPUTS OF EACH COPY
  logic [15:0]   reference_ingress_ready;
  logic [15:0]   reference_egress_valid;
  logic [15:0]   reference_egress_first;
  logic [1023:0] reference_egress_data;
  logic          reference_ring_out_valid;
  logic [31:0]   reference_ring_out_data;
  logic [20:0]   reference_scan_out;
  logic [15:0]   mutant_ingress_ready;
  logic [15:0]   mutant_egress_valid;
  logic [15:0]   mutant_egress_first;
  logic [1023:0] mutant_egress_data;
  logic          mutant_ring_out_valid;
  logic [31:0]   mutant_ring_out_data;
  logic [20:0]   mutant_scan_out;

  // Function mode: both scan enables stay at 0.
  swf_slice reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ingress_valid  (ingress_valid),
    .ingress_ready  (reference_ingress_ready),
    .ingress_first  (ingress_first),
    .ingress_data   (ingress_data),
    .egress_valid   (reference_egress_valid),
    .egress_ready   (egress_ready),
    .egress_first   (reference_egress_first),
    .egress_data    (reference_egress_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (reference_ring_out_valid),
    .ring_out_data  (reference_ring_out_data),
    .scan_en        (1'b0),
    .scan_en_ring   (1'b0),
    .scan_in        (21'd0),
    .scan_out       (reference_scan_out)
  );

  swf_slice_mutant mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ingress_valid  (ingress_valid),
    .ingress_ready  (mutant_ingress_ready),
    .ingress_first  (ingress_first),
    .ingress_data   (ingress_data),
    .egress_valid   (mutant_egress_valid),
    .egress_ready   (egress_ready),
    .egress_first   (mutant_egress_first),
    .egress_data    (mutant_egress_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (mutant_ring_out_valid),
    .ring_out_data  (mutant_ring_out_data),
    .scan_en        (1'b0),
    .scan_en_ring   (1'b0),
    .scan_in        (21'd0),
    .scan_out       (mutant_scan_out)
  );

  // The case's probe counts the cycles in which the register that its mutant
  // changes differs between the copies.
  swf_survivors_probe probe ();

  // RANDOM NUMBERS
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

  function automatic bit chance_in(int part, int whole);
    return random_below(whole) < part;
  endfunction

  // TRAFFIC SETTINGS
  // Each phase draws new loads, drain rates and destinations, so that queues
  // run empty, fill, and back up from the egress.
  int load_percent [PORTS];
  int ready_percent [PORTS];
  int inactive_percent [PORTS];
  int cut_percent [PORTS];
  int stray_percent [PORTS];
  int dest_fixed [PORTS];
  logic [15:0] dest_allowed;
  longint phase_end = 0;
  int phases = 0;

  function automatic void new_phase();
    int kind = random_below(4);
    int hot = random_below(PORTS);
    dest_allowed = (kind == 2) ? 16'(random_word()) | 16'd1 : 16'hffff;
    for (int port = 0; port < PORTS; port++) begin
      load_percent[port] = chance_in(1, 8) ? 0 : (chance_in(1, 2) ? 100 : random_below(101));
      ready_percent[port] = chance_in(1, 6) ? 0 : (chance_in(1, 2) ? 100 : random_below(101));
      inactive_percent[port] = chance_in(1, 4) ? random_below(20) : 0;
      cut_percent[port] = chance_in(1, 6) ? random_below(6) : 0;
      stray_percent[port] = chance_in(1, 6) ? random_below(6) : 0;
      dest_fixed[port] = (kind == 1) ? hot : ((kind == 3) ? random_below(PORTS) : -1);
    end
    phase_end += 200 + random_below(4000);
    phases++;
  endfunction

  // CELL GENERATORS
  logic [511:0] cell_words [PORTS];
  int beat [PORTS];
  bit has_cell [PORTS];
  bit stray [PORTS];

  function automatic void new_cell(int port);
    int dest = dest_fixed[port];
    if (dest < 0) begin
      do begin
        dest = random_below(PORTS);
      end while (!dest_allowed[dest]);
    end
    for (int index = 0; index < 16; index++) begin
      cell_words[port][32 * index +: 32] = random_word();
    end
    cell_words[port][31] = !chance_in(inactive_percent[port], 100);
    cell_words[port][3:0] = dest[3:0];
    beat[port] = 0;
    has_cell[port] = 1;
  endfunction

  // FIGURES
  longint cycle = 0;
  longint ring_cycle = 0;
  longint accepted_beats = 0;
  longint delivered_cells = 0;
  longint core_resets = 0;
  longint ring_resets = 0;
  longint ring_frames = 0;
  longint mismatches = 0;
  longint compared = 0;
  longint unknown_cycles = 0;
  longint failed_attempts = 0;
  longint full_ingress_cycles = 0;
  longint short_free_counts = 0;
  longint disabled_port_cycles = 0;
  logic [17:0] reset_phases = '0;
  int core_reset_left = 40;
  int ring_reset_left = 6;

  // CLOCKS
  initial begin
    forever begin
      #0.5ns;
      clk = !clk;
    end
  end

  // The seed is read here as well, since this block may run before the one
  // that reads the options.
  initial begin
    void'($value$plusargs("seed=%d", seed));
    #(1.7ns + (seed % 7) * 1.3ns);
    forever begin
      #(ring_period_ns * 0.5 * 1ns);
      ring_clk = !ring_clk;
    end
  end

  // CORE DOMAIN STIMULUS
  always @(posedge clk) begin
    logic [15:0] accepted;
    accepted = ingress_valid & reference_ingress_ready;
    for (int port = 0; port < PORTS; port++) begin
      if (reference_egress_valid[port] && egress_ready[port] && reference_egress_first[port]) begin
        delivered_cells++;
      end
      if (accepted[port]) begin
        accepted_beats++;
        if (stray[port]) begin
          stray[port] = 0;
        end else if (has_cell[port]) begin
          beat[port]++;
          has_cell[port] = beat[port] < 8;
        end
      end
    end
    cycle++;
    #0.1ns;

    if (cycle >= phase_end) begin
      new_phase();
    end

    if (core_reset_left > 0) begin
      core_reset_left--;
    end else if (chance_in(1, reset_interval)) begin
      core_reset_left = chance_in(1, 2) ? random_below(4) : random_below(60);
      core_resets++;
    end
    rst_n = core_reset_left == 0;

    for (int port = 0; port < PORTS; port++) begin
      egress_ready[port] = chance_in(ready_percent[port], 100);
      ingress_valid[port] = 0;
      ingress_first[port] = 0;
      ingress_data[64 * port +: 64] = {random_word(), random_word()};
      if (!chance_in(load_percent[port], 100)) begin
        continue;
      end
      if (!has_cell[port] && !stray[port]) begin
        if (chance_in(stray_percent[port], 100)) begin
          stray[port] = 1;
        end else begin
          new_cell(port);
        end
      end
      if (stray[port]) begin
        ingress_valid[port] = 1;
        ingress_first[port] = chance_in(1, 4);
      end else begin
        if (beat[port] > 0 && chance_in(cut_percent[port], 100)) begin
          new_cell(port);
        end
        ingress_valid[port] = 1;
        ingress_first[port] = beat[port] == 0;
        ingress_data[64 * port +: 64] = cell_words[port][64 * beat[port] +: 64];
      end
    end
  end

  // RING DOMAIN STIMULUS
  // Reads and writes of every register and some addresses beyond the map,
  // with enables written mostly to 1 so that traffic keeps flowing.
  always @(posedge ring_clk) begin
    logic [7:0] address;
    logic       write;
    ring_cycle++;
    #0.3ns;
    if (ring_reset_left > 0) begin
      ring_reset_left--;
    end else if (chance_in(1, ring_reset_interval)) begin
      ring_reset_left = 1 + random_below(6);
      ring_resets++;
    end
    ring_rst_n = ring_reset_left == 0;

    ring_in_valid = chance_in(1, 3);
    address = chance_in(9, 10) ? 8'(random_below(64)) : 8'(random_word());
    write = chance_in(1, 3);
    ring_in_data = {write, 7'd0, address, 16'(random_word())};
    if (write && address < 64 && address[1:0] == 2'd0) begin
      ring_in_data[0] = !chance_in(1, 6);
    end
    if (ring_in_valid) begin
      ring_frames++;
    end
  end

  // REACH
  // What the run reached, read from inside the reference copy.
  always @(negedge clk) begin
    if (cycle >= 8) begin
      failed_attempts += $countones(reference.status_fail);
      disabled_port_cycles += 16 - $countones(reference.port_enable);
      for (int port = 0; port < PORTS; port++) begin
        full_ingress_cycles += reference.status_ingress_depth[6 * port +: 6] == 6'd32;
        if (reference.slot_start) begin
          short_free_counts += reference.deliver_free[3 * port +: 3] < 3'd4;
        end
      end
      if (!rst_n && core_reset_left > 0 && reference.core_reset_sync_n) begin
        reset_phases[reference.u_slot_sequencer.slot_cycle] = 1'b1;
      end
    end
  end

  // COMPARISON
  // Every output of the slice is compared in four states at both clocks'
  // falling edges, from the first cycles of the opening resets on.
  task automatic compare(string name, logic [1023:0] reference_value, logic [1023:0] mutant_value);
    if (reference_value !== mutant_value) begin
      mismatches++;
      if (mismatches <= mismatch_limit) begin
        int bit_index = 0;
        while (reference_value[bit_index] === mutant_value[bit_index]) begin
          bit_index++;
        end
        $display("MISMATCH cycle %0d ring cycle %0d %s bit %0d reference %b mutant %b", cycle, ring_cycle, name,
                 bit_index, reference_value[bit_index], mutant_value[bit_index]);
      end
    end
  endtask

  always @(negedge clk) begin
    if (cycle >= 8) begin
      compared++;
      if ($isunknown({reference_ingress_ready, reference_egress_valid, reference_egress_first,
                      reference_egress_data, reference_scan_out})) begin
        unknown_cycles++;
      end
      compare("ingress_ready", 1024'(reference_ingress_ready), 1024'(mutant_ingress_ready));
      compare("egress_valid", 1024'(reference_egress_valid), 1024'(mutant_egress_valid));
      compare("egress_first", 1024'(reference_egress_first), 1024'(mutant_egress_first));
      compare("egress_data", reference_egress_data, mutant_egress_data);
      compare("scan_out", 1024'(reference_scan_out), 1024'(mutant_scan_out));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_cycle >= 4) begin
      compare("ring_out_valid", 1024'(reference_ring_out_valid), 1024'(mutant_ring_out_valid));
      compare("ring_out_data", 1024'(reference_ring_out_data), 1024'(mutant_ring_out_data));
    end
  end

  // RUN
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycle_limit));
    void'($value$plusargs("reset_interval=%d", reset_interval));
    void'($value$plusargs("ring_reset_interval=%d", ring_reset_interval));
    random_state ^= 32'(seed) * 32'h9e37_79b9;
    if (random_state == 0) begin
      random_state = 1;
    end
    for (int port = 0; port < PORTS; port++) begin
      has_cell[port] = 0;
      stray[port] = 0;
      beat[port] = 0;
    end
    new_phase();
    // A run that has shown its differences ends early.
    wait (cycle >= cycle_limit || mismatches >= mismatch_limit);
    #0.2ns;
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE compared_cycles %0d", compared);
    $display("FIGURE ring_cycles %0d", ring_cycle);
    $display("FIGURE accepted_beats %0d", accepted_beats);
    $display("FIGURE delivered_cells %0d", delivered_cells);
    $display("FIGURE core_resets %0d", core_resets);
    $display("FIGURE ring_resets %0d", ring_resets);
    $display("FIGURE ring_frames %0d", ring_frames);
    $display("FIGURE phases %0d", phases);
    $display("FIGURE failed_attempts %0d", failed_attempts);
    $display("FIGURE full_ingress_cycles %0d", full_ingress_cycles);
    $display("FIGURE short_free_counts %0d", short_free_counts);
    $display("FIGURE disabled_port_cycles %0d", disabled_port_cycles);
    $display("FIGURE reset_phases %0d", $countones(reset_phases));
    $display("FIGURE unknown_output_cycles %0d", unknown_cycles);
    $display("FIGURE mismatches %0d", mismatches);
    // An unknown output would compare equal in both copies and hide a
    // difference, so it fails the run too.
    if (mismatches != 0 || unknown_cycles != 0) begin
      $display("STRESS FAIL");
      $error("the copies differ at the slice's ports");
    end else begin
      $display("STRESS PASS");
    end
    $finish;
  end

endmodule
