// Register ring node of one port, holding the port's enable.
module swf_ring_node #(
  parameter int PORT = 0
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        frame_in_valid,
  input  logic [31:0] frame_in_data,
  output logic        frame_out_valid,
  output logic [31:0] frame_out_data,

  input  logic        status_available,
  input  logic [15:0] fail_count,
  input  logic [5:0]  ingress_hwm,
  input  logic [5:0]  egress_hwm,
  output logic        ingress_hwm_write,
  output logic        egress_hwm_write,

  output logic        port_enable
);

  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_NOT_AVAILABLE = 2'd2;
  localparam logic [1:0] STATUS_REFUSED = 2'd3;

  localparam logic [1:0] REGISTER_ENABLE = 2'd0;
  localparam logic [1:0] REGISTER_FAIL_COUNT = 2'd1;
  localparam logic [1:0] REGISTER_INGRESS_HWM = 2'd2;
  localparam logic [1:0] REGISTER_EGRESS_HWM = 2'd3;

  logic        frame_write;
  logic [1:0]  frame_register;
  logic        frame_hit;
  logic [1:0]  answer_status;
  logic [15:0] answer_data;
  logic [31:0] frame_next;

  // FRAME FIELDS
  assign frame_write = frame_in_data[31];
  assign frame_register = frame_in_data[17:16];
  assign frame_hit = frame_in_valid && (frame_in_data[23:18] == 6'(PORT));

  // ANSWER
  // A write that is done passes its data on unchanged. Every other answer
  // but a done read carries zero data.
  always_comb begin
    answer_status = STATUS_DONE;
    answer_data = '0;
    case (frame_register)
      REGISTER_ENABLE: begin
        answer_data = frame_write ? frame_in_data[15:0] : {15'd0, port_enable};
      end
      REGISTER_FAIL_COUNT: begin
        if (frame_write) begin
          answer_status = STATUS_REFUSED;
        end else if (!status_available) begin
          answer_status = STATUS_NOT_AVAILABLE;
        end else begin
          answer_data = fail_count;
        end
      end
      REGISTER_INGRESS_HWM: begin
        if (!status_available) begin
          answer_status = STATUS_NOT_AVAILABLE;
        end else begin
          answer_data = frame_write ? frame_in_data[15:0] : {10'd0, ingress_hwm};
        end
      end
      REGISTER_EGRESS_HWM: begin
        if (!status_available) begin
          answer_status = STATUS_NOT_AVAILABLE;
        end else begin
          answer_data = frame_write ? frame_in_data[15:0] : {10'd0, egress_hwm};
        end
      end
    endcase
  end

  assign frame_next = frame_hit ? {frame_write, answer_status, frame_in_data[28:16], answer_data} : frame_in_data;

  // FRAME REGISTER
  // Data is zero while no frame is held.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_out_valid <= 1'b0;
      frame_out_data <= '0;
    end else begin
      frame_out_valid <= frame_in_valid;
      frame_out_data <= frame_in_valid ? frame_next : '0;
    end
  end

  // ENABLE
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      port_enable <= 1'b1;
    end else if (frame_hit && frame_write && frame_register == REGISTER_ENABLE) begin
      port_enable <= frame_in_data[0];
    end
  end

  // HIGH-WATER MARK CLEARS
  assign ingress_hwm_write = frame_hit && frame_write && frame_register == REGISTER_INGRESS_HWM && status_available;
  assign egress_hwm_write = frame_hit && frame_write && frame_register == REGISTER_EGRESS_HWM && status_available;

endmodule
