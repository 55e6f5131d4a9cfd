// Dispatcher of one port, trying the head cells on the planes in sequence.
module swf_dispatcher #(
  parameter int PLANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [17:0]          slot_phase,

  input  logic [5:0]           queue_count,
  input  logic [4:0]           queue_head,
  input  logic [4*PLANES-1:0]  head_destination,
  output logic [2:0]           dequeue_count,

  output logic                 read_enable,
  output logic [5:0]           read_address,
  input  logic [255:0]         read_data,

  output logic [PLANES-1:0]    dispatch_active,
  output logic [4*PLANES-1:0]  dispatch_dest,
  input  logic [PLANES-1:0]    dispatch_result,
  output logic [PLANES-1:0]    dispatch_valid,
  output logic [32*PLANES-1:0] dispatch_data,
  output logic                 status_fail
);

  // SLOT DECODE
  logic slot_end;
  logic precompute_cycle;
  logic word0_cycle;
  logic word1_cycle;

  assign slot_end = slot_phase[17];

  always_comb begin
    precompute_cycle = 1'b0;
    word0_cycle = 1'b0;
    word1_cycle = 1'b0;
    for (int plane = 0; plane < PLANES; plane++) begin
      if (plane < PLANES - 1) begin
        precompute_cycle = precompute_cycle | slot_phase[2*plane];
      end
      word0_cycle = word0_cycle | slot_phase[2*plane];
      word1_cycle = word1_cycle | slot_phase[2*plane+8];
    end
  end

  // CANDIDATE SNAPSHOT
  logic [2:0] candidate_count;
  logic [2:0] candidate_count_next;
  logic [3:0] candidate [PLANES];
  logic [3:0] candidate_next [PLANES];

  assign candidate_count_next = (queue_count < 6'(PLANES)) ? 3'(queue_count) : 3'(PLANES);

  for (genvar index = 0; index < PLANES; index++) begin : g_candidate
    assign candidate_next[index] = (3'(index) < candidate_count_next) ? head_destination[4*index+:4] : 4'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_count <= 3'd0;
      for (int index = 0; index < PLANES; index++) begin
        candidate[index] <= 4'd0;
      end
    end else if (slot_end) begin
      candidate_count <= candidate_count_next;
      for (int index = 0; index < PLANES; index++) begin
        candidate[index] <= candidate_next[index];
      end
    end
  end

  // RESULT OF THE LAST PLANE
  logic [PLANES-1:0] result;
  logic              previous_success;

  always_comb begin
    previous_success = 1'b0;
    for (int plane = 1; plane < PLANES; plane++) begin
      previous_success = previous_success | (slot_phase[2*plane] & result[plane-1]);
    end
  end

  // CURSOR
  logic [2:0] cursor;
  logic [2:0] cursor_now;
  logic [2:0] cursor_after;

  // The cursor takes each result a cycle late from the result register, so
  // that dispatch_result reaches only the attempt and result registers.
  assign cursor_now = cursor + 3'(previous_success);
  assign cursor_after = cursor_now + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cursor <= 3'd0;
    end else if (slot_end) begin
      cursor <= 3'd0;
    end else if (precompute_cycle) begin
      cursor <= cursor_now;
    end
  end

  // SAME AND NEXT HEADERS
  logic [4:0] same_header;
  logic [4:0] next_header;
  logic       same_active;
  logic       next_active;

  assign same_active = (cursor_now < candidate_count);
  assign next_active = (cursor_after < candidate_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      same_header <= 5'd0;
      next_header <= 5'd0;
    end else if (precompute_cycle) begin
      same_header <= {same_active, candidate[cursor_now[1:0]]};
      next_header <= {next_active, candidate[cursor_after[1:0]]};
    end
  end

  // ATTEMPT AND RESULT REGISTERS
  logic [4:0] attempt [PLANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      attempt[0] <= 5'd0;
    end else if (slot_end) begin
      attempt[0] <= {(candidate_count_next != 3'd0), candidate_next[0]};
    end
  end

  // Reset and hold are folded into both inputs of the attempt and result
  // registers, so that dispatch_result drives only their last 2:1 select.
  for (genvar plane = 1; plane < PLANES; plane++) begin : g_attempt
    logic       load;
    logic [4:0] on_success;
    logic [4:0] on_failure;

    assign load = slot_phase[2*plane-1];
    assign on_success = !rst_n ? 5'd0 : (load ? next_header : attempt[plane]);
    assign on_failure = !rst_n ? 5'd0 : (load ? same_header : attempt[plane]);

    always_ff @(posedge clk) begin
      attempt[plane] <= dispatch_result[plane-1] ? on_success : on_failure;
    end
  end

  for (genvar plane = 0; plane < PLANES; plane++) begin : g_result
    logic load;
    logic on_success;
    logic on_failure;

    assign load = slot_phase[2*plane+1];
    assign on_success = rst_n & (load | result[plane]);
    assign on_failure = rst_n & ~load & result[plane];

    always_ff @(posedge clk) begin
      result[plane] <= dispatch_result[plane] ? on_success : on_failure;
    end
  end

  // PLANE OUTPUTS
  for (genvar plane = 0; plane < PLANES; plane++) begin : g_output
    assign dispatch_active[plane] = attempt[plane][4];
    assign dispatch_dest[4*plane+:4] = attempt[plane][3:0];
  end

  // SRAM READS
  logic [4:0] entry;
  logic [4:0] entry_plus_one;
  logic [4:0] entry_now;
  logic [4:0] second_entry;
  logic       word0_read;
  logic       word1_read;

  assign entry_now = previous_success ? entry_plus_one : entry;

  always_comb begin
    word0_read = 1'b0;
    word1_read = 1'b0;
    for (int plane = 0; plane < PLANES; plane++) begin
      word0_read = word0_read | (slot_phase[2*plane] & attempt[plane][4]);
      word1_read = word1_read | (slot_phase[2*plane+8] & result[plane]);
    end
  end

  assign read_enable = word0_read | word1_read;
  assign read_address = word0_cycle ? {entry_now, 1'b0} : {second_entry, 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry <= 5'd0;
      entry_plus_one <= 5'd0;
    end else if (slot_end) begin
      entry <= queue_head;
    end else if (precompute_cycle) begin
      entry <= entry_now;
      entry_plus_one <= entry_now + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_entry <= 5'd0;
    end else if (slot_end) begin
      second_entry <= queue_head;
    end else if (word1_cycle) begin
      second_entry <= second_entry + 5'(word1_read);
    end
  end

  // STREAMS
  for (genvar plane = 0; plane < PLANES; plane++) begin : g_stream
    logic         capture;
    logic         stream_clock;
    logic [255:0] stream;
    logic [2:0]   word;
    logic         window;

    assign capture = (slot_phase[2*plane+1] & attempt[plane][4]) | (slot_phase[2*plane+9] & result[plane]);

    swf_clock_gate u_stream_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gated_clk   (stream_clock)
    );

    always_ff @(posedge stream_clock) begin
      stream <= read_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word <= 3'd0;
      end else if (slot_phase[2*plane+1]) begin
        word <= 3'd0;
      end else begin
        word <= word + 3'd1;
      end
    end

    assign window = ~slot_phase[2*plane] & ~slot_phase[2*plane+1];
    assign dispatch_valid[plane] = result[plane] & window;
    assign dispatch_data[32*plane+:32] = dispatch_valid[plane] ? stream[32*word+:32] : 32'd0;
  end

  // FAILED ATTEMPTS
  always_comb begin
    status_fail = 1'b0;
    for (int plane = 0; plane < PLANES; plane++) begin
      status_fail = status_fail | (slot_phase[2*plane+2] & attempt[plane][4] & ~result[plane]);
    end
  end

  // DEQUEUE
  always_comb begin
    dequeue_count = 3'd0;
    if (slot_phase[15]) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        dequeue_count = dequeue_count + 3'(result[plane]);
      end
    end
  end

endmodule
