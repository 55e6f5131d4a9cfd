// Egress queue of one port, from the plane words to the 64-bit drain.
module swf_egress #(
  parameter int PLANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 reset_next_n,
  input  logic                 scan_en,
  input  logic [17:0]          slot_phase,
  input  logic                 port_enable,
  input  logic                 port_enable_next,

  input  logic [PLANES-1:0]    deliver_valid,
  input  logic [32*PLANES-1:0] deliver_data,
  output logic [2:0]           deliver_free,

  output logic                 egress_valid,
  input  logic                 egress_ready,
  output logic                 egress_first,
  output logic [63:0]          egress_data,

  output logic [5:0]           occupancy,

  output logic                 memory_enable,
  output logic                 memory_write,
  output logic [5:0]           memory_address,
  output logic [255:0]         memory_write_data,
  input  logic [255:0]         memory_read_data
);

  // SLOT DECODE
  logic write_cycle;
  logic free_update;

  // Writes own t = 0, 2, 4, 6, 8, 12, 14 and 16, and the drain reads in the rest.
  assign write_cycle = |(slot_phase & 18'h15155);
  assign free_update = slot_phase[11];

  // ENTRY ALLOCATION
  logic [4:0] tail;
  logic       allocate;

  always_comb begin
    allocate = 1'b0;
    for (int plane = 0; plane < PLANES; plane++) begin
      allocate = allocate | (slot_phase[2*plane+4] & deliver_valid[plane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 5'd0;
    end else begin
      tail <= tail + 5'(allocate);
    end
  end

  // PLANE ASSEMBLY
  logic [PLANES-1:0] write_word0;
  logic [PLANES-1:0] write_word1;
  logic [4:0]        cell_entry [PLANES];
  logic [255:0]      assembly [PLANES];

  for (genvar plane = 0; plane < PLANES; plane++) begin : g_plane
    localparam int ArrivalCycle = 2*plane+4;
    localparam int Word0Cycle = (2*plane+12)%18;
    localparam int Word1Cycle = (2*plane+20)%18;

    logic       arriving;
    logic [2:0] word;
    logic [7:0] slot_clock;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arriving <= 1'b0;
        cell_entry[plane] <= 5'd0;
      end else if (slot_phase[ArrivalCycle] & deliver_valid[plane]) begin
        arriving <= 1'b1;
        cell_entry[plane] <= tail;
      end else if (slot_phase[Word1Cycle]) begin
        arriving <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word <= 3'd0;
      end else if (slot_phase[ArrivalCycle-1]) begin
        word <= 3'd0;
      end else begin
        word <= word + 3'd1;
      end
    end

    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      logic [31:0] held;

      swf_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (deliver_valid[plane] & (word == 3'(slot))),
        .test_enable (scan_en),
        .gated_clk   (slot_clock[slot])
      );

      always_ff @(posedge slot_clock[slot]) begin
        held <= deliver_data[32*plane+:32];
      end

      assign assembly[plane][32*slot+:32] = held;
    end

    assign write_word0[plane] = arriving & slot_phase[Word0Cycle];
    assign write_word1[plane] = arriving & slot_phase[Word1Cycle];
  end

  // SRAM WRITES
  logic         write_any;
  logic         write_second;
  logic [4:0]   write_entry;
  logic [255:0] write_data;
  logic         commit;

  always_comb begin
    write_entry = 5'd0;
    write_data = 256'd0;
    for (int plane = 0; plane < PLANES; plane++) begin
      if (write_word0[plane] | write_word1[plane]) begin
        write_entry = cell_entry[plane];
        write_data = assembly[plane];
      end
    end
  end

  assign write_any = |(write_word0 | write_word1);
  assign write_second = |write_word1;
  assign commit = write_second;

  // DRAIN READS
  logic [4:0] read_entry;
  logic       read_word;
  logic [5:0] committed;     // committed cells whose word 1 is not yet read
  logic       in_flight;
  logic       in_flight_word;
  logic [1:0] held_words;
  logic [1:0] full;          // drain words held
  logic       read;
  logic       release_entry;

  assign held_words = 2'(full[0]) + 2'(full[1]) + 2'(in_flight);
  assign read = ~write_cycle & (committed != 6'd0) & (held_words < 2'd2);
  assign release_entry = read & read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_entry <= 5'd0;
      read_word <= 1'b0;
      in_flight <= 1'b0;
      in_flight_word <= 1'b0;
    end else begin
      read_entry <= read_entry + 5'(release_entry);
      read_word <= read_word ^ read;
      in_flight <= read;
      in_flight_word <= read_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed <= 6'd0;
    end else begin
      committed <= committed + 6'(commit) - 6'(release_entry);
    end
  end

  assign memory_enable = write_any | read;
  assign memory_write = write_any;
  assign memory_address = write_cycle ? {write_entry, write_second} : {read_entry, read_word};
  assign memory_write_data = write_data;

  // OCCUPANCY
  logic [5:0] occupied;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= 6'd0;
    end else begin
      occupied <= occupied + 6'(allocate) - 6'(release_entry);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deliver_free <= 3'(PLANES);
    end else if (free_update) begin
      deliver_free <= (occupied > 6'(32-PLANES)) ? 3'(6'd32 - occupied) : 3'(PLANES);
    end
  end

  assign occupancy = occupied;

  // DRAIN WORDS
  logic [1:0][255:0] drain_word;
  logic [1:0]        drain_clock;
  logic [1:0]        landing;

  // Word 0 of every cell lands in drain word 0 and word 1 in drain word 1.
  assign landing = {in_flight & in_flight_word, in_flight & ~in_flight_word};

  for (genvar index = 0; index < 2; index++) begin : g_drain
    logic [255:0] held;

    swf_clock_gate u_drain_gate (
      .clk         (clk),
      .enable      (landing[index]),
      .test_enable (scan_en),
      .gated_clk   (drain_clock[index])
    );

    always_ff @(posedge drain_clock[index]) begin
      held <= memory_read_data;
    end

    assign drain_word[index] = held;
  end

  // BEATS
  logic       front;
  logic [1:0] beat;
  logic       dropping;
  logic       present;
  logic       cell_start;
  logic       taken;
  logic       word_leaves;
  logic       front_next;
  logic [1:0] beat_next;
  logic [1:0] full_next;
  logic       dropping_next;

  assign present = full[front];
  assign cell_start = ~front & (beat == 2'd0);

  // A disabled or dropping port consumes a beat every cycle.
  assign taken = present & (egress_ready | ~egress_valid);
  assign word_leaves = taken & (beat == 2'd3);
  assign front_next = front ^ word_leaves;
  assign beat_next = beat + 2'(taken);
  assign full_next = (full & ~({front, ~front} & {2{word_leaves}})) | landing;

  // After a disable the port drops beats until it can present beat 0 of a cell.
  assign dropping_next = ~port_enable | (dropping & ~(present & cell_start));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 2'b00;
      front <= 1'b0;
      beat <= 2'd0;
      dropping <= 1'b0;
    end else begin
      full <= full_next;
      front <= front_next;
      beat <= beat_next;
      dropping <= dropping_next;
    end
  end

  // OUTPUT REGISTERS
  logic        present_next;
  logic        cell_start_next;
  logic        valid_next;
  logic [63:0] held_beat;
  logic [63:0] landing_beat;

  // The beat of the next cycle is chosen from the next state, so that the
  // egress outputs leave registers.
  assign present_next = full_next[front_next];
  assign cell_start_next = ~front_next & (beat_next == 2'd0);
  assign valid_next = rst_n & reset_next_n & port_enable_next & present_next & (~dropping_next | cell_start_next);
  assign held_beat = drain_word[front_next][64*beat_next+:64];
  assign landing_beat = memory_read_data[64*beat_next+:64];

  always_ff @(posedge clk) begin
    egress_valid <= valid_next;
    egress_first <= valid_next & cell_start_next;
    egress_data <= valid_next ? (landing[front_next] ? landing_beat : held_beat) : 64'd0;
  end

endmodule
