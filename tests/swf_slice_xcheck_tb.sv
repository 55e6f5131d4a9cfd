`timescale 1ns/1ps

module swf_slice_xcheck_tb;

  localparam int PORTS = 16;
  localparam int PLANES = 4;
  localparam int RESET_CYCLES = 64;
  localparam int CHECK_FROM = 12;        // the core is in reset four cycles after rst_n falls
  localparam int RUN_CYCLES = 720;
  localparam int TRAFFIC_FROM = 100;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [15:0]   ingress_valid = '0;
  logic [15:0]   ingress_ready;
  logic [15:0]   ingress_first = '0;
  logic [1023:0] ingress_data = '0;
  logic [15:0]   egress_valid;
  logic [15:0]   egress_ready = '1;
  logic [15:0]   egress_first;
  logic [1023:0] egress_data;
  logic          ring_in_valid = 1'b0;
  logic [31:0]   ring_in_data = '0;
  logic          ring_out_valid;
  logic [31:0]   ring_out_data;
  logic          scan_en = 1'b0;
  logic          scan_en_ring = 1'b0;
  logic [20:0]   scan_in = '0;
  logic [20:0]   scan_out;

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

  // CLOCKS
  // The ring clock starts off the core clock's edges, since the two are asynchronous.
  always #0.5 clk = ~clk;

  initial begin
    #0.3;
    forever #5 ring_clk = ~ring_clk;
  end

  // RESETS
  int cycle = 0;
  int ring_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  initial begin
    repeat (8) @(posedge ring_clk);
    #1 ring_rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1 rst_n = 1'b1;
  end

  // CONTROL OUTPUTS OF EVERY LEVEL
  // The specification also fixes dispatch_dest, dispatch_data and egress_data
  // to zero while their valid is low, so those count as known as well.
  int unknown_samples = 0;
  int checked_cycles = 0;

  task automatic unknown(string name);
    unknown_samples++;
    if (unknown_samples <= 20) begin
      $display("XCHECK cycle %0d: %s is unknown", cycle, name);
    end
  endtask

  always @(negedge clk) begin
    if (cycle >= CHECK_FROM) begin
      checked_cycles++;
      if ($isunknown(ingress_ready)) unknown("ingress_ready");
      if ($isunknown(egress_valid)) unknown("egress_valid");
      if ($isunknown(egress_first)) unknown("egress_first");
      for (int port = 0; port < PORTS; port++) begin
        if (egress_valid[port] === 1'b0 && egress_data[64*port+:64] !== 64'd0) begin
          unknown($sformatf("egress_data of idle port %0d", port));
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_cycle >= 6 && $isunknown(ring_out_valid)) unknown("ring_out_valid");
  end

  task automatic check_group(int group, logic [4*PLANES-1:0] active, logic [16*PLANES-1:0] dest,
                             logic [4*PLANES-1:0] valid, logic [128*PLANES-1:0] data, logic [11:0] free,
                             logic [3:0] fail, logic [23:0] ingress_depth, logic [23:0] egress_depth);
    if ($isunknown(active)) unknown($sformatf("port group %0d dispatch_active", group));
    if ($isunknown(valid)) unknown($sformatf("port group %0d dispatch_valid", group));
    if ($isunknown(free)) unknown($sformatf("port group %0d deliver_free", group));
    if ($isunknown(fail)) unknown($sformatf("port group %0d status_fail", group));
    if ($isunknown(ingress_depth)) unknown($sformatf("port group %0d status_ingress_depth", group));
    if ($isunknown(egress_depth)) unknown($sformatf("port group %0d status_egress_depth", group));
    for (int link = 0; link < 4 * PLANES; link++) begin
      if (active[link] === 1'b0 && dest[4*link+:4] !== 4'd0) begin
        unknown($sformatf("port group %0d dispatch_dest of idle link %0d", group, link));
      end
      if (valid[link] === 1'b0 && data[32*link+:32] !== 32'd0) begin
        unknown($sformatf("port group %0d dispatch_data of idle link %0d", group, link));
      end
    end
  endtask

  always @(negedge clk) begin
    if (cycle >= CHECK_FROM) begin
      check_group(0, dut.u_port_group_0.dispatch_active, dut.u_port_group_0.dispatch_dest,
                  dut.u_port_group_0.dispatch_valid, dut.u_port_group_0.dispatch_data, dut.u_port_group_0.deliver_free,
                  dut.u_port_group_0.status_fail, dut.u_port_group_0.status_ingress_depth,
                  dut.u_port_group_0.status_egress_depth);
      check_group(1, dut.u_port_group_1.dispatch_active, dut.u_port_group_1.dispatch_dest,
                  dut.u_port_group_1.dispatch_valid, dut.u_port_group_1.dispatch_data, dut.u_port_group_1.deliver_free,
                  dut.u_port_group_1.status_fail, dut.u_port_group_1.status_ingress_depth,
                  dut.u_port_group_1.status_egress_depth);
      check_group(2, dut.u_port_group_2.dispatch_active, dut.u_port_group_2.dispatch_dest,
                  dut.u_port_group_2.dispatch_valid, dut.u_port_group_2.dispatch_data, dut.u_port_group_2.deliver_free,
                  dut.u_port_group_2.status_fail, dut.u_port_group_2.status_ingress_depth,
                  dut.u_port_group_2.status_egress_depth);
      check_group(3, dut.u_port_group_3.dispatch_active, dut.u_port_group_3.dispatch_dest,
                  dut.u_port_group_3.dispatch_valid, dut.u_port_group_3.dispatch_data, dut.u_port_group_3.deliver_free,
                  dut.u_port_group_3.status_fail, dut.u_port_group_3.status_ingress_depth,
                  dut.u_port_group_3.status_egress_depth);
    end
  end

  always @(negedge clk) begin
    if (cycle >= CHECK_FROM) begin
      if ($isunknown(dut.u_planes.dispatch_result)) unknown("planes dispatch_result");
      if ($isunknown(dut.u_planes.deliver_valid)) unknown("planes deliver_valid");
    end
  end

  // ONE CELL A PORT
  // Port p sends one cell to port 5p+3 mod 16, so every egress port gets one.
  logic [15:0] sent = '0;
  int beat [PORTS];
  int delivered = 0;

  function automatic logic [63:0] beat_data(int port, int index);
    logic [31:0] header;
    header = {1'b1, 27'(port * 97 + 5), 4'(5 * port + 3)};
    if (index == 0) begin
      return {32'h5A00_0000 | 32'(port), header};
    end
    return {16'(port), 16'(index), 32'hC0DE_0000 | 32'(index)};
  endfunction

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      beat[port] = 0;
    end
  end

  always @(posedge clk) begin
    #0.1;
    for (int port = 0; port < PORTS; port++) begin
      if (ingress_valid[port] && ingress_ready[port]) begin
        beat[port]++;
        if (beat[port] == 8) begin
          sent[port] = 1'b1;
        end
      end
      ingress_valid[port] = cycle >= TRAFFIC_FROM && !sent[port];
      ingress_first[port] = beat[port] == 0;
      ingress_data[64*port+:64] = ingress_valid[port] ? beat_data(port, beat[port]) : 64'd0;
    end
  end

  always @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (egress_valid[port] === 1'b1 && egress_first[port] === 1'b1 && egress_ready[port]) begin
        delivered++;
      end
    end
  end

  // RESULT
  initial begin
    wait (cycle == RUN_CYCLES);
    @(negedge clk);
    $display("FIGURE checked_cycles %0d", checked_cycles);
    $display("FIGURE unknown_samples %0d", unknown_samples);
    $display("FIGURE cells_sent %0d", $countones(sent));
    $display("FIGURE cells_delivered %0d", delivered);
    if (unknown_samples == 0 && $countones(sent) == PORTS && delivered == PORTS) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
