// Training rounds: replay handshake, best tail energy and its raw slot, endmember count.
module training_tracker (
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,   // also holds the checks off
  /* verilator lint_on SYNCASYNCNET */

  // CONFIGURATION
  input  logic [4:0]  endmembers,
  input  logic [15:0] segment_length,
  input  logic        start_training,    // pulse at the apply copy

  // REPLAY HANDSHAKE
  output logic        replay_req,
  input  logic        replay_ack,
  input  logic        segment_end,       // pulse: the segment's last beat moved
  input  logic [15:0] segment_pixels,
  output logic        segment_error,     // pulse

  // TAIL ENERGIES IN PIXEL ORDER
  input  logic        energy_valid,
  input  logic [43:0] energy_value,
  input  logic [2:0]  energy_slot,
  output logic        slot_free,         // the slot of a pixel that lost
  output logic [2:0]  slot_free_id,

  // ROUND CONTROL
  output logic        training,
  output logic [4:0]  round,
  output logic        round_ready,       // segment over and every energy compared
  output logic        best_valid,
  output logic [43:0] best_energy,
  output logic [2:0]  best_slot,
  input  logic        round_next,        // pulse: the round's winner has been handled
  output logic [4:0]  found
);

  typedef enum logic [1:0] {
    REPLAY_IDLE,
    REPLAY_ASK,
    REPLAY_COLLECT,
    REPLAY_DONE
  } replay_t;

  replay_t     replay_state;
  logic [15:0] compared;
  logic [15:0] expected;
  logic        winner_zero;

  assign round_ready = replay_state == REPLAY_DONE && compared == expected;
  assign winner_zero = !best_valid || best_energy == '0;

  // ROUNDS AND HANDSHAKE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_state <= REPLAY_IDLE;
      replay_req <= 1'b0;
      training <= 1'b0;
      round <= '0;
      found <= '0;
      expected <= '0;
      segment_error <= 1'b0;
    end else begin
      segment_error <= 1'b0;
      case (replay_state)
        REPLAY_IDLE: begin
          if (start_training) begin
            training <= 1'b1;
            round <= '0;
            replay_state <= REPLAY_ASK;
          end
        end
        REPLAY_ASK: begin
          if (!replay_ack) begin
            replay_req <= 1'b1;
            replay_state <= REPLAY_COLLECT;
          end
        end
        REPLAY_COLLECT: begin
          if (segment_end) begin
            replay_req <= 1'b0;
            expected <= segment_pixels;
            segment_error <= segment_pixels != segment_length;
            replay_state <= REPLAY_DONE;
          end
        end
        default: begin
          if (round_next) begin
            if (winner_zero) begin
              training <= 1'b0;
              found <= round;
              replay_state <= REPLAY_IDLE;
            end else if (round + 5'd1 == endmembers) begin
              training <= 1'b0;
              found <= endmembers;
              replay_state <= REPLAY_IDLE;
            end else begin
              round <= round + 5'd1;
              replay_state <= REPLAY_ASK;
            end
          end
        end
      endcase
    end
  end

  // BEST ENERGY
  // A later pixel wins only with a strictly higher energy, and the loser's
  // slot goes back to the pixel buffer at once.
  logic new_best;

  assign new_best = !best_valid || energy_value > best_energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_energy <= '0;
      best_slot <= '0;
      compared <= '0;
      slot_free <= 1'b0;
      slot_free_id <= '0;
    end else begin
      slot_free <= 1'b0;
      if (replay_state == REPLAY_ASK) begin
        best_valid <= 1'b0;
        best_energy <= '0;
        compared <= '0;
      end else if (energy_valid) begin
        compared <= compared + 16'd1;
        if (new_best) begin
          best_valid <= 1'b1;
          best_energy <= energy_value;
          best_slot <= energy_slot;
          slot_free <= best_valid;
          slot_free_id <= best_slot;
        end else begin
          slot_free <= 1'b1;
          slot_free_id <= energy_slot;
        end
      end
    end
  end

  // CHECKS
  // rst_n comes from the core reset synchronizer, which has no reset of its
  // own and can read high on the first edges, before any reset has reached
  // these registers. The assertion is held off until rst_n has been low once.
  // The flag starts at zero in an initial statement, and a plain always block
  // writes it because always_ff allows no second writer. The else arm only
  // holds the flag, since sign-off's RTL reader takes an asynchronous load in
  // if-else form alone.
  logic reset_seen;                            // checks only

  initial reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  energy_inside_round: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !energy_valid || replay_state == REPLAY_COLLECT || replay_state == REPLAY_DONE);

endmodule
