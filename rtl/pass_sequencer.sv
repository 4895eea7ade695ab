// Pass sequencer: mode control, two-pixel pass interleave and every engine memory command.
module pass_sequencer
  import saguenay_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                 clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                 rst_n,   // also holds the checks off
  /* verilator lint_on SYNCASYNCNET */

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
  input  logic                 pixel_pair,              // two complete pixels queued
  input  logic [2:0]           pixel_slot,
  input  logic                 pixel_replay,
  input  logic                 pixel_line_end,
  output logic                 pixel_take,
  output logic                 slot_free,
  output logic [2:0]           slot_free_id,
  output logic                 raw_read,
  output logic [7:0]           raw_read_addr,
  input  logic [63:0]          raw_read_data,         // read-data stage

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
  input  logic [2:0]           result_slot,
  input  logic [SUM_WIDTH-1:0] result_energy,
  input  logic [31:0]          result_score,

  // MEMORY COMMANDS, ONE CYCLE BEFORE THE PIN REGISTERS
  output logic [1:0]           residual_enable,       // per bank
  output logic [1:0]           residual_write,
  output logic [1:0][7:0]      residual_address,
  output logic [1:0]           reflector_enable,      // even, odd
  output logic [1:0]           reflector_write,
  output logic [1:0][7:0]      reflector_address,
  output logic [63:0]          reflector_write_data,
  output logic                 target_enable,
  output logic                 target_write,
  output logic [5:0]           target_address,
  output logic                 target_write_upper,    // upper pair of bands, at two lanes

  // LANE CONTROL, READ-DATA STAGE
  output logic                 lane_clock_enable,
  output logic [1:0]           lane_source,
  output logic                 lane_sample_from_target,
  output logic                 lane_residual_bank,
  output logic                 lane_update_odd,
  output logic                 lane_dot_odd,
  output logic                 lane_dot_from_target,
  output logic                 lane_load_s,
  output logic                 lane_update_enable,
  output logic [1:0]           lane_dot_kind,
  output logic [LANES-1:0]     lane_dot_keep,
  output logic                 lane_s_context,
  output logic                 lane_held_pair,        // upper pair from the hold registers, at two lanes

  // ACCUMULATOR CONTROL, LANE-ROWS STAGE
  output logic                 word_first,
  output logic                 word_last,
  output logic [1:0]           word_kind,
  output logic                 word_context,
  output logic [2:0]           word_slot
);

  localparam int LANE_SHIFT   = $clog2(LANES);
  localparam int WORD_BITS    = $clog2(MAX_WORDS * WORD_BANDS / LANES);
  localparam int PAIR_SHIFT   = $clog2(WORD_BANDS / LANES);   // pass words in a memory word, as a shift
  localparam int COUNT_BITS   = WORD_BITS + 1;
  localparam int DRAIN_CYCLES = RESULT_STAGE + 1;
  localparam int SETTLE_CYCLES = 4;

  localparam logic [1:0] JOB_PIXELS         = 2'd0;
  localparam logic [1:0] JOB_TARGET_INIT    = 2'd1;
  localparam logic [1:0] JOB_TARGET_REFLECT = 2'd2;

  localparam logic [3:0] RESIDUAL_SLOT_TARGET = 4'd2;

  // ELABORATION CHECKS
  initial begin
    assert (LANES == 2 || LANES == 4)
      else $error("LANES must be 2 or 4");
    assert (WRITE_DELAY % 2 == 1)
      else $error("residual write delay must be odd");
    assert (P_MIN % 2 == 0 && P_MIN >= RESULT_STAGE - READ_DATA_STAGE - 1)
      else $error("P_MIN too short for s to return to the lanes");
  end

  // RESET SEEN BY THE ASSERTIONS
  // rst_n comes from the core reset synchronizer, which has no reset of its
  // own and can read high on the first edges, before any reset has reached
  // these registers. The assertions are held off until rst_n has been low
  // once. The flag starts at zero in an initial statement, and a plain always
  // block writes it because always_ff allows no second writer. The else arm
  // only holds the flag, since sign-off's RTL reader takes an asynchronous
  // load in if-else form alone.
  logic reset_seen;                            // checks only

  initial reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // PASS LENGTH
  logic [COUNT_BITS-1:0] vector_words;
  logic [COUNT_BITS-1:0] pass_length;

  assign vector_words = COUNT_BITS'(bands >> LANE_SHIFT);

  always_comb begin
    pass_length = vector_words + {{(COUNT_BITS-1){1'b0}}, vector_words[0]};
    if (pass_length < COUNT_BITS'(P_MIN)) begin
      pass_length = COUNT_BITS'(P_MIN);
    end
  end

  // MODE STATES
  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_INIT_TARGET,
    STATE_INIT_WAIT,
    STATE_ROUND,
    STATE_WINNER,
    STATE_WINNER_WAIT,
    STATE_GENERATE,
    STATE_GENERATE_WAIT,
    STATE_REFLECT,
    STATE_REFLECT_WAIT,
    STATE_EXPORT,
    STATE_ZERO_FILL,
    STATE_NEXT,
    STATE_NEXT_WAIT
  } state_t;

  state_t state;

  // NEXT JOB
  logic                  next_job_valid;
  logic [1:0]            next_job_kind;
  logic [2:0]            next_job_slot_a;
  logic [2:0]            next_job_slot_b;
  logic                  next_job_pair;
  logic [4:0]            next_job_last_pass;
  logic [1:0]            next_job_last_kind;
  logic [4:0]            next_job_mask;
  logic [4:0]            next_job_reflector;
  logic                  next_job_reserve;

  // CURRENT JOB AND POSITION
  logic                  job_active;
  logic [1:0]            job_kind;
  logic [2:0]            job_slot_a;
  logic [2:0]            job_slot_b;
  logic                  job_pair;
  logic [4:0]            job_last_pass;
  logic [1:0]            job_last_kind;
  logic [4:0]            job_mask;
  logic [4:0]            job_reflector;
  logic                  job_reserve;
  logic                  pass_running;
  logic [4:0]            pass_index;
  logic                  pass_phase;              // 0 for pixel A, 1 for pixel B
  logic [WORD_BITS-1:0]  word;
  logic                  cycle_odd;

  // QUEUE GATHER
  logic                  pixel_mode;
  logic                  gather_waiting;          // pixel A taken, waiting for B
  logic [2:0]            gather_slot_a;
  logic                  take_now;

  assign pixel_mode = (state == STATE_ROUND) || (state == STATE_IDLE && reflectors_valid);
  // A first pixel is taken only with its partner queued behind it, or as the
  // last of its line: a pixel taken early could lose its partner to a partial
  // pixel and then wait for the next line.
  assign take_now = pixel_mode && !pixel_take && !next_job_valid
                 && (gather_waiting ? pixel_avail : (pixel_pair || (pixel_avail && pixel_line_end)));

  // ENGINE ADVANCE
  logic                  at_pass_end;
  logic                  continue_job;
  logic                  start_job;
  logic [4:0]            next_index;
  logic                  next_phase;
  logic                  next_reserved;
  logic                  advance;
  logic                  job_ends;

  assign at_pass_end = pass_running && (word == WORD_BITS'(pass_length - 1'b1));

  always_comb begin
    continue_job = 1'b0;
    next_index = pass_index;
    next_phase = 1'b0;
    if (job_active && !pass_phase) begin
      continue_job = 1'b1;
      next_phase = 1'b1;
    end else if (job_active && pass_index != job_last_pass) begin
      continue_job = 1'b1;
      next_index = pass_index + 5'd1;
    end
  end

  assign start_job = !continue_job && next_job_valid;
  assign job_ends = job_active && pass_phase && pass_index == job_last_pass;

  // The last pass of pixel A reserves the score entries of the pair.
  always_comb begin
    if (continue_job) begin
      next_reserved = job_reserve && !next_phase && next_index == job_last_pass;
    end else begin
      next_reserved = next_job_reserve && next_job_last_pass == 5'd0;
    end
  end

  assign advance = (!pass_running || at_pass_end)
                 && (continue_job || start_job)
                 && cycle_odd
                 && (!next_reserved || score_room);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_odd <= 1'b0;
    end else begin
      cycle_odd <= !cycle_odd;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_kind <= JOB_PIXELS;
      job_slot_a <= '0;
      job_slot_b <= '0;
      job_pair <= 1'b0;
      job_last_pass <= '0;
      job_last_kind <= KIND_NONE;
      job_mask <= '0;
      job_reflector <= '0;
      job_reserve <= 1'b0;
      pass_running <= 1'b0;
      pass_index <= '0;
      pass_phase <= 1'b0;
      word <= '0;
      score_reserve <= 1'b0;
      score_reserve_count <= '0;
    end else begin
      score_reserve <= 1'b0;
      if (advance) begin
        pass_running <= 1'b1;
        word <= '0;
        if (start_job) begin
          job_active <= 1'b1;
          job_kind <= next_job_kind;
          job_slot_a <= next_job_slot_a;
          job_slot_b <= next_job_slot_b;
          job_pair <= next_job_pair;
          job_last_pass <= next_job_last_pass;
          job_last_kind <= next_job_last_kind;
          job_mask <= next_job_mask;
          job_reflector <= next_job_reflector;
          job_reserve <= next_job_reserve;
          pass_index <= '0;
          pass_phase <= 1'b0;
          score_reserve_count <= next_job_pair ? 2'd2 : 2'd1;
        end else begin
          pass_index <= next_index;
          pass_phase <= next_phase;
          score_reserve_count <= job_pair ? 2'd2 : 2'd1;
        end
        score_reserve <= next_reserved;
      end else if (at_pass_end) begin
        pass_running <= 1'b0;
        if (job_ends) begin
          job_active <= 1'b0;
        end
      end else if (pass_running) begin
        word <= word + 1'b1;
      end
    end
  end

  // PASS DESCRIPTOR
  logic                  present;
  logic                  word_valid;
  logic                  word_is_first;
  logic                  word_is_last;
  logic [2:0]            raw_slot;
  logic [3:0]            residual_slot;
  logic [1:0]            source;
  logic                  sample_from_target;
  logic                  update_enable;
  logic [4:0]            update_reflector;
  logic [1:0]            dot_kind;
  logic [4:0]            dot_reflector;
  logic [4:0]            mask_start;
  logic                  write_residual;
  logic                  write_target;

  assign present = pass_running && (!pass_phase || job_pair);
  assign word_valid = present && (COUNT_BITS'(word) < vector_words);
  assign word_is_first = present && word == '0;
  assign word_is_last = present && (COUNT_BITS'(word) == vector_words - 1'b1);
  assign raw_slot = pass_phase ? job_slot_b : job_slot_a;

  // At two lanes a pass word is a pair of bands. The reflector, raw and
  // target macros keep four bands a word, and are read on even words alone.
  logic [4:0] memory_word;
  logic       memory_read;

  assign memory_word = 5'(word >> PAIR_SHIFT);
  assign memory_read = PAIR_SHIFT == 0 || !word[0];

  always_comb begin
    residual_slot = {3'd0, pass_phase};
    source = SOURCE_RESIDUAL;
    sample_from_target = 1'b0;
    update_enable = 1'b0;
    update_reflector = pass_index;
    dot_kind = KIND_NONE;
    dot_reflector = pass_index + 5'd1;
    mask_start = '0;
    write_residual = 1'b1;
    write_target = 1'b0;
    case (job_kind)
      JOB_TARGET_INIT: begin
        residual_slot = RESIDUAL_SLOT_TARGET;
        if (pass_index == 5'd0) begin
          source = SOURCE_SAMPLE;
          sample_from_target = 1'b1;
        end else begin
          write_residual = 1'b0;
          write_target = 1'b1;
        end
      end
      JOB_TARGET_REFLECT: begin
        residual_slot = RESIDUAL_SLOT_TARGET;
        update_reflector = job_reflector;
        dot_reflector = job_reflector;
        if (pass_index == 5'd0) begin
          source = SOURCE_TARGET;
          sample_from_target = 1'b1;
          dot_kind = KIND_REFLECT;
        end else begin
          update_enable = 1'b1;
          write_residual = 1'b0;
          write_target = 1'b1;
        end
      end
      default: begin
        if (pass_index == 5'd0) begin
          source = SOURCE_SAMPLE;
        end else begin
          update_enable = 1'b1;
        end
        if (pass_index == job_last_pass) begin
          dot_kind = job_last_kind;
          mask_start = job_mask;
        end else begin
          dot_kind = KIND_REFLECT;
        end
      end
    endcase
  end

  // Band b of the word is kept when it lies at or above the mask start.
  logic [LANES-1:0] dot_keep;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_keep
    logic [WORD_BITS+LANE_SHIFT-1:0] band;

    assign band = {word, LANE_SHIFT'(lane)};
    assign dot_keep[lane] = word_valid && (dot_kind == KIND_REFLECT || band >= (WORD_BITS+LANE_SHIFT)'(mask_start));
  end

  // READ COMMANDS
  logic       residual_read;
  logic [7:0] residual_read_address;
  logic       pass_raw_read;
  logic       pass_target_read;
  logic [5:0] pass_target_address;
  logic       update_read;
  logic       dot_read;
  logic [7:0] update_address;
  logic [7:0] dot_address;

  assign residual_read = word_valid && source == SOURCE_RESIDUAL;
  // A vector slot takes 16 addresses of each bank at four lanes and 32 at two.
  assign residual_read_address = 8'({residual_slot, word[WORD_BITS-1:1]});
  assign pass_raw_read = word_valid && memory_read && source == SOURCE_SAMPLE && !sample_from_target;
  assign pass_target_read = word_valid && memory_read && (source == SOURCE_TARGET || (source == SOURCE_SAMPLE && sample_from_target) || dot_kind == KIND_SCORE);
  assign pass_target_address = {source != SOURCE_SAMPLE, memory_word};
  assign update_read = word_valid && memory_read && update_enable;
  assign dot_read = word_valid && memory_read && dot_kind == KIND_REFLECT;

  // Reflector r lives in the macro of its parity, in slot (r - 1) / 2.
  logic [2:0] update_slot;
  logic [2:0] dot_slot;

  assign update_slot = 3'((update_reflector - 5'd1) >> 1);
  assign dot_slot = 3'((dot_reflector - 5'd1) >> 1);
  assign update_address = {update_slot, memory_word};
  assign dot_address = {dot_slot, memory_word};

  // CONTROL PIPELINE
  typedef struct packed {
    logic                 valid;
    logic                 first;
    logic                 last;
    logic [WORD_BITS-1:0] word;
    logic                 phase;
    logic [2:0]           slot;
    logic [3:0]           residual_slot;
    logic [1:0]           source;
    logic                 sample_from_target;
    logic                 update_enable;
    logic                 update_odd;
    logic                 dot_odd;
    logic [1:0]           dot_kind;
    logic [LANES-1:0]     keep;
    logic                 write_residual;
    logic                 write_target;
  } command_t;

  command_t issue;
  command_t stages [1:LANE_ROWS_STAGE];

  assign issue.valid = word_valid;
  assign issue.first = word_is_first;
  assign issue.last = word_is_last;
  assign issue.word = word;
  assign issue.phase = pass_phase;
  assign issue.slot = raw_slot;
  assign issue.residual_slot = residual_slot;
  assign issue.source = source;
  assign issue.sample_from_target = sample_from_target;
  assign issue.update_enable = update_enable;
  assign issue.update_odd = update_reflector[0];
  assign issue.dot_odd = dot_reflector[0];
  assign issue.dot_kind = dot_kind;
  assign issue.keep = dot_keep;
  assign issue.write_residual = write_residual;
  assign issue.write_target = write_target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= LANE_ROWS_STAGE; stage++) begin
        stages[stage] <= '0;
      end
    end else begin
      stages[1] <= issue;
      for (int stage = 2; stage <= LANE_ROWS_STAGE; stage++) begin
        stages[stage] <= stages[stage-1];
      end
    end
  end

  // Words, not only passes, must leave the pipeline before the engine is
  // called quiet, since results come out RESULT_STAGE cycles after issue.
  logic [4:0] drain_count;
  logic       engine_quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (pass_running) begin
      drain_count <= 5'(DRAIN_CYCLES);
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 5'd1;
    end
  end

  assign engine_quiet = !job_active && !pass_running && !next_job_valid && drain_count == '0;

  // The lanes hold zero rows by the time the count runs out, so their clock
  // can stop without the accumulator seeing a stale product.
  assign lane_clock_enable = pass_running || drain_count != '0;

  // LANE CONTROL
  logic [2:0] vector_pipe;                  // generator reads in flight
  logic [2:0] vector_bank_pipe;

  assign lane_source = stages[READ_DATA_STAGE].source;
  assign lane_sample_from_target = stages[READ_DATA_STAGE].sample_from_target;
  assign lane_residual_bank = stages[READ_DATA_STAGE].valid ? stages[READ_DATA_STAGE].word[0] : vector_bank_pipe[2];
  assign lane_update_odd = stages[READ_DATA_STAGE].update_odd;
  assign lane_dot_odd = stages[READ_DATA_STAGE].dot_odd;
  assign lane_dot_from_target = stages[READ_DATA_STAGE].dot_kind == KIND_SCORE;
  assign lane_load_s = stages[READ_DATA_STAGE].first;
  assign lane_update_enable = stages[READ_DATA_STAGE].update_enable;
  assign lane_dot_kind = stages[READ_DATA_STAGE].dot_kind;
  assign lane_dot_keep = stages[READ_DATA_STAGE].keep;
  assign lane_s_context = stages[READ_DATA_STAGE].phase;
  assign lane_held_pair = PAIR_SHIFT != 0 && stages[READ_DATA_STAGE].word[0];

  assign word_first = stages[LANE_ROWS_STAGE].first;
  assign word_last = stages[LANE_ROWS_STAGE].last;
  assign word_kind = stages[LANE_ROWS_STAGE].dot_kind;
  assign word_context = stages[LANE_ROWS_STAGE].phase;
  assign word_slot = stages[LANE_ROWS_STAGE].slot;

  // WRITE COMMANDS
  logic       residual_store;
  logic       store_bank;
  logic [7:0] residual_store_address;
  logic       target_store;
  logic [5:0] target_store_address;

  assign residual_store = stages[WRITE_ISSUE_STAGE].valid && stages[WRITE_ISSUE_STAGE].write_residual;
  assign store_bank = stages[WRITE_ISSUE_STAGE].word[0];
  assign residual_store_address = 8'({stages[WRITE_ISSUE_STAGE].residual_slot, stages[WRITE_ISSUE_STAGE].word[WORD_BITS-1:1]});
  assign target_store = stages[WRITE_ISSUE_STAGE].valid && stages[WRITE_ISSUE_STAGE].write_target;
  assign target_store_address = {1'b1, 5'(stages[WRITE_ISSUE_STAGE].word >> PAIR_SHIFT)};
  assign target_write_upper = PAIR_SHIFT != 0 && stages[WRITE_ISSUE_STAGE].word[0];

  // GENERATOR VECTOR READS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_pipe <= '0;
      vector_bank_pipe <= '0;
    end else begin
      vector_pipe <= {vector_pipe[1:0], vec_read};
      vector_bank_pipe <= {vector_bank_pipe[1:0], vec_addr[0]};
    end
  end

  assign vec_valid = vector_pipe[2];

  // RESIDUAL MACROS
  // The generator reads four bands a word: one bank at four lanes, and both
  // banks at one address at two.
  for (genvar bank = 0; bank < 2; bank++) begin : g_residual
    logic reads;
    logic writes;
    logic vector_reads;

    assign reads = residual_read && word[0] == bank[0];
    assign writes = residual_store && store_bank == bank[0];
    assign vector_reads = vec_read && (PAIR_SHIFT != 0 || vec_addr[0] == bank[0]);
    assign residual_enable[bank] = reads || writes || vector_reads;
    assign residual_write[bank] = writes;

    always_comb begin
      if (writes) begin
        residual_address[bank] = residual_store_address;
      end else if (reads) begin
        residual_address[bank] = residual_read_address;
      end else begin
        residual_address[bank] = 8'(vec_addr >> (1 - PAIR_SHIFT));
      end
    end

    logic [2:0] accesses;

    assign accesses = {reads, writes, vector_reads};

    one_residual_access: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      (accesses & (accesses - 3'd1)) == '0);
  end

  // ZERO FILL OF UNUSED REFLECTORS
  logic       zero_fill_write;
  logic [4:0] fill_reflector;
  logic [4:0] fill_word;
  logic [2:0] fill_slot;

  assign zero_fill_write = state == STATE_ZERO_FILL && fill_reflector <= endmembers;
  assign fill_slot = 3'((fill_reflector - 5'd1) >> 1);

  // REFLECTOR MACROS
  // The generator writes reflector round + 1, in the macro of the other parity.
  for (genvar macro = 0; macro < 2; macro++) begin : g_reflector
    logic update_reads;
    logic dot_reads;
    logic generator_writes;
    logic fill_writes;

    assign update_reads = update_read && update_reflector[0] == macro[0];
    assign dot_reads = dot_read && dot_reflector[0] == macro[0];
    assign generator_writes = u_write && round[0] != macro[0];
    assign fill_writes = zero_fill_write && fill_reflector[0] == macro[0];
    assign reflector_enable[macro] = update_reads || dot_reads || generator_writes || fill_writes;
    assign reflector_write[macro] = generator_writes || fill_writes;

    always_comb begin
      if (generator_writes) begin
        reflector_address[macro] = {round[3:1], u_addr};
      end else if (fill_writes) begin
        reflector_address[macro] = {fill_slot, fill_word};
      end else if (update_reads) begin
        reflector_address[macro] = update_address;
      end else begin
        reflector_address[macro] = dot_address;
      end
    end

    logic [3:0] accesses;

    assign accesses = {update_reads, dot_reads, generator_writes, fill_writes};

    one_reflector_access: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      (accesses & (accesses - 4'd1)) == '0);
  end

  assign reflector_write_data = zero_fill_write ? '0 : u_data;

  // TARGET MACRO
  assign target_enable = pass_target_read || target_store;
  assign target_write = target_store;
  assign target_address = target_store ? target_store_address : pass_target_address;

  one_target_access: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(pass_target_read && target_store));

  // EXPORT OF AN ENDMEMBER
  typedef enum logic [2:0] {
    EXPORT_HEADER,
    EXPORT_READ,
    EXPORT_WAIT,
    EXPORT_SEND,
    EXPORT_DONE
  } export_t;

  export_t    export_state;
  logic [4:0] export_word;
  logic [2:0] export_pipe;
  logic       export_read;

  assign export_read = state == STATE_EXPORT && export_state == EXPORT_READ;
  assign raw_read = pass_raw_read || export_read;
  assign raw_read_addr = export_read ? {best_slot, export_word} : {raw_slot, memory_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      export_pipe <= '0;
    end else begin
      export_pipe <= {export_pipe[1:0], export_read};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      export_state <= EXPORT_HEADER;
      export_word <= '0;
      member_valid <= 1'b0;
      member_number <= '0;
      member_energy <= '0;
      spectrum_valid <= 1'b0;
      spectrum_data <= '0;
      spectrum_last <= 1'b0;
    end else if (state != STATE_EXPORT) begin
      export_state <= EXPORT_HEADER;
      export_word <= '0;
    end else begin
      case (export_state)
        EXPORT_HEADER: begin
          if (member_valid && member_ready) begin
            member_valid <= 1'b0;
            export_state <= EXPORT_READ;
          end else begin
            member_valid <= 1'b1;
            member_number <= round + 5'd1;
            member_energy <= best_energy;
          end
        end
        EXPORT_READ: begin
          export_state <= EXPORT_WAIT;
        end
        EXPORT_WAIT: begin
          if (export_pipe[2]) begin
            spectrum_valid <= 1'b1;
            spectrum_data <= raw_read_data;
            spectrum_last <= COUNT_BITS'(export_word) == (vector_words >> PAIR_SHIFT) - 1'b1;
            export_state <= EXPORT_SEND;
          end
        end
        EXPORT_SEND: begin
          if (spectrum_ready) begin
            spectrum_valid <= 1'b0;
            spectrum_last <= 1'b0;
            export_word <= export_word + 5'd1;
            export_state <= spectrum_last ? EXPORT_DONE : EXPORT_READ;
          end
        end
        default: begin
          export_state <= EXPORT_DONE;
        end
      endcase
    end
  end

  // MODE CONTROL
  logic       target_alone;
  logic [4:0] reflector_number;
  logic [2:0] settle_count;
  logic       winner_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      reflectors_valid <= 1'b0;
      target_alone <= 1'b0;
      reflector_number <= '0;
      settle_count <= '0;
      fill_reflector <= '0;
      fill_word <= '0;
      round_next <= 1'b0;
      winner_free <= 1'b0;
      generator_start <= 1'b0;
      generator_clock_enable <= 1'b1;
    end else begin
      round_next <= 1'b0;
      winner_free <= 1'b0;
      generator_start <= 1'b0;
      case (state)
        STATE_IDLE: begin
          generator_clock_enable <= 1'b0;
          if (start_training) begin
            reflectors_valid <= 1'b0;
            target_alone <= 1'b0;
            state <= STATE_INIT_TARGET;
          end else if (reflect_target) begin
            target_alone <= 1'b1;
            state <= STATE_INIT_TARGET;
          end
        end
        STATE_INIT_TARGET: begin
          if (engine_quiet) begin
            state <= STATE_INIT_WAIT;
          end
        end
        STATE_INIT_WAIT: begin
          if (engine_quiet) begin
            reflector_number <= 5'd1;
            state <= target_alone ? STATE_REFLECT : STATE_ROUND;
          end
        end
        STATE_ROUND: begin
          if (round_ready && engine_quiet && !gather_waiting) begin
            if (best_valid && best_energy != '0) begin
              state <= STATE_WINNER;
            end else begin
              fill_reflector <= round + 5'd1;
              fill_word <= '0;
              state <= STATE_ZERO_FILL;
            end
          end
        end
        STATE_WINNER: begin
          state <= STATE_WINNER_WAIT;
        end
        STATE_WINNER_WAIT: begin
          if (engine_quiet) begin
            generator_clock_enable <= 1'b1;
            state <= STATE_GENERATE;
          end
        end
        STATE_GENERATE: begin
          generator_start <= 1'b1;
          settle_count <= 3'(SETTLE_CYCLES);
          state <= STATE_GENERATE_WAIT;
        end
        STATE_GENERATE_WAIT: begin
          if (generator_done) begin
            settle_count <= settle_count - 3'd1;
          end else if (settle_count != 3'(SETTLE_CYCLES)) begin
            if (settle_count == 3'd0) begin
              generator_clock_enable <= 1'b0;
              reflector_number <= round + 5'd1;
              state <= STATE_REFLECT;
            end else begin
              settle_count <= settle_count - 3'd1;
            end
          end
        end
        STATE_REFLECT: begin
          if (engine_quiet) begin
            state <= STATE_REFLECT_WAIT;
          end
        end
        STATE_REFLECT_WAIT: begin
          if (engine_quiet) begin
            if (!target_alone) begin
              state <= STATE_EXPORT;
            end else if (reflector_number >= endmembers) begin
              target_alone <= 1'b0;
              state <= STATE_IDLE;
            end else begin
              reflector_number <= reflector_number + 5'd1;
              state <= STATE_REFLECT;
            end
          end
        end
        STATE_EXPORT: begin
          if (export_state == EXPORT_DONE) begin
            winner_free <= 1'b1;
            state <= STATE_NEXT;
          end
        end
        STATE_ZERO_FILL: begin
          if (!zero_fill_write) begin
            winner_free <= best_valid;
            state <= STATE_NEXT;
          end else if (fill_word == 5'd31) begin
            fill_word <= '0;
            fill_reflector <= fill_reflector + 5'd1;
          end else begin
            fill_word <= fill_word + 5'd1;
          end
        end
        STATE_NEXT: begin
          round_next <= 1'b1;
          state <= STATE_NEXT_WAIT;
        end
        default: begin
          if (!training) begin
            reflectors_valid <= 1'b1;
            state <= STATE_IDLE;
          end else if (!round_next) begin
            state <= STATE_ROUND;
          end
        end
      endcase
    end
  end

  assign generator_pivot = round;
  assign generator_energy = best_energy;

  // JOB REQUESTS AND PIXEL TAKES
  logic detect_mode;

  assign detect_mode = state == STATE_IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_job_valid <= 1'b0;
      next_job_kind <= JOB_PIXELS;
      next_job_slot_a <= '0;
      next_job_slot_b <= '0;
      next_job_pair <= 1'b0;
      next_job_last_pass <= '0;
      next_job_last_kind <= KIND_NONE;
      next_job_mask <= '0;
      next_job_reflector <= '0;
      next_job_reserve <= 1'b0;
      gather_waiting <= 1'b0;
      gather_slot_a <= '0;
      pixel_take <= 1'b0;
    end else begin
      pixel_take <= take_now;
      if (start_job && advance) begin
        next_job_valid <= 1'b0;
      end

      // Pixel pairs, and a lone pixel at the end of a line
      if (take_now) begin
        next_job_kind <= JOB_PIXELS;
        next_job_last_pass <= detect_mode ? endmembers : round;
        next_job_last_kind <= detect_mode ? KIND_SCORE : KIND_ENERGY;
        next_job_mask <= detect_mode ? found : round;
        next_job_reserve <= detect_mode;
        if (gather_waiting) begin
          next_job_valid <= 1'b1;
          next_job_slot_a <= gather_slot_a;
          next_job_slot_b <= pixel_slot;
          next_job_pair <= 1'b1;
          gather_waiting <= 1'b0;
        end else if (pixel_line_end) begin
          next_job_valid <= 1'b1;
          next_job_slot_a <= pixel_slot;
          next_job_pair <= 1'b0;
        end else begin
          gather_waiting <= 1'b1;
          gather_slot_a <= pixel_slot;
        end
      end

      // Jobs of the training and target work
      if (state == STATE_INIT_TARGET && engine_quiet) begin
        next_job_valid <= 1'b1;
        next_job_kind <= JOB_TARGET_INIT;
        next_job_pair <= 1'b0;
        next_job_last_pass <= 5'd1;
        next_job_last_kind <= KIND_NONE;
        next_job_reserve <= 1'b0;
      end
      if (state == STATE_REFLECT && engine_quiet) begin
        next_job_valid <= 1'b1;
        next_job_kind <= JOB_TARGET_REFLECT;
        next_job_pair <= 1'b0;
        next_job_last_pass <= 5'd1;
        next_job_last_kind <= KIND_NONE;
        next_job_reflector <= reflector_number;
        next_job_reserve <= 1'b0;
      end
      if (state == STATE_WINNER) begin
        next_job_valid <= 1'b1;
        next_job_kind <= JOB_PIXELS;
        next_job_slot_a <= best_slot;
        next_job_pair <= 1'b0;
        next_job_last_pass <= round;
        next_job_last_kind <= KIND_ENERGY;
        next_job_mask <= round;
        next_job_reserve <= 1'b0;
      end
    end
  end

  // RAW TARGET READ DONE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_raw_read_done <= 1'b0;
    end else begin
      target_raw_read_done <= at_pass_end && job_kind == JOB_TARGET_INIT && pass_index == 5'd0 && !pass_phase;
    end
  end

  // SLOT RELEASE
  // In detection a slot is free once pass 0 has read it; in training the
  // tracker frees losers and the winner goes after its export.
  logic       pass_free;
  logic [2:0] pass_free_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_free <= 1'b0;
      pass_free_slot <= '0;
    end else begin
      pass_free <= at_pass_end && present && job_kind == JOB_PIXELS && pass_index == 5'd0 && job_last_kind == KIND_SCORE;
      pass_free_slot <= raw_slot;
    end
  end

  always_comb begin
    slot_free = 1'b1;
    if (tracker_slot_free) begin
      slot_free_id = tracker_slot_free_id;
    end else if (pass_free) begin
      slot_free_id = pass_free_slot;
    end else begin
      slot_free = winner_free;
      slot_free_id = best_slot;
    end
  end

  logic [2:0] releases;

  assign releases = {tracker_slot_free, pass_free, winner_free};

  one_slot_release: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (releases & (releases - 3'd1)) == '0);

  // RESULTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
      score_value <= '0;
      energy_valid <= 1'b0;
      energy_value <= '0;
      energy_slot <= '0;
    end else begin
      score_valid <= result_valid && result_kind == KIND_SCORE;
      score_value <= result_score;
      energy_valid <= result_valid && result_kind == KIND_ENERGY && state == STATE_ROUND;
      energy_value <= result_energy;
      energy_slot <= result_slot;
    end
  end

  replay_pixels_in_training: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !take_now || pixel_replay == (state == STATE_ROUND));

  generator_started_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !generator_start || !generator_busy);

  work_only_at_copy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(start_training || reflect_target) || (apply_copy && state == STATE_IDLE));

  // IDLE FOR AN APPLY
  assign engine_idle = state == STATE_IDLE && engine_quiet && !gather_waiting && !pixel_avail && !pixel_take;

  // CHECKS
  pass_length_legal: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    pass_length >= COUNT_BITS'(P_MIN) && !pass_length[0]);

  even_pass_start: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !advance || cycle_odd);

endmodule
