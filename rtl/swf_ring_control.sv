// Ring side of the status handshake, with the ring's copies of the core counters.
module swf_ring_control (
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  output logic         copy_request,
  output logic [15:0]  ingress_hwm_clear,
  output logic [15:0]  egress_hwm_clear,
  input  logic         copy_acknowledge,      // core clock
  input  logic         core_running,          // core clock
  input  logic [255:0] holding_fail_count,    // core clock, steady while acknowledged
  input  logic [95:0]  holding_ingress_hwm,   // core clock, steady while acknowledged
  input  logic [95:0]  holding_egress_hwm,    // core clock, steady while acknowledged

  input  logic [15:0]  ingress_hwm_write,
  input  logic [15:0]  egress_hwm_write,

  output logic         status_available,
  output logic [255:0] fail_count,
  output logic [95:0]  ingress_hwm,
  output logic [95:0]  egress_hwm
);

  logic        acknowledge_sync;
  logic        running_sync;
  logic        raise;
  logic        copy;
  logic [5:0]  wait_count;
  logic        stalled;
  logic        copy_valid;
  logic [15:0] ingress_clear_pending;
  logic [15:0] egress_clear_pending;

  // SYNCHRONIZERS
  swf_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (copy_acknowledge),
    .q   (acknowledge_sync)
  );

  swf_sync u_running_sync (
    .clk (ring_clk),
    .d   (core_running),
    .q   (running_sync)
  );

  // HANDSHAKE
  // The request follows the inverted acknowledge, so the ring asks for a new
  // copy as soon as the last one is finished and never while an old
  // acknowledge is still high.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      copy_request <= 1'b0;
    end else begin
      copy_request <= ~acknowledge_sync;
    end
  end

  assign raise = ~copy_request & ~acknowledge_sync;
  assign copy = copy_request & acknowledge_sync;

  // CLEAR MASKS
  // Clears written while a request is out wait for the next one.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ingress_hwm_clear <= '0;
      egress_hwm_clear <= '0;
    end else if (raise) begin
      ingress_hwm_clear <= ingress_clear_pending | ingress_hwm_write;
      egress_hwm_clear <= egress_clear_pending | egress_hwm_write;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ingress_clear_pending <= '0;
      egress_clear_pending <= '0;
    end else if (raise) begin
      ingress_clear_pending <= '0;
      egress_clear_pending <= '0;
    end else begin
      ingress_clear_pending <= ingress_clear_pending | ingress_hwm_write;
      egress_clear_pending <= egress_clear_pending | egress_hwm_write;
    end
  end

  // WATCHDOG
  // Counts the cycles since the last request was raised. After 64 of them
  // the core clock is taken to be stopped.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      wait_count <= '0;
      stalled <= 1'b0;
    end else if (raise) begin
      wait_count <= '0;
      stalled <= 1'b0;
    end else begin
      wait_count <= wait_count + 6'd1;
      stalled <= stalled | (wait_count == 6'd63);
    end
  end

  // COPIES
  // A copy is valid only if the core was seen running when it was taken.
  // Validity is lost while the core is seen in reset.
  always_ff @(posedge ring_clk) begin
    if (copy) begin
      fail_count <= holding_fail_count;
      ingress_hwm <= holding_ingress_hwm;
      egress_hwm <= holding_egress_hwm;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      copy_valid <= 1'b0;
    end else if (copy) begin
      copy_valid <= running_sync;
    end else if (!running_sync) begin
      copy_valid <= 1'b0;
    end
  end

  assign status_available = copy_valid & running_sync & ~stalled;

endmodule
