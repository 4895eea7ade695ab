// Ring side of the ring station: frame parsing, forwarding and response frames.
module ring_framing #(
  parameter logic [3:0] STATION = 4'h5
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,             // ring reset alone
  input  logic        crossing_rst_n,         // ring half of the crossing

  // RING
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  // CROSSING
  input  logic        core_ready,             // synchronized, low while the core half is in reset
  output logic        request_toggle,
  output logic [7:0]  request_address,
  output logic [15:0] request_data,
  output logic        request_write,
  input  logic        acknowledge_toggle,     // synchronized
  input  logic [15:0] response_data,          // held by the core side after its toggle
  input  logic [1:0]  response_status
);

  localparam logic [1:0] STATUS_NOT_READY = 2'd1;

  typedef enum logic [1:0] {
    RESPONSE_IDLE,
    RESPONSE_WAIT,
    RESPONSE_HEADER,
    RESPONSE_DATA
  } response_state_t;

  response_state_t response_state;

  // FRAME PARSING
  logic expect_data;                          // the next word is the data word of a frame
  logic take_data;                            // that data word belongs to a request for this station
  logic pass_data;                            // that data word follows a forwarded header
  logic is_header;
  logic is_request;
  logic request_complete;
  logic forward_header;
  logic forward_data;
  logic sending;

  assign is_header = ring_in_valid & !expect_data;
  assign is_request = is_header & (ring_in_data[15:12] == STATION) & !ring_in_data[10];
  assign request_complete = expect_data & take_data & ring_in_valid;
  assign forward_header = is_header & !is_request & !sending;
  assign forward_data = expect_data & pass_data & ring_in_valid;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      expect_data <= 1'b0;
      take_data <= 1'b0;
      pass_data <= 1'b0;
    end else begin
      expect_data <= is_header;
      take_data <= is_request & (response_state == RESPONSE_IDLE);
      pass_data <= forward_header;
    end
  end

  // RESPONSE SEQUENCE
  logic [7:0]      header_address;
  logic            header_write;
  logic [1:0]      answer_status;
  logic [15:0]     answer_data;
  logic            header_hold;
  logic            launch;
  logic            acknowledged;

  // A forwarded frame is never split: its data word goes out before our header.
  assign header_hold = forward_data;
  assign sending = ((response_state == RESPONSE_HEADER) & !header_hold) | (response_state == RESPONSE_DATA);
  assign launch = request_complete & (response_state == RESPONSE_IDLE) & core_ready;
  assign acknowledged = (acknowledge_toggle == request_toggle);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      response_state <= RESPONSE_IDLE;
      header_address <= '0;
      header_write <= 1'b0;
      answer_status <= '0;
      answer_data <= '0;
    end else begin
      if (is_request & (response_state == RESPONSE_IDLE)) begin
        header_address <= ring_in_data[7:0];
        header_write <= ring_in_data[11];
      end
      case (response_state)
        RESPONSE_IDLE: begin
          if (request_complete) begin
            if (core_ready) begin
              response_state <= RESPONSE_WAIT;
            end else begin
              answer_status <= STATUS_NOT_READY;
              answer_data <= header_write ? ring_in_data : 16'd0;
              response_state <= RESPONSE_HEADER;
            end
          end
        end
        RESPONSE_WAIT: begin
          if (!core_ready) begin
            answer_status <= STATUS_NOT_READY;
            answer_data <= request_write ? request_data : 16'd0;
            response_state <= RESPONSE_HEADER;
          end else if (acknowledged) begin
            answer_status <= response_status;
            answer_data <= response_data;
            response_state <= RESPONSE_HEADER;
          end
        end
        RESPONSE_HEADER: begin
          if (!header_hold) begin
            response_state <= RESPONSE_DATA;
          end
        end
        RESPONSE_DATA: begin
          response_state <= RESPONSE_IDLE;
        end
      endcase
    end
  end

  // The request is held for the core side without a reset, so that a ring
  // reset never changes it under a core that has not yet seen the reset.
  always_ff @(posedge ring_clk) begin
    if (launch) begin
      request_address <= header_address;
      request_data <= ring_in_data;
      request_write <= header_write;
    end
  end

  // The toggle belongs to the ring half of the crossing, so it is cleared
  // together with the core half whenever either side is reset.
  always_ff @(posedge ring_clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      request_toggle <= 1'b0;
    end else if (launch) begin
      request_toggle <= !request_toggle;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if ((response_state == RESPONSE_HEADER) & !header_hold) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {STATION, header_write, 1'b1, answer_status, header_address};
    end else if (response_state == RESPONSE_DATA) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= answer_data;
    end else begin
      ring_out_valid <= forward_header | forward_data;
      ring_out_data <= ring_in_data;
    end
  end

endmodule
