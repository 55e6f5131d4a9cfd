// One 16x16 banyan plane of four stages with its egress-full gate.
module swf_plane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         setup,
  input  logic         transfer,

  input  logic [15:0]  dispatch_active,
  input  logic [63:0]  dispatch_dest,
  output logic [15:0]  dispatch_result,
  input  logic [15:0]  dispatch_valid,
  input  logic [511:0] dispatch_data,
  output logic [15:0]  deliver_valid,
  output logic [511:0] deliver_data,

  input  logic [15:0]  egress_room,
  output logic [15:0]  egress_delivered
);

  // LINKS
  // Level s holds the links entering stage s, and level 4 the plane's outputs.
  logic [3:0][15:0]       link_active;
  logic [3:0][15:0][3:0]  link_dest;
  logic [4:0][15:0]       link_result;
  logic [4:0][15:0][32:0] link_word;
  logic [15:0]            arrival_active;
  logic [15:0]            arrival_registered;

  // An active header at an output always has that output as its destination,
  // so the destinations leaving the last stage are not looked at.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0][3:0]       arrival_dest;
  /* verilator lint_on UNUSEDSIGNAL */

  // PLANE INPUTS AND OUTPUTS
  for (genvar n = 0; n < 16; n++) begin : g_link
    assign link_active[0][n] = dispatch_active[n];
    assign link_dest[0][n] = dispatch_dest[4*n +: 4];
    assign dispatch_result[n] = link_result[0][n];
    assign link_word[0][n] = {dispatch_valid[n], dispatch_data[32*n +: 32]};
    assign deliver_valid[n] = link_word[4][n][32];
    assign deliver_data[32*n +: 32] = link_word[4][n][31:0];
  end

  // STAGES
  // Stages 0 to 3 resolve destination bits 0, 1, 3 and 2. A stage that
  // resolves bit b pairs link a with link a + 2^b, where bit b of a is 0. The
  // last stage then exchanges the west ports (0 to 3, 8 to 11) and the east
  // ports, and its elements sit at the band's midline.
  for (genvar s = 0; s < 4; s++) begin : g_stage
    localparam int BIT = (s == 2) ? 3 : ((s == 3) ? 2 : s);

    for (genvar e = 0; e < 8; e++) begin : g_element
      localparam int UPPER = ((e >> BIT) << (BIT + 1)) | (e & ((1 << BIT) - 1));
      localparam int LOWER = UPPER + (1 << BIT);

      logic       upper_output_active;
      logic       lower_output_active;
      logic [3:0] upper_output_dest;
      logic [3:0] lower_output_dest;

      swf_banyan_element #(
        .DEST_BIT (BIT)
      ) u_element (
        .clk                 (clk),
        .rst_n               (rst_n),
        .setup               (setup),
        .transfer            (transfer),
        .upper_input_active  (link_active[s][UPPER]),
        .upper_input_dest    (link_dest[s][UPPER]),
        .lower_input_active  (link_active[s][LOWER]),
        .lower_input_dest    (link_dest[s][LOWER]),
        .upper_output_active (upper_output_active),
        .upper_output_dest   (upper_output_dest),
        .lower_output_active (lower_output_active),
        .lower_output_dest   (lower_output_dest),
        .upper_output_result (link_result[s+1][UPPER]),
        .lower_output_result (link_result[s+1][LOWER]),
        .upper_input_result  (link_result[s][UPPER]),
        .lower_input_result  (link_result[s][LOWER]),
        .upper_input_word    (link_word[s][UPPER]),
        .lower_input_word    (link_word[s][LOWER]),
        .upper_output_word   (link_word[s+1][UPPER]),
        .lower_output_word   (link_word[s+1][LOWER])
      );

      if (s < 3) begin : g_inner
        assign link_active[s+1][UPPER] = upper_output_active;
        assign link_active[s+1][LOWER] = lower_output_active;
        assign link_dest[s+1][UPPER] = upper_output_dest;
        assign link_dest[s+1][LOWER] = lower_output_dest;
      end else begin : g_last
        assign arrival_active[UPPER] = upper_output_active;
        assign arrival_active[LOWER] = lower_output_active;
        assign arrival_dest[UPPER] = upper_output_dest;
        assign arrival_dest[LOWER] = lower_output_dest;
      end
    end
  end

  // LAST-STAGE ACTIVITY
  // The registers hold the arrivals only in the cycle after the attempt, so
  // the result is 0 in every other cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_registered <= '0;
    end else begin
      arrival_registered <= setup ? arrival_active : '0;
    end
  end

  // EGRESS-FULL GATE
  assign egress_delivered = arrival_registered & egress_room;
  assign link_result[4] = egress_delivered;

endmodule
