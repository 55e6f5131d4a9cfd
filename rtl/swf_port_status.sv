// Failed-attempt counters and queue high-water marks of the ports, captured for the ring.
module swf_port_status (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [15:0]  status_fail,
  input  logic [95:0]  status_ingress_depth,
  input  logic [95:0]  status_egress_depth,

  input  logic         copy_request,        // ring clock
  input  logic [15:0]  ingress_hwm_clear,   // ring clock, steady while copy_request is high
  input  logic [15:0]  egress_hwm_clear,    // ring clock, steady while copy_request is high
  output logic         copy_acknowledge,
  output logic         core_running,
  output logic [255:0] holding_fail_count,
  output logic [95:0]  holding_ingress_hwm,
  output logic [95:0]  holding_egress_hwm
);

  logic                 request_sync;
  logic                 capture;
  logic [6:0]           restart_count;
  logic [15:0][15:0]    fail_count;
  logic [15:0][15:0]    fail_count_next;
  logic [15:0][5:0]     ingress_hwm;
  logic [15:0][5:0]     ingress_hwm_next;
  logic [15:0][5:0]     egress_hwm;
  logic [15:0][5:0]     egress_hwm_next;

  // HANDSHAKE
  // The acknowledge follows the synchronized request, and the capture falls
  // on its rising edge. It resets high, so a request left over from before a
  // core reset is not served until the ring has lowered it and asked again,
  // and the holding register never changes while the ring may copy it.
  swf_sync u_request_sync (
    .clk (clk),
    .d   (copy_request),
    .q   (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_acknowledge <= 1'b1;
    end else begin
      copy_acknowledge <= request_sync;
    end
  end

  assign capture = request_sync & ~copy_acknowledge;

  // CORE RUNNING FLAG
  // The flag rises 64 cycles after the core leaves reset, so that the ring
  // clock, ten times slower, sees even a one-cycle core reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_count <= '0;
    end else if (!restart_count[6]) begin
      restart_count <= restart_count + 7'd1;
    end
  end

  assign core_running = restart_count[6];

  // COUNTERS AND HIGH-WATER MARKS
  // A clear carried by the request restarts the mark from the present depth.
  for (genvar n = 0; n < 16; n++) begin : g_port
    logic [5:0] ingress_depth;
    logic [5:0] egress_depth;

    assign ingress_depth = status_ingress_depth[6*n +: 6];
    assign egress_depth = status_egress_depth[6*n +: 6];

    assign fail_count_next[n] = fail_count[n] + 16'(status_fail[n]);

    always_comb begin
      if (capture && ingress_hwm_clear[n]) begin
        ingress_hwm_next[n] = ingress_depth;
      end else if (ingress_depth > ingress_hwm[n]) begin
        ingress_hwm_next[n] = ingress_depth;
      end else begin
        ingress_hwm_next[n] = ingress_hwm[n];
      end
    end

    always_comb begin
      if (capture && egress_hwm_clear[n]) begin
        egress_hwm_next[n] = egress_depth;
      end else if (egress_depth > egress_hwm[n]) begin
        egress_hwm_next[n] = egress_depth;
      end else begin
        egress_hwm_next[n] = egress_hwm[n];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fail_count[n] <= '0;
        ingress_hwm[n] <= '0;
        egress_hwm[n] <= '0;
      end else begin
        fail_count[n] <= fail_count_next[n];
        ingress_hwm[n] <= ingress_hwm_next[n];
        egress_hwm[n] <= egress_hwm_next[n];
      end
    end

    // HOLDING REGISTER
    // No reset, because a reset must not change it while the ring may be
    // copying it. It takes the values that the counters hold after the edge.
    always_ff @(posedge clk) begin
      if (capture) begin
        holding_fail_count[16*n +: 16] <= fail_count_next[n];
        holding_ingress_hwm[6*n +: 6] <= ingress_hwm_next[n];
        holding_egress_hwm[6*n +: 6] <= egress_hwm_next[n];
      end
    end
  end

endmodule
