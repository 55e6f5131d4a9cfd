// Register stage on the payload links between the port groups and the planes.
module swf_payload_stage #(
  parameter int PLANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [16*PLANES-1:0]  dispatch_valid_in,
  input  logic [512*PLANES-1:0] dispatch_data_in,
  output logic [16*PLANES-1:0]  dispatch_valid_out,
  output logic [512*PLANES-1:0] dispatch_data_out,

  input  logic [16*PLANES-1:0]  deliver_valid_in,
  input  logic [512*PLANES-1:0] deliver_data_in,
  output logic [16*PLANES-1:0]  deliver_valid_out,
  output logic [512*PLANES-1:0] deliver_data_out
);

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid_out <= '0;
      deliver_valid_out <= '0;
    end else begin
      dispatch_valid_out <= dispatch_valid_in;
      deliver_valid_out <= deliver_valid_in;
    end
  end

  // DATA
  // No reset: the dispatchers drive zero while they are in reset, and a word
  // is only used with its valid bit.
  always_ff @(posedge clk) begin
    dispatch_data_out <= dispatch_data_in;
    deliver_data_out <= deliver_data_in;
  end

endmodule
