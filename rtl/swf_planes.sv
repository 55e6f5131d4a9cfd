// Banyan planes of the slice with the delivered counts of the egress-full gates.
module swf_planes #(
  parameter int PLANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]            scan_out,

  input  logic                  slot_start,
  input  logic [PLANES-1:0]     plane_setup,

  input  logic [16*PLANES-1:0]  dispatch_active,
  input  logic [64*PLANES-1:0]  dispatch_dest,
  output logic [16*PLANES-1:0]  dispatch_result,
  input  logic [16*PLANES-1:0]  dispatch_valid,
  input  logic [512*PLANES-1:0] dispatch_data,
  output logic [16*PLANES-1:0]  deliver_valid,
  output logic [512*PLANES-1:0] deliver_data,
  input  logic [47:0]           deliver_free
);

  logic                          local_rst_n;
  logic [PLANES-1:0]             plane_transfer;
  logic [PLANES-1:0][15:0]       plane_delivered;
  logic [15:0]                   delivered;
  logic [15:0][2:0]              egress_left;     // deliver_free less this slot's deliveries
  logic [15:0]                   egress_room;

  // SCAN
  // The chains are stitched after placement.
  assign scan_out = '0;

  // LOCAL RESET
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // TRANSFER STROBES
  // Plane p's result and data state copy fall in the cycle after its setup.
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      plane_transfer <= '0;
    end else begin
      plane_transfer <= plane_setup;
    end
  end

  // PLANES
  for (genvar p = 0; p < PLANES; p++) begin : g_plane
    swf_plane u_plane (
      .clk              (clk),
      .rst_n            (local_rst_n),
      .setup            (plane_setup[p]),
      .transfer         (plane_transfer[p]),
      .dispatch_active  (dispatch_active[16*p +: 16]),
      .dispatch_dest    (dispatch_dest[64*p +: 64]),
      .dispatch_result  (dispatch_result[16*p +: 16]),
      .dispatch_valid   (dispatch_valid[16*p +: 16]),
      .dispatch_data    (dispatch_data[512*p +: 512]),
      .deliver_valid    (deliver_valid[16*p +: 16]),
      .deliver_data     (deliver_data[512*p +: 512]),
      .egress_room      (egress_room),
      .egress_delivered (plane_delivered[p])
    );
  end

  // DELIVERIES IN THIS CYCLE
  // Only the plane in its result cycle can deliver, so the planes are ORed.
  always_comb begin
    delivered = '0;
    for (int p = 0; p < PLANES; p++) begin
      delivered = delivered | plane_delivered[p];
    end
  end

  // DELIVERED COUNTS
  // Each egress port's count is loaded in t = 0, before plane 0's result in
  // t = 1, and counted down by every plane that delivers to it. The room flag
  // is kept in a register so that the gate adds one AND to the result path.
  for (genvar n = 0; n < 16; n++) begin : g_egress
    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        egress_left[n] <= '0;
        egress_room[n] <= 1'b0;
      end else if (slot_start) begin
        egress_left[n] <= deliver_free[3*n +: 3];
        egress_room[n] <= |deliver_free[3*n +: 3];
      end else if (delivered[n]) begin
        egress_left[n] <= egress_left[n] - 3'd1;
        egress_room[n] <= egress_left[n] != 3'd1;
      end
    end
  end

endmodule
