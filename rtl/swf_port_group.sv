// Port group of four ports, each with its ingress queue, dispatcher and egress queue.
module swf_port_group #(
  parameter int PLANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,
  input  logic                  slot_start,
  input  logic [3:0]            port_enable,

  input  logic [3:0]            ingress_valid,
  output logic [3:0]            ingress_ready,
  input  logic [3:0]            ingress_first,
  input  logic [255:0]          ingress_data,
  output logic [3:0]            egress_valid,
  input  logic [3:0]            egress_ready,
  output logic [3:0]            egress_first,
  output logic [255:0]          egress_data,

  output logic [4*PLANES-1:0]   dispatch_active,
  output logic [16*PLANES-1:0]  dispatch_dest,
  input  logic [4*PLANES-1:0]   dispatch_result,
  output logic [4*PLANES-1:0]   dispatch_valid,
  output logic [128*PLANES-1:0] dispatch_data,
  input  logic [4*PLANES-1:0]   deliver_valid,
  input  logic [128*PLANES-1:0] deliver_data,
  output logic [11:0]           deliver_free,

  output logic [3:0]            status_fail,
  output logic [23:0]           status_ingress_depth,
  output logic [23:0]           status_egress_depth
);

  // SCAN
  logic unused_scan_in;

  // The chains are stitched after placement.
  assign scan_out = 4'b0000;
  assign unused_scan_in = ^scan_in;

  // LOCAL RESET
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // SLOT PHASE
  logic [17:0] slot_phase;        // one bit for each t
  logic [17:0] slot_phase_next;

  // A ring of one-hot phases, which slot_start puts back to t = 1.
  assign slot_phase_next = slot_start ? 18'd2 : {slot_phase[16:0], slot_phase[17]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_phase <= 18'd1;
    end else begin
      slot_phase <= slot_phase_next;
    end
  end

  // PORT ENABLES
  logic [3:0] enable;
  logic [3:0] enable_next;

  // The enables are registered once more, so that ingress_ready and the
  // egress outputs can leave registers. They follow the ring through a core
  // reset, so a port disabled during the reset stays closed in its first
  // cycle out of it.
  assign enable_next = port_enable;

  always_ff @(posedge clk) begin
    enable <= enable_next;
  end

  // SRAM SCHEDULE
  logic dispatch_read_cycle;

  assign dispatch_read_cycle = |(slot_phase & 18'h05555);

  // PORTS
  for (genvar port = 0; port < 4; port++) begin : g_port
    logic [5:0]           queue_count;
    logic [4:0]           queue_head;
    logic [4*PLANES-1:0]  head_destination;
    logic [2:0]           dequeue_count;
    logic                 write_enable;
    logic [5:0]           write_address;
    logic [255:0]         write_data;
    logic                 read_enable;
    logic [5:0]           read_address;
    logic [255:0]         read_data;
    logic [PLANES-1:0]    active;
    logic [4*PLANES-1:0]  destination;
    logic [PLANES-1:0]    result;
    logic [PLANES-1:0]    valid;
    logic [32*PLANES-1:0] data;
    logic [PLANES-1:0]    arrival_valid;
    logic [32*PLANES-1:0] arrival_data;
    logic                 memory_enable;
    logic                 memory_write;
    logic [5:0]           memory_address;
    logic [255:0]         memory_write_data;
    logic [255:0]         memory_read_data;

    swf_ingress #(
      .PLANES (PLANES)
    ) u_ingress (
      .clk              (clk),
      .rst_n            (reset_n),
      .reset_next_n     (rst_n),
      .scan_en          (scan_en),
      .slot_phase       (slot_phase),
      .slot_phase_next  (slot_phase_next),
      .port_enable_next (enable_next[port]),
      .ingress_valid    (ingress_valid[port]),
      .ingress_ready    (ingress_ready[port]),
      .ingress_first    (ingress_first[port]),
      .ingress_data     (ingress_data[64*port+:64]),
      .queue_count      (queue_count),
      .queue_head       (queue_head),
      .head_destination (head_destination),
      .dequeue_count    (dequeue_count),
      .write_enable     (write_enable),
      .write_address    (write_address),
      .write_data       (write_data)
    );

    swf_dispatcher #(
      .PLANES (PLANES)
    ) u_dispatcher (
      .clk              (clk),
      .rst_n            (reset_n),
      .scan_en          (scan_en),
      .slot_phase       (slot_phase),
      .queue_count      (queue_count),
      .queue_head       (queue_head),
      .head_destination (head_destination),
      .dequeue_count    (dequeue_count),
      .read_enable      (read_enable),
      .read_address     (read_address),
      .read_data        (read_data),
      .dispatch_active  (active),
      .dispatch_dest    (destination),
      .dispatch_result  (result),
      .dispatch_valid   (valid),
      .dispatch_data    (data),
      .status_fail      (status_fail[port])
    );

    swf_sram_64x256 u_ingress_memory (
      .clk        (clk),
      .enable     (dispatch_read_cycle ? read_enable : write_enable),
      .write      (~dispatch_read_cycle & write_enable),
      .address    (dispatch_read_cycle ? read_address : write_address),
      .write_data (write_data),
      .read_data  (read_data)
    );

    swf_egress #(
      .PLANES (PLANES)
    ) u_egress (
      .clk               (clk),
      .rst_n             (reset_n),
      .reset_next_n      (rst_n),
      .scan_en           (scan_en),
      .slot_phase        (slot_phase),
      .port_enable       (enable[port]),
      .port_enable_next  (enable_next[port]),
      .deliver_valid     (arrival_valid),
      .deliver_data      (arrival_data),
      .deliver_free      (deliver_free[3*port+:3]),
      .egress_valid      (egress_valid[port]),
      .egress_ready      (egress_ready[port]),
      .egress_first      (egress_first[port]),
      .egress_data       (egress_data[64*port+:64]),
      .occupancy         (status_egress_depth[6*port+:6]),
      .memory_enable     (memory_enable),
      .memory_write      (memory_write),
      .memory_address    (memory_address),
      .memory_write_data (memory_write_data),
      .memory_read_data  (memory_read_data)
    );

    swf_sram_64x256 u_egress_memory (
      .clk        (clk),
      .enable     (memory_enable),
      .write      (memory_write),
      .address    (memory_address),
      .write_data (memory_write_data),
      .read_data  (memory_read_data)
    );

    // PLANE BUSES
    for (genvar plane = 0; plane < PLANES; plane++) begin : g_plane
      localparam int Link = 4*plane+port;

      assign dispatch_active[Link] = active[plane];
      assign dispatch_dest[4*Link+:4] = destination[4*plane+:4];
      assign result[plane] = dispatch_result[Link];
      assign dispatch_valid[Link] = valid[plane];
      assign dispatch_data[32*Link+:32] = data[32*plane+:32];
      assign arrival_valid[plane] = deliver_valid[Link];
      assign arrival_data[32*plane+:32] = deliver_data[32*Link+:32];
    end

    assign status_ingress_depth[6*port+:6] = queue_count;
  end

endmodule
