// Top level of the switch-fabric slice.
module swf_slice (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,

  input  logic [15:0]   ingress_valid,
  output logic [15:0]   ingress_ready,
  input  logic [15:0]   ingress_first,
  input  logic [1023:0] ingress_data,
  output logic [15:0]   egress_valid,
  input  logic [15:0]   egress_ready,
  output logic [15:0]   egress_first,
  output logic [1023:0] egress_data,

  input  logic          ring_in_valid,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [31:0]   ring_out_data,

  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          scan_en_ring,         // shift enable of the ring chain
  input  logic [20:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0]   scan_out
);

  localparam int PLANES = 4;

  logic                       core_reset_sync_n;
  logic                       core_reset_n;         // distributed to the partitions
  logic                       top_reset_n;
  logic                       ring_reset_n;

  logic                       slot_start;
  logic [PLANES-1:0]          plane_setup;

  // PORT GROUP BUSES IN LOCAL PORT ORDER
  logic [3:0][3:0]            group_port_enable;
  logic [3:0][3:0]            group_ingress_valid;
  logic [3:0][3:0]            group_ingress_ready;
  logic [3:0][3:0]            group_ingress_first;
  logic [3:0][255:0]          group_ingress_data;
  logic [3:0][3:0]            group_egress_valid;
  logic [3:0][3:0]            group_egress_ready;
  logic [3:0][3:0]            group_egress_first;
  logic [3:0][255:0]          group_egress_data;
  logic [3:0][4*PLANES-1:0]   group_dispatch_active;
  logic [3:0][16*PLANES-1:0]  group_dispatch_dest;
  logic [3:0][4*PLANES-1:0]   group_dispatch_result;
  logic [3:0][4*PLANES-1:0]   group_dispatch_valid;
  logic [3:0][128*PLANES-1:0] group_dispatch_data;
  logic [3:0][4*PLANES-1:0]   group_deliver_valid;
  logic [3:0][128*PLANES-1:0] group_deliver_data;
  logic [3:0][11:0]           group_deliver_free;
  logic [3:0][3:0]            group_status_fail;
  logic [3:0][23:0]           group_status_ingress_depth;
  logic [3:0][23:0]           group_status_egress_depth;

  // SLICE BUSES IN SLICE PORT ORDER
  logic [15:0]                port_enable;
  logic [16*PLANES-1:0]       dispatch_active;
  logic [64*PLANES-1:0]       dispatch_dest;
  logic [16*PLANES-1:0]       dispatch_result;
  logic [16*PLANES-1:0]       dispatch_valid;
  logic [512*PLANES-1:0]      dispatch_data;
  logic [16*PLANES-1:0]       plane_dispatch_valid;
  logic [512*PLANES-1:0]      plane_dispatch_data;
  logic [16*PLANES-1:0]       plane_deliver_valid;
  logic [512*PLANES-1:0]      plane_deliver_data;
  logic [16*PLANES-1:0]       deliver_valid;
  logic [512*PLANES-1:0]      deliver_data;
  logic [47:0]                deliver_free;
  logic [15:0]                status_fail;
  logic [95:0]                status_ingress_depth;
  logic [95:0]                status_egress_depth;

  // STATUS HANDSHAKE
  logic                       copy_request;
  logic                       copy_acknowledge;
  logic                       core_running;
  logic [15:0]                ingress_hwm_clear;
  logic [15:0]                egress_hwm_clear;
  logic [255:0]               holding_fail_count;
  logic [95:0]                holding_ingress_hwm;
  logic [95:0]                holding_egress_hwm;

  // RING
  logic [16:0]                ring_valid;           // entering node k
  logic [16:0][31:0]          ring_data;
  logic                       status_available;
  logic [255:0]               ring_fail_count;
  logic [95:0]                ring_ingress_hwm;
  logic [95:0]                ring_egress_hwm;
  logic [15:0]                ingress_hwm_write;
  logic [15:0]                egress_hwm_write;
  logic [15:0]                ring_port_enable;

  // CORE RESET
  // Synchronized, registered once here for distribution and once more in
  // every level, so the core is in reset four cycles after rst_n is sampled low.
  swf_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_reset_sync_n)
  );

  always_ff @(posedge clk) begin
    core_reset_n <= core_reset_sync_n;
  end

  always_ff @(posedge clk) begin
    top_reset_n <= core_reset_n;
  end

  // RING RESET
  swf_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_reset_n)
  );

  // SLOT SEQUENCER
  swf_slot_sequencer #(
    .PLANES (PLANES)
  ) u_slot_sequencer (
    .clk         (clk),
    .rst_n       (top_reset_n),
    .slot_start  (slot_start),
    .plane_setup (plane_setup)
  );

  // PORT GROUPS
  // Local port l of group g is slice port 4g+l in groups 0 and 2 and 4g+3-l
  // in the mirrored groups 1 and 3.
  for (genvar g = 0; g < 4; g++) begin : g_group
    for (genvar l = 0; l < 4; l++) begin : g_local
      localparam int N = (g % 2 == 0) ? 4 * g + l : 4 * g + 3 - l;

      assign group_port_enable[g][l] = port_enable[N];
      assign group_ingress_valid[g][l] = ingress_valid[N];
      assign ingress_ready[N] = group_ingress_ready[g][l];
      assign group_ingress_first[g][l] = ingress_first[N];
      assign group_ingress_data[g][64*l +: 64] = ingress_data[64*N +: 64];
      assign egress_valid[N] = group_egress_valid[g][l];
      assign group_egress_ready[g][l] = egress_ready[N];
      assign egress_first[N] = group_egress_first[g][l];
      assign egress_data[64*N +: 64] = group_egress_data[g][64*l +: 64];
      assign deliver_free[3*N +: 3] = group_deliver_free[g][3*l +: 3];
      assign status_fail[N] = group_status_fail[g][l];
      assign status_ingress_depth[6*N +: 6] = group_status_ingress_depth[g][6*l +: 6];
      assign status_egress_depth[6*N +: 6] = group_status_egress_depth[g][6*l +: 6];

      for (genvar p = 0; p < PLANES; p++) begin : g_plane
        assign dispatch_active[16*p + N] = group_dispatch_active[g][4*p + l];
        assign dispatch_dest[4*(16*p + N) +: 4] = group_dispatch_dest[g][4*(4*p + l) +: 4];
        assign group_dispatch_result[g][4*p + l] = dispatch_result[16*p + N];
        assign dispatch_valid[16*p + N] = group_dispatch_valid[g][4*p + l];
        assign dispatch_data[32*(16*p + N) +: 32] = group_dispatch_data[g][32*(4*p + l) +: 32];
        assign group_deliver_valid[g][4*p + l] = deliver_valid[16*p + N];
        assign group_deliver_data[g][32*(4*p + l) +: 32] = deliver_data[32*(16*p + N) +: 32];
      end
    end
  end

  swf_port_group u_port_group_0 (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in[3:0]),
    .scan_out             (scan_out[3:0]),
    .slot_start           (slot_start),
    .port_enable          (group_port_enable[0]),
    .ingress_valid        (group_ingress_valid[0]),
    .ingress_ready        (group_ingress_ready[0]),
    .ingress_first        (group_ingress_first[0]),
    .ingress_data         (group_ingress_data[0]),
    .egress_valid         (group_egress_valid[0]),
    .egress_ready         (group_egress_ready[0]),
    .egress_first         (group_egress_first[0]),
    .egress_data          (group_egress_data[0]),
    .dispatch_active      (group_dispatch_active[0]),
    .dispatch_dest        (group_dispatch_dest[0]),
    .dispatch_result      (group_dispatch_result[0]),
    .dispatch_valid       (group_dispatch_valid[0]),
    .dispatch_data        (group_dispatch_data[0]),
    .deliver_valid        (group_deliver_valid[0]),
    .deliver_data         (group_deliver_data[0]),
    .deliver_free         (group_deliver_free[0]),
    .status_fail          (group_status_fail[0]),
    .status_ingress_depth (group_status_ingress_depth[0]),
    .status_egress_depth  (group_status_egress_depth[0])
  );

  swf_port_group u_port_group_1 (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in[7:4]),
    .scan_out             (scan_out[7:4]),
    .slot_start           (slot_start),
    .port_enable          (group_port_enable[1]),
    .ingress_valid        (group_ingress_valid[1]),
    .ingress_ready        (group_ingress_ready[1]),
    .ingress_first        (group_ingress_first[1]),
    .ingress_data         (group_ingress_data[1]),
    .egress_valid         (group_egress_valid[1]),
    .egress_ready         (group_egress_ready[1]),
    .egress_first         (group_egress_first[1]),
    .egress_data          (group_egress_data[1]),
    .dispatch_active      (group_dispatch_active[1]),
    .dispatch_dest        (group_dispatch_dest[1]),
    .dispatch_result      (group_dispatch_result[1]),
    .dispatch_valid       (group_dispatch_valid[1]),
    .dispatch_data        (group_dispatch_data[1]),
    .deliver_valid        (group_deliver_valid[1]),
    .deliver_data         (group_deliver_data[1]),
    .deliver_free         (group_deliver_free[1]),
    .status_fail          (group_status_fail[1]),
    .status_ingress_depth (group_status_ingress_depth[1]),
    .status_egress_depth  (group_status_egress_depth[1])
  );

  swf_port_group u_port_group_2 (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in[11:8]),
    .scan_out             (scan_out[11:8]),
    .slot_start           (slot_start),
    .port_enable          (group_port_enable[2]),
    .ingress_valid        (group_ingress_valid[2]),
    .ingress_ready        (group_ingress_ready[2]),
    .ingress_first        (group_ingress_first[2]),
    .ingress_data         (group_ingress_data[2]),
    .egress_valid         (group_egress_valid[2]),
    .egress_ready         (group_egress_ready[2]),
    .egress_first         (group_egress_first[2]),
    .egress_data          (group_egress_data[2]),
    .dispatch_active      (group_dispatch_active[2]),
    .dispatch_dest        (group_dispatch_dest[2]),
    .dispatch_result      (group_dispatch_result[2]),
    .dispatch_valid       (group_dispatch_valid[2]),
    .dispatch_data        (group_dispatch_data[2]),
    .deliver_valid        (group_deliver_valid[2]),
    .deliver_data         (group_deliver_data[2]),
    .deliver_free         (group_deliver_free[2]),
    .status_fail          (group_status_fail[2]),
    .status_ingress_depth (group_status_ingress_depth[2]),
    .status_egress_depth  (group_status_egress_depth[2])
  );

  swf_port_group u_port_group_3 (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in[15:12]),
    .scan_out             (scan_out[15:12]),
    .slot_start           (slot_start),
    .port_enable          (group_port_enable[3]),
    .ingress_valid        (group_ingress_valid[3]),
    .ingress_ready        (group_ingress_ready[3]),
    .ingress_first        (group_ingress_first[3]),
    .ingress_data         (group_ingress_data[3]),
    .egress_valid         (group_egress_valid[3]),
    .egress_ready         (group_egress_ready[3]),
    .egress_first         (group_egress_first[3]),
    .egress_data          (group_egress_data[3]),
    .dispatch_active      (group_dispatch_active[3]),
    .dispatch_dest        (group_dispatch_dest[3]),
    .dispatch_result      (group_dispatch_result[3]),
    .dispatch_valid       (group_dispatch_valid[3]),
    .dispatch_data        (group_dispatch_data[3]),
    .deliver_valid        (group_deliver_valid[3]),
    .deliver_data         (group_deliver_data[3]),
    .deliver_free         (group_deliver_free[3]),
    .status_fail          (group_status_fail[3]),
    .status_ingress_depth (group_status_ingress_depth[3]),
    .status_egress_depth  (group_status_egress_depth[3])
  );

  // PAYLOAD REGISTER STAGE
  swf_payload_stage #(
    .PLANES (PLANES)
  ) u_payload_stage (
    .clk                (clk),
    .rst_n              (top_reset_n),
    .dispatch_valid_in  (dispatch_valid),
    .dispatch_data_in   (dispatch_data),
    .dispatch_valid_out (plane_dispatch_valid),
    .dispatch_data_out  (plane_dispatch_data),
    .deliver_valid_in   (plane_deliver_valid),
    .deliver_data_in    (plane_deliver_data),
    .deliver_valid_out  (deliver_valid),
    .deliver_data_out   (deliver_data)
  );

  // PLANES
  // The partition is hardened at its default plane count, so it takes no
  // parameter override.
  swf_planes u_planes (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .slot_start      (slot_start),
    .plane_setup     (plane_setup),
    .dispatch_active (dispatch_active),
    .dispatch_dest   (dispatch_dest),
    .dispatch_result (dispatch_result),
    .dispatch_valid  (plane_dispatch_valid),
    .dispatch_data   (plane_dispatch_data),
    .deliver_valid   (plane_deliver_valid),
    .deliver_data    (plane_deliver_data),
    .deliver_free    (deliver_free)
  );

  // SCAN
  // Chain 20 holds the ring-clock registers once the chains are stitched,
  // and scan_en_ring drives their scan enables, so that each enable is timed
  // against one clock.
  assign scan_out[20] = 1'b0;

  // PORT STATUS
  swf_port_status u_port_status (
    .clk                  (clk),
    .rst_n                (top_reset_n),
    .status_fail          (status_fail),
    .status_ingress_depth (status_ingress_depth),
    .status_egress_depth  (status_egress_depth),
    .copy_request         (copy_request),
    .ingress_hwm_clear    (ingress_hwm_clear),
    .egress_hwm_clear     (egress_hwm_clear),
    .copy_acknowledge     (copy_acknowledge),
    .core_running         (core_running),
    .holding_fail_count   (holding_fail_count),
    .holding_ingress_hwm  (holding_ingress_hwm),
    .holding_egress_hwm   (holding_egress_hwm)
  );

  // RING CONTROL
  swf_ring_control u_ring_control (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_reset_n),
    .copy_request        (copy_request),
    .ingress_hwm_clear   (ingress_hwm_clear),
    .egress_hwm_clear    (egress_hwm_clear),
    .copy_acknowledge    (copy_acknowledge),
    .core_running        (core_running),
    .holding_fail_count  (holding_fail_count),
    .holding_ingress_hwm (holding_ingress_hwm),
    .holding_egress_hwm  (holding_egress_hwm),
    .ingress_hwm_write   (ingress_hwm_write),
    .egress_hwm_write    (egress_hwm_write),
    .status_available    (status_available),
    .fail_count          (ring_fail_count),
    .ingress_hwm         (ring_ingress_hwm),
    .egress_hwm          (ring_egress_hwm)
  );

  // RING NODES
  assign ring_valid[0] = ring_in_valid;
  assign ring_data[0] = ring_in_data;

  for (genvar k = 0; k < 16; k++) begin : g_ring
    swf_ring_node #(
      .PORT (k)
    ) u_ring_node (
      .ring_clk          (ring_clk),
      .ring_rst_n        (ring_reset_n),
      .frame_in_valid    (ring_valid[k]),
      .frame_in_data     (ring_data[k]),
      .frame_out_valid   (ring_valid[k+1]),
      .frame_out_data    (ring_data[k+1]),
      .status_available  (status_available),
      .fail_count        (ring_fail_count[16*k +: 16]),
      .ingress_hwm       (ring_ingress_hwm[6*k +: 6]),
      .egress_hwm        (ring_egress_hwm[6*k +: 6]),
      .ingress_hwm_write (ingress_hwm_write[k]),
      .egress_hwm_write  (egress_hwm_write[k]),
      .port_enable       (ring_port_enable[k])
    );
  end

  assign ring_out_valid = ring_valid[16];
  assign ring_out_data = ring_data[16];

  // ENABLE SYNCHRONIZERS
  swf_sync #(
    .WIDTH (16)
  ) u_enable_sync (
    .clk (clk),
    .d   (ring_port_enable),
    .q   (port_enable)
  );

endmodule
