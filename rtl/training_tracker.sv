// Training rounds: replay handshake, best tail energy and its raw slot, endmember count.
module training_tracker (
  input  logic        clk,
  input  logic        rst_n,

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

  assign replay_req = 1'b0;
  assign segment_error = 1'b0;
  assign slot_free = 1'b0;
  assign slot_free_id = '0;
  assign training = 1'b0;
  assign round = '0;
  assign round_ready = 1'b0;
  assign best_valid = 1'b0;
  assign best_energy = '0;
  assign best_slot = '0;
  assign found = '0;

endmodule
