// Frame-buffer controller model: live lines and replayed training segments.
module frame_buffer_model #(
  parameter int MAX_LINE_BEATS = 65536,
  parameter int MAX_SEGMENT_BEATS = 16384,
  parameter int MAX_LINES = 4096
) (
  input  logic        clk,
  input  logic        block_rst_n,
  input  logic        pixel_ready,
  input  logic        replay_req,
  output logic [63:0] pixel_data,
  output logic        pixel_valid,
  output logic        pixel_last,
  output logic        replay_ack
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam real DRIVE_DELAY = 1.0;            // ns after the clock edge

  typedef enum logic [1:0] {
    REPLAY_IDLE,
    REPLAY_SENDING,
    REPLAY_CLOSING
  } replay_state_t;

  logic [64:0] line_beats [0:MAX_LINE_BEATS-1];
  logic [63:0] segment_beats [0:MAX_SEGMENT_BEATS-1];
  int          line_beat_count = 0;
  int          segment_beat_count = 0;

  // SETTINGS
  logic        enabled = 1'b0;                  // off until the power-on reset has acted
  int          gap_percent = 0;                 // chance of idle cycles before a beat
  int          gap_longest = 0;
  int          ack_delay_longest = 0;
  int          ack_delay_least = 0;             // cycles from replay_req to replay_ack at the least
  logic [31:0] random_state = 32'h2468_ace1;

  // LIVE STATE
  int          live_index = 0;                  // next beat of lines.hex to offer
  int          live_limit = 0;                  // beats released by the bench
  int          live_moved = 0;
  int          beats_in_line = 0;
  logic        line_open = 1'b0;                // first beat of a live line offered, its last not yet moved
  int          lines_closed = 0;
  int          closed_line_beats [0:MAX_LINES-1];

  // REPLAY STATE
  replay_state_t replay_state = REPLAY_IDLE;
  int          segment_index = 0;
  int          replay_beats_moved = 0;
  int          segments_sent = 0;
  int          ack_wait = 0;
  logic        reset_in_replay = 1'b0;          // a core reset cut the segment short

  int          gap_wait = 0;
  int          errors = 0;
  longint      cycle = 0;
  longint      last_move_cycle = 0;

  logic        moved;
  logic        offering;
  logic        ack_next;

  initial begin
    pixel_data = '0;
    pixel_valid = 1'b0;
    pixel_last = 1'b0;
    replay_ack = 1'b0;
    for (int i = 0; i < MAX_LINES; i++) begin
      closed_line_beats[i] = 0;
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL source: %s (cycle %0d, %0.1f ns)", message, cycle, $realtime);
    $error("frame-buffer model check failed");
  endtask

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int draw_gap();
    if (gap_percent == 0) begin
      return 0;
    end
    if ((random_word() % 100) >= gap_percent) begin
      return 0;
    end
    if ((random_word() % 50) == 0) begin
      return 50 + int'(random_word() % 250);
    end
    return 1 + int'(random_word() % gap_longest);
  endfunction

  // LOADING
  task automatic load(input string lines_path, input int lines_count,
                      input string segment_path, input int segment_count);
    if (lines_count > MAX_LINE_BEATS || segment_count > MAX_SEGMENT_BEATS) begin
      fail($sformatf("scene too large: %0d live beats, %0d segment beats", lines_count, segment_count));
      return;
    end
    if (lines_count > 0) begin
      $readmemh(lines_path, line_beats, 0, lines_count - 1);
    end
    if (segment_count > 0) begin
      $readmemh(segment_path, segment_beats, 0, segment_count - 1);
    end
    line_beat_count = lines_count;
    segment_beat_count = segment_count;
  endtask

  // Release more live beats and return at once.
  task automatic release_beats(input int count);
    if (live_limit + count > line_beat_count) begin
      fail($sformatf("script asks for beats %0d to %0d, lines.hex holds %0d",
                     live_limit, live_limit + count - 1, line_beat_count));
      live_limit = line_beat_count;
    end else begin
      live_limit = live_limit + count;
    end
  endtask

  // Release more live beats and return when the last of them has moved.
  task automatic send(input int count);
    int target;

    release_beats(count);
    target = live_limit;
    wait (live_index >= target);
  endtask

  // Continue the live stream from another beat of lines.hex, at a line boundary.
  task automatic seek(input int beat);
    wait (!line_open && !pixel_valid);
    live_index = beat;
    live_limit = beat;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    moved = pixel_valid && pixel_ready;
    offering = pixel_valid && !moved;
    ack_next = replay_ack;

    // BEAT ACCOUNTING
    if (moved) begin
      last_move_cycle = cycle;
      if (replay_ack) begin
        segment_index = segment_index + 1;
        replay_beats_moved = replay_beats_moved + 1;
      end else begin
        live_index = live_index + 1;
        live_moved = live_moved + 1;
        beats_in_line = beats_in_line + 1;
        if (pixel_last) begin
          if (lines_closed < MAX_LINES) begin
            closed_line_beats[lines_closed] = beats_in_line;
          end
          lines_closed = lines_closed + 1;
          beats_in_line = 0;
          line_open = 1'b0;
        end
      end
      gap_wait = draw_gap();
    end

    // REPLAY HANDSHAKE
    case (replay_state)
      REPLAY_IDLE: begin
        if (enabled && replay_req === 1'b1 && !line_open && !offering) begin
          if (ack_wait > 0) begin
            ack_wait = ack_wait - 1;
          end else begin
            ack_next = 1'b1;
            segment_index = 0;
            reset_in_replay = 1'b0;
            replay_state = REPLAY_SENDING;
            if (segment_beat_count == 0) begin
              fail("replay requested but the scene has no segment");
            end
          end
        end else begin
          ack_wait = ack_delay_least;
          if (ack_delay_longest > 0) begin
            ack_wait += int'(random_word() % (ack_delay_longest + 1));
          end
        end
      end
      REPLAY_SENDING: begin
        if (!block_rst_n) begin
          reset_in_replay = 1'b1;
        end
        if (segment_index >= segment_beat_count) begin
          segments_sent = segments_sent + 1;
          replay_state = REPLAY_CLOSING;
        end
        if (replay_req !== 1'b1 && !reset_in_replay) begin
          fail($sformatf("replay_req dropped after %0d of %0d segment beats", segment_index, segment_beat_count));
          ack_next = 1'b0;
          replay_state = REPLAY_IDLE;
        end
      end
      REPLAY_CLOSING: begin
        if (replay_req !== 1'b1) begin
          if (ack_wait > 0) begin
            ack_wait = ack_wait - 1;
          end else begin
            ack_next = 1'b0;
            replay_state = REPLAY_IDLE;
          end
        end else if (ack_delay_longest > 0) begin
          ack_wait = int'(random_word() % (ack_delay_longest + 1));
        end
      end
      default: begin
        replay_state = REPLAY_IDLE;
      end
    endcase

    // NEXT BEAT
    if (!offering) begin
      pixel_valid <= #(DRIVE_DELAY) 1'b0;
      if (gap_wait > 0) begin
        gap_wait = gap_wait - 1;
      end else if (replay_state == REPLAY_SENDING) begin
        if (segment_index < segment_beat_count) begin
          pixel_valid <= #(DRIVE_DELAY) 1'b1;
          pixel_data <= #(DRIVE_DELAY) segment_beats[segment_index];
          pixel_last <= #(DRIVE_DELAY) (segment_index == segment_beat_count - 1);
        end
      end else if (replay_state == REPLAY_IDLE && !ack_next && live_index < live_limit) begin
        // A new live line starts only while no replay is requested.
        if (line_open || replay_req !== 1'b1) begin
          line_open = 1'b1;
          pixel_valid <= #(DRIVE_DELAY) 1'b1;
          pixel_data <= #(DRIVE_DELAY) line_beats[live_index][63:0];
          pixel_last <= #(DRIVE_DELAY) line_beats[live_index][64];
        end
      end
    end

    replay_ack <= #(DRIVE_DELAY) ack_next;
  end

endmodule
