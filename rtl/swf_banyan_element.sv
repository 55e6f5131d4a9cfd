// Two-by-two banyan element with its route state and data state.
module swf_banyan_element #(
  parameter int DEST_BIT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        setup,
  input  logic        transfer,

  input  logic        upper_input_active,
  input  logic [3:0]  upper_input_dest,
  input  logic        lower_input_active,
  input  logic [3:0]  lower_input_dest,
  output logic        upper_output_active,
  output logic [3:0]  upper_output_dest,
  output logic        lower_output_active,
  output logic [3:0]  lower_output_dest,

  input  logic        upper_output_result,
  input  logic        lower_output_result,
  output logic        upper_input_result,
  output logic        lower_input_result,

  input  logic [32:0] upper_input_word,
  input  logic [32:0] lower_input_word,
  output logic [32:0] upper_output_word,
  output logic [32:0] lower_output_word
);

  logic attempt_cross;      // setting asked for by the inputs, 1 for upper to lower
  logic route_cross;
  logic data_cross;

  // CONFLICT DECISION
  // An active upper input takes the output it asks for, so it wins every
  // conflict. Only when it is inactive does the lower input set the element.
  assign attempt_cross = upper_input_active ? upper_input_dest[DEST_BIT] : ~lower_input_dest[DEST_BIT];

  // FORWARD PATH
  // An output is active when either input asks for it. The loser of a
  // conflict is sent to the other output, which nobody asked for, so it
  // arrives there inactive.
  assign upper_output_active = (upper_input_active & ~upper_input_dest[DEST_BIT]) | (lower_input_active & ~lower_input_dest[DEST_BIT]);
  assign lower_output_active = (upper_input_active & upper_input_dest[DEST_BIT]) | (lower_input_active & lower_input_dest[DEST_BIT]);

  assign upper_output_dest = attempt_cross ? lower_input_dest : upper_input_dest;
  assign lower_output_dest = attempt_cross ? upper_input_dest : lower_input_dest;

  // ROUTE STATE
  // Two inactive inputs leave the setting of the last attempt.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_cross <= 1'b0;
    end else if (setup && (upper_input_active || lower_input_active)) begin
      route_cross <= attempt_cross;
    end
  end

  // RESULT PATH
  assign upper_input_result = route_cross ? lower_output_result : upper_output_result;
  assign lower_input_result = route_cross ? upper_output_result : lower_output_result;

  // DATA STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_cross <= 1'b0;
    end else if (transfer) begin
      data_cross <= route_cross;
    end
  end

  // DATA PATH
  assign upper_output_word = data_cross ? lower_input_word : upper_input_word;
  assign lower_output_word = data_cross ? upper_input_word : lower_input_word;

endmodule
