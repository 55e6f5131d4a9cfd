// Ingress queue of one port, from the 64-bit beats to the queued headers.
module swf_ingress #(
  parameter int PLANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                reset_next_n,
  input  logic                scan_en,
  input  logic [17:0]         slot_phase,
  input  logic [17:0]         slot_phase_next,
  input  logic                port_enable_next,

  input  logic                ingress_valid,
  output logic                ingress_ready,
  input  logic                ingress_first,
  input  logic [63:0]         ingress_data,

  output logic [5:0]          queue_count,
  output logic [4:0]          queue_head,
  output logic [4*PLANES-1:0] head_destination,
  input  logic [2:0]          dequeue_count,

  output logic                write_enable,
  output logic [5:0]          write_address,
  output logic [255:0]        write_data
);

  // SLOT DECODE
  logic write_cycle;
  logic write_cycle_next;
  logic slot_end;

  // The dispatcher owns the SRAM in even cycles up to 14.
  assign write_cycle = ~|(slot_phase & 18'h05555);
  assign write_cycle_next = ~|(slot_phase_next & 18'h05555);
  assign slot_end = slot_phase[17];

  // FRAMING
  logic [2:0] beat_count;     // beats accepted of the cell in progress
  logic [2:0] beat_count_next;
  logic       in_progress;
  logic       accept;
  logic       start_beat;
  logic       next_beat;
  logic       eighth_beat;
  logic       word_complete;

  assign in_progress = (beat_count != 3'd0);
  assign accept = ingress_valid & ingress_ready;
  assign start_beat = accept & ingress_first;
  assign next_beat = accept & ~ingress_first & in_progress;
  assign eighth_beat = next_beat & (beat_count == 3'd7);
  assign word_complete = next_beat & (beat_count[1:0] == 2'd3);

  always_comb begin
    beat_count_next = beat_count;
    if (start_beat) begin
      beat_count_next = 3'd1;
    end else if (next_beat) begin
      beat_count_next = beat_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 3'd0;
    end else begin
      beat_count <= beat_count_next;
    end
  end

  // HEADER ACTIVITY
  logic header_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_active <= 1'b0;
    end else if (start_beat) begin
      header_active <= ingress_data[31];
    end
  end

  // ASSEMBLY LANES
  logic [3:0] lane_capture;
  logic [3:0] lane_clock;

  for (genvar index = 0; index < 4; index++) begin : g_lane
    logic [63:0] lane;

    if (index == 0) begin : g_first
      assign lane_capture[index] = start_beat | (next_beat & (beat_count[1:0] == 2'd0));
    end else begin : g_other
      assign lane_capture[index] = next_beat & (beat_count[1:0] == 2'(index));
    end

    swf_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_capture[index]),
      .test_enable (scan_en),
      .gated_clk   (lane_clock[index])
    );

    always_ff @(posedge lane_clock[index]) begin
      lane <= ingress_data;
    end

    assign write_data[64*index+:64] = lane;
  end

  // WORD WRITE
  logic       pending;       // the lanes hold a complete word not yet written
  logic       pending_word;
  logic       pending_next;
  logic       pending_word_next;
  logic [4:0] tail;
  logic       append;

  assign pending_next = word_complete | (pending & ~write_cycle);
  assign pending_word_next = word_complete ? beat_count[2] : pending_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_word <= 1'b0;
    end else begin
      pending <= pending_next;
      pending_word <= pending_word_next;
    end
  end

  assign write_enable = pending & write_cycle;
  assign write_address = {tail, pending_word};
  assign append = write_enable & pending_word & header_active;

  // ADMISSION CREDIT
  logic credit;
  logic credit_next;

  // The set at t = 17 wins over an eighth beat in the same cycle, which
  // spends the credit of the slot that is ending.
  assign credit_next = slot_end | (credit & ~eighth_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b1;
    end else begin
      credit <= credit_next;
    end
  end

  // QUEUE POINTERS
  logic [4:0] head;
  logic [5:0] count;
  logic [5:0] count_next;

  assign count_next = count + 6'(append) - 6'(dequeue_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 5'd0;
      tail <= 5'd0;
      count <= 6'd0;
    end else begin
      head <= head + 5'(dequeue_count);
      tail <= tail + 5'(append);
      count <= count_next;
    end
  end

  assign queue_head = head;
  assign queue_count = count;

  // DESTINATION FLOPS
  logic [3:0] destination [32];
  logic       destination_write;

  // The destination is stored with word 0, into the tail entry that no
  // queued cell holds, and the append only moves the tail.
  assign destination_write = write_enable & ~pending_word;

  always_ff @(posedge clk) begin
    if (destination_write) begin
      destination[tail] <= write_data[3:0];
    end
  end

  for (genvar index = 0; index < PLANES; index++) begin : g_head
    assign head_destination[4*index+:4] = destination[head+5'(index)];
  end

  // READY
  logic in_progress_next;
  logic unwritten_word;
  logic credit_spent;
  logic queue_full;
  logic refused;

  // The rules are applied to the state of the next cycle, so that
  // ingress_ready leaves a register. In the last cycle of a reset the next
  // state is the reset state, where only the enable can refuse.
  assign in_progress_next = (beat_count_next != 3'd0);
  assign unwritten_word = pending_next & ~write_cycle_next;
  assign credit_spent = (beat_count_next == 3'd7) & ~credit_next;
  assign queue_full = ~in_progress_next & ((count_next == 6'd32) | ((count_next == 6'd31) & pending_next & pending_word_next));
  assign refused = ~port_enable_next & ~in_progress_next;

  always_ff @(posedge clk) begin
    ingress_ready <= reset_next_n & (rst_n ? ~(unwritten_word | credit_spent | queue_full | refused) : port_enable_next);
  end

endmodule
