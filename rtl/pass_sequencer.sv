// Pass sequencer: mode control, two-pixel pass interleave and every engine memory command.
module pass_sequencer
  import saguenay_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // ACTIVE CONFIGURATION AND APPLY
  input  logic [7:0]           bands,
  input  logic [4:0]           endmembers,
  input  logic                 apply_copy,
  input  logic                 start_training,
  input  logic                 reflect_target,
  output logic                 engine_idle,
  output logic                 reflectors_valid,
  output logic                 target_raw_read_done,

  // TRAINING TRACKER
  input  logic                 training,
  input  logic [4:0]           round,
  input  logic                 round_ready,
  input  logic                 best_valid,
  input  logic [43:0]          best_energy,
  input  logic [2:0]           best_slot,
  input  logic [4:0]           found,
  output logic                 round_next,
  output logic                 energy_valid,
  output logic [43:0]          energy_value,
  output logic [2:0]           energy_slot,
  input  logic                 tracker_slot_free,
  input  logic [2:0]           tracker_slot_free_id,

  // PIXEL QUEUE AND RAW MEMORY
  input  logic                 pixel_avail,
  input  logic [2:0]           pixel_slot,
  input  logic                 pixel_replay,
  input  logic                 pixel_line_end,
  output logic                 pixel_take,
  output logic                 slot_free,
  output logic [2:0]           slot_free_id,
  output logic                 raw_read,
  output logic [7:0]           raw_read_addr,
  input  logic [63:0]          raw_read_data,

  // RESULT PACKER
  output logic                 score_reserve,
  output logic [1:0]           score_reserve_count,
  input  logic                 score_room,
  output logic                 score_valid,
  output logic [31:0]          score_value,
  output logic                 member_valid,
  output logic [4:0]           member_number,
  output logic [43:0]          member_energy,
  input  logic                 member_ready,
  output logic                 spectrum_valid,
  output logic [63:0]          spectrum_data,
  output logic                 spectrum_last,
  input  logic                 spectrum_ready,

  // REFLECTOR GENERATOR
  output logic                 generator_clock_enable,
  output logic                 generator_start,
  output logic [4:0]           generator_pivot,
  output logic [43:0]          generator_energy,
  input  logic                 generator_busy,
  input  logic                 generator_done,
  input  logic                 vec_read,
  input  logic [4:0]           vec_addr,
  output logic                 vec_valid,
  input  logic                 u_write,
  input  logic [4:0]           u_addr,
  input  logic [63:0]          u_data,

  // ACCUMULATOR RESULTS
  input  logic                 result_valid,
  input  logic [1:0]           result_kind,
  input  logic                 result_context,
  input  logic [2:0]           result_slot,
  input  logic [SUM_WIDTH-1:0] result_energy,
  input  logic [31:0]          result_score,

  // MEMORY COMMANDS, ONE CYCLE BEFORE THE PIN REGISTERS
  output logic [1:0]           residual_enable,      // per bank
  output logic [1:0]           residual_write,
  output logic [1:0][7:0]      residual_address,
  output logic [1:0]           reflector_enable,     // even, odd
  output logic [1:0]           reflector_write,
  output logic [1:0][7:0]      reflector_address,
  output logic [63:0]          reflector_write_data,
  output logic                 target_enable,
  output logic                 target_write,
  output logic [5:0]           target_address,
  output logic                 target_busy_next,     // the engine takes the target macro next cycle

  // LANE CONTROL, READ-DATA STAGE
  output logic [1:0]           lane_source,
  output logic                 lane_sample_from_target,
  output logic                 lane_residual_bank,
  output logic                 lane_update_odd,
  output logic                 lane_dot_from_target,
  output logic                 lane_load_s,
  output logic                 lane_update_enable,
  output logic [1:0]           lane_dot_kind,
  output logic [LANES-1:0]     lane_dot_keep,
  output logic                 lane_s_context,

  // ACCUMULATOR CONTROL, LANE-ROWS STAGE
  output logic                 word_first,
  output logic                 word_last,
  output logic [1:0]           word_kind,
  output logic                 word_context,
  output logic [2:0]           word_slot
);

  assign engine_idle = 1'b1;
  assign reflectors_valid = 1'b0;
  assign target_raw_read_done = 1'b0;
  assign round_next = 1'b0;
  assign energy_valid = 1'b0;
  assign energy_value = '0;
  assign energy_slot = '0;
  assign pixel_take = 1'b0;
  assign slot_free = 1'b0;
  assign slot_free_id = '0;
  assign raw_read = 1'b0;
  assign raw_read_addr = '0;
  assign score_reserve = 1'b0;
  assign score_reserve_count = '0;
  assign score_valid = 1'b0;
  assign score_value = '0;
  assign member_valid = 1'b0;
  assign member_number = '0;
  assign member_energy = '0;
  assign spectrum_valid = 1'b0;
  assign spectrum_data = '0;
  assign spectrum_last = 1'b0;
  assign generator_clock_enable = 1'b1;
  assign generator_start = 1'b0;
  assign generator_pivot = '0;
  assign generator_energy = '0;
  assign vec_valid = 1'b0;
  assign residual_enable = '0;
  assign residual_write = '0;
  assign residual_address = '0;
  assign reflector_enable = '0;
  assign reflector_write = '0;
  assign reflector_address = '0;
  assign reflector_write_data = '0;
  assign target_enable = 1'b0;
  assign target_write = 1'b0;
  assign target_address = '0;
  assign target_busy_next = 1'b0;
  assign lane_source = SOURCE_RESIDUAL;
  assign lane_sample_from_target = 1'b0;
  assign lane_residual_bank = 1'b0;
  assign lane_update_odd = 1'b0;
  assign lane_dot_from_target = 1'b0;
  assign lane_load_s = 1'b0;
  assign lane_update_enable = 1'b0;
  assign lane_dot_kind = KIND_NONE;
  assign lane_dot_keep = '0;
  assign lane_s_context = 1'b0;
  assign word_first = 1'b0;
  assign word_last = 1'b0;
  assign word_kind = KIND_NONE;
  assign word_context = 1'b0;
  assign word_slot = '0;

endmodule
