// Two-flop synchronizer for an active-low reset, released and asserted on clk.
module swf_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic meta_n;

  // Plain flops without an asynchronous reset, because the scan flops of the
  // library have none, so assertion also takes two edges of clk.
  always_ff @(posedge clk) begin
    meta_n <= rst_in_n;
    rst_out_n <= meta_n;
  end

endmodule
