// Slot counter with the slot and plane set-up strobes.
module swf_slot_sequencer #(
  parameter int PLANES = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic              slot_start,
  output logic [PLANES-1:0] plane_setup
);

  localparam int SLOT_CYCLES = 18;

  logic [4:0] slot_cycle;
  logic [4:0] slot_cycle_next;

  // SLOT COUNTER
  assign slot_cycle_next = (slot_cycle == 5'(SLOT_CYCLES - 1)) ? 5'd0 : slot_cycle + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_cycle <= 5'd0;
    end else begin
      slot_cycle <= slot_cycle_next;
    end
  end

  // STROBES
  // Decoded from the next count so that they leave flops, and reset to the
  // values of t = 0 because the first cycle out of reset is t = 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_start <= 1'b1;
    end else begin
      slot_start <= slot_cycle_next == 5'd0;
    end
  end

  for (genvar p = 0; p < PLANES; p++) begin : g_setup
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        plane_setup[p] <= p == 0;
      end else begin
        plane_setup[p] <= slot_cycle_next == 5'(2 * p);
      end
    end
  end

endmodule
