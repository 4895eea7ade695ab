// Saguenay-OSP target detector: Householder-QR orthogonal subspace projection.
module saguenay
  import saguenay_pkg::*;
#(
`ifdef SAGUENAY_LANES
  parameter int LANES = `SAGUENAY_LANES
`else
  parameter int LANES = 4
`endif
) (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // REGISTER RING
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  // PIXEL STREAM AND REPLAY
  input  logic [63:0] pixel_data,
  input  logic        pixel_valid,
  input  logic        pixel_last,
  output logic        pixel_ready,
  output logic        replay_req,
  input  logic        replay_ack,

  // RESULT STREAM
  output logic [63:0] result_data,
  output logic        result_valid,
  output logic        result_last,
  input  logic        result_ready,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,          // stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  initial begin
    assert (LANES == 2 || LANES == 4)
      else $error("LANES must be 2 or 4");
  end

  // Chains are stitched after placement
  assign scan_out = '0;

  // CORE RESET
  logic core_rst_n;

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  // RING STATION
  logic [7:0]  bands;
  logic [4:0]  endmembers;
  logic [15:0] segment;
  logic [31:0] threshold;
  logic        apply_pending;
  logic        at_line_start;
  logic        engine_idle;
  logic        apply_copy;
  logic        start_training;
  logic        reflect_target;
  logic        training;
  logic        reflectors_valid;
  logic [4:0]  found;
  logic        segment_error;
  logic        target_raw_read_done;
  logic        ring_target_req;
  logic        ring_target_write;
  logic [4:0]  ring_target_word;
  logic [1:0]  ring_target_lane;
  logic [15:0] ring_target_wdata;
  logic        ring_target_gnt;
  logic [15:0] ring_target_rdata;

  ring_station u_ring_station (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .rst_n_raw            (rst_n),
    .ring_clk             (ring_clk),
    .ring_rst_n_raw       (ring_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .ring_in_data         (ring_in_data),
    .ring_in_valid        (ring_in_valid),
    .ring_out_data        (ring_out_data),
    .ring_out_valid       (ring_out_valid),
    .bands                (bands),
    .endmembers           (endmembers),
    .segment              (segment),
    .threshold            (threshold),
    .apply_pending        (apply_pending),
    .at_line_start        (at_line_start),
    .engine_idle          (engine_idle),
    .apply_copy           (apply_copy),
    .start_training       (start_training),
    .reflect_target       (reflect_target),
    .training             (training),
    .reflectors_valid     (reflectors_valid),
    .found                (found),
    .segment_error        (segment_error),
    .target_raw_read_done (target_raw_read_done),
    .target_req           (ring_target_req),
    .target_write         (ring_target_write),
    .target_word          (ring_target_word),
    .target_lane          (ring_target_lane),
    .target_wdata         (ring_target_wdata),
    .target_gnt           (ring_target_gnt),
    .target_rdata         (ring_target_rdata)
  );

  // PIXEL BUFFER
  logic        pixel_avail;
  logic        pixel_pair;
  logic [2:0]  pixel_slot;
  logic        pixel_replay;
  logic        pixel_line_end;
  logic        pixel_take;
  logic        slot_free;
  logic [2:0]  slot_free_id;
  logic        raw_read;
  logic [7:0]  raw_read_addr;
  logic [63:0] raw_read_data;
  logic        segment_end;
  logic [15:0] segment_pixels;
  logic        line_closed;
  logic [15:0] line_pixels;
  logic        line_scored;
  logic        line_partial;
  logic        line_room;
  logic        raw_mem_enable;
  logic        raw_mem_write;
  logic [7:0]  raw_mem_address;
  logic [63:0] raw_mem_write_data;
  logic [63:0] raw_mem_read_data;
  logic [63:0] raw_data_reg;

  pixel_buffer u_pixel_buffer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .pixel_data         (pixel_data),
    .pixel_valid        (pixel_valid),
    .pixel_last         (pixel_last),
    .pixel_ready        (pixel_ready),
    .replay_ack         (replay_ack),
    .replay_req         (replay_req),
    .bands              (bands),
    .reflectors_valid   (reflectors_valid),
    .apply_pending      (apply_pending),
    .training           (training),
    .at_line_start      (at_line_start),
    .pixel_avail        (pixel_avail),
    .pixel_pair         (pixel_pair),
    .pixel_slot         (pixel_slot),
    .pixel_replay       (pixel_replay),
    .pixel_line_end     (pixel_line_end),
    .pixel_take         (pixel_take),
    .slot_free          (slot_free),
    .slot_free_id       (slot_free_id),
    .raw_read           (raw_read),
    .raw_read_addr      (raw_read_addr),
    .raw_read_data      (raw_read_data),
    .segment_end        (segment_end),
    .segment_pixels     (segment_pixels),
    .line_closed        (line_closed),
    .line_pixels        (line_pixels),
    .line_scored        (line_scored),
    .line_partial       (line_partial),
    .line_room          (line_room),
    .raw_mem_enable     (raw_mem_enable),
    .raw_mem_write      (raw_mem_write),
    .raw_mem_address    (raw_mem_address),
    .raw_mem_write_data (raw_mem_write_data),
    .raw_mem_read_data  (raw_mem_read_data)
  );

  // RESULT PACKER
  logic        score_reserve;
  logic [1:0]  score_reserve_count;
  logic        score_room;
  logic        score_valid;
  logic [31:0] score_value;
  logic        member_valid;
  logic [4:0]  member_number;
  logic [43:0] member_energy;
  logic        member_ready;
  logic        spectrum_valid;
  logic [63:0] spectrum_data;
  logic        spectrum_last;
  logic        spectrum_ready;

  result_packer u_result_packer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .threshold           (threshold),
    .score_reserve       (score_reserve),
    .score_reserve_count (score_reserve_count),
    .score_room          (score_room),
    .score_valid         (score_valid),
    .score_value         (score_value),
    .line_closed         (line_closed),
    .line_pixels         (line_pixels),
    .line_scored         (line_scored),
    .line_partial        (line_partial),
    .line_room           (line_room),
    .member_valid        (member_valid),
    .member_number       (member_number),
    .member_energy       (member_energy),
    .member_ready        (member_ready),
    .spectrum_valid      (spectrum_valid),
    .spectrum_data       (spectrum_data),
    .spectrum_last       (spectrum_last),
    .spectrum_ready      (spectrum_ready),
    .result_data         (result_data),
    .result_valid        (result_valid),
    .result_last         (result_last),
    .result_ready        (result_ready)
  );

  // TRAINING TRACKER
  logic        tracker_clk;
  logic [4:0]  round;
  logic        round_ready;
  logic        best_valid;
  logic [43:0] best_energy;
  logic [2:0]  best_slot;
  logic        round_next;
  logic        energy_valid;
  logic [43:0] energy_value;
  logic [2:0]  energy_slot;
  logic        tracker_slot_free;
  logic [2:0]  tracker_slot_free_id;

  clock_gate u_tracker_clock_gate (
    .clk       (clk),
    .enable    (training | start_training | !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (tracker_clk)
  );

  training_tracker u_tracker (
    .clk            (tracker_clk),
    .rst_n          (core_rst_n),
    .endmembers     (endmembers),
    .segment_length (segment),
    .start_training (start_training),
    .replay_req     (replay_req),
    .replay_ack     (replay_ack),
    .segment_end    (segment_end),
    .segment_pixels (segment_pixels),
    .segment_error  (segment_error),
    .energy_valid   (energy_valid),
    .energy_value   (energy_value),
    .energy_slot    (energy_slot),
    .slot_free      (tracker_slot_free),
    .slot_free_id   (tracker_slot_free_id),
    .training       (training),
    .round          (round),
    .round_ready    (round_ready),
    .best_valid     (best_valid),
    .best_energy    (best_energy),
    .best_slot      (best_slot),
    .round_next     (round_next),
    .found          (found)
  );

  // REFLECTOR GENERATOR
  logic               generator_clk;
  logic               generator_clock_enable;
  logic               generator_start;
  logic [4:0]         generator_pivot;
  logic [43:0]        generator_energy;
  logic               generator_busy;
  logic               generator_done;
  logic               vec_read;
  logic [4:0]         vec_addr;
  logic               vec_valid;
  logic [4*24-1:0]    vec_data;
  logic               u_write;
  logic [4:0]         u_addr;
  logic [63:0]        u_data;

  clock_gate u_generator_clock_gate (
    .clk       (clk),
    .enable    (generator_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (generator_clk)
  );

  reflector_generator #(
    .VEC_LATENCY (READ_DATA_STAGE),
    .P_MIN       (P_MIN)
  ) u_generator (
    .clk      (generator_clk),
    .rst_n    (core_rst_n),
    .start    (generator_start),
    .pivot    (generator_pivot),
    .bands    (bands),
    .energy   (generator_energy),
    .busy     (generator_busy),
    .done     (generator_done),
    .vec_read (vec_read),
    .vec_addr (vec_addr),
    .vec_valid(vec_valid),
    .vec_data (vec_data),
    .u_write  (u_write),
    .u_addr   (u_addr),
    .u_data   (u_data)
  );

  // PASS SEQUENCER
  logic                       result_valid_engine;
  logic [1:0]                 result_kind;
  logic [2:0]                 result_slot;
  logic [SUM_WIDTH-1:0]       result_energy;
  logic [31:0]                result_score;
  logic [1:0]                 residual_enable;
  logic [1:0]                 residual_write;
  logic [1:0][7:0]            residual_address;
  logic [1:0]                 reflector_enable;
  logic [1:0]                 reflector_write;
  logic [1:0][7:0]            reflector_address;
  logic [63:0]                reflector_write_data;
  logic                       target_enable;
  logic                       target_write;
  logic [5:0]                 target_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                       target_write_upper;   // two lanes alone
  /* verilator lint_on UNUSEDSIGNAL */
  logic                       lane_clock_enable;
  logic [1:0]                 lane_source;
  logic                       lane_sample_from_target;
  logic                       lane_residual_bank;
  logic                       lane_update_odd;
  logic                       lane_dot_odd;
  logic                       lane_dot_from_target;
  logic                       lane_load_s;
  logic                       lane_update_enable;
  logic [1:0]                 lane_dot_kind;
  logic [LANES-1:0]           lane_dot_keep;
  logic                       lane_s_context;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                       lane_held_pair;       // two lanes alone
  /* verilator lint_on UNUSEDSIGNAL */
  logic                       word_first;
  logic                       word_last;
  logic [1:0]                 word_kind;
  logic                       word_context;
  logic [2:0]                 word_slot;

  pass_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .bands                   (bands),
    .endmembers              (endmembers),
    .apply_copy              (apply_copy),
    .start_training          (start_training),
    .reflect_target          (reflect_target),
    .engine_idle             (engine_idle),
    .reflectors_valid        (reflectors_valid),
    .target_raw_read_done    (target_raw_read_done),
    .training                (training),
    .round                   (round),
    .round_ready             (round_ready),
    .best_valid              (best_valid),
    .best_energy             (best_energy),
    .best_slot               (best_slot),
    .found                   (found),
    .round_next              (round_next),
    .energy_valid            (energy_valid),
    .energy_value            (energy_value),
    .energy_slot             (energy_slot),
    .tracker_slot_free       (tracker_slot_free),
    .tracker_slot_free_id    (tracker_slot_free_id),
    .pixel_avail             (pixel_avail),
    .pixel_pair              (pixel_pair),
    .pixel_slot              (pixel_slot),
    .pixel_replay            (pixel_replay),
    .pixel_line_end          (pixel_line_end),
    .pixel_take              (pixel_take),
    .slot_free               (slot_free),
    .slot_free_id            (slot_free_id),
    .raw_read                (raw_read),
    .raw_read_addr           (raw_read_addr),
    .raw_read_data           (raw_data_reg),
    .score_reserve           (score_reserve),
    .score_reserve_count     (score_reserve_count),
    .score_room              (score_room),
    .score_valid             (score_valid),
    .score_value             (score_value),
    .member_valid            (member_valid),
    .member_number           (member_number),
    .member_energy           (member_energy),
    .member_ready            (member_ready),
    .spectrum_valid          (spectrum_valid),
    .spectrum_data           (spectrum_data),
    .spectrum_last           (spectrum_last),
    .spectrum_ready          (spectrum_ready),
    .generator_clock_enable  (generator_clock_enable),
    .generator_start         (generator_start),
    .generator_pivot         (generator_pivot),
    .generator_energy        (generator_energy),
    .generator_busy          (generator_busy),
    .generator_done          (generator_done),
    .vec_read                (vec_read),
    .vec_addr                (vec_addr),
    .vec_valid               (vec_valid),
    .u_write                 (u_write),
    .u_addr                  (u_addr),
    .u_data                  (u_data),
    .result_valid            (result_valid_engine),
    .result_kind             (result_kind),
    .result_slot             (result_slot),
    .result_energy           (result_energy),
    .result_score            (result_score),
    .residual_enable         (residual_enable),
    .residual_write          (residual_write),
    .residual_address        (residual_address),
    .reflector_enable        (reflector_enable),
    .reflector_write         (reflector_write),
    .reflector_address       (reflector_address),
    .reflector_write_data    (reflector_write_data),
    .target_enable           (target_enable),
    .target_write            (target_write),
    .target_address          (target_address),
    .target_write_upper      (target_write_upper),
    .lane_clock_enable       (lane_clock_enable),
    .lane_source             (lane_source),
    .lane_sample_from_target (lane_sample_from_target),
    .lane_residual_bank      (lane_residual_bank),
    .lane_update_odd         (lane_update_odd),
    .lane_dot_odd            (lane_dot_odd),
    .lane_dot_from_target    (lane_dot_from_target),
    .lane_load_s             (lane_load_s),
    .lane_update_enable      (lane_update_enable),
    .lane_dot_kind           (lane_dot_kind),
    .lane_dot_keep           (lane_dot_keep),
    .lane_s_context          (lane_s_context),
    .lane_held_pair          (lane_held_pair),
    .word_first              (word_first),
    .word_last               (word_last),
    .word_kind               (word_kind),
    .word_context            (word_context),
    .word_slot               (word_slot)
  );

  // REFLECTOR MEMORIES
  logic [1:0]       reflector_pin_enable;
  logic [1:0]       reflector_pin_write;
  logic [1:0][7:0]  reflector_pin_address;
  logic [63:0]      reflector_pin_data;
  logic [1:0][63:0] reflector_read_data;
  logic [1:0][63:0] reflector_data_reg;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reflector_pin_enable <= '0;
      reflector_pin_write <= '0;
    end else begin
      reflector_pin_enable <= reflector_enable;
      reflector_pin_write <= reflector_write;
    end
  end

  always_ff @(posedge clk) begin
    reflector_pin_address <= reflector_address;
    reflector_pin_data <= reflector_write_data;
    reflector_data_reg <= reflector_read_data;
  end

  sram_256x64 u_reflector_even (
    .clk        (clk),
    .enable     (reflector_pin_enable[0]),
    .write      (reflector_pin_write[0]),
    .address    (reflector_pin_address[0]),
    .write_data (reflector_pin_data),
    .write_mask ({64{1'b1}}),
    .read_data  (reflector_read_data[0])
  );

  sram_256x64 u_reflector_odd (
    .clk        (clk),
    .enable     (reflector_pin_enable[1]),
    .write      (reflector_pin_write[1]),
    .address    (reflector_pin_address[1]),
    .write_data (reflector_pin_data),
    .write_mask ({64{1'b1}}),
    .read_data  (reflector_read_data[1])
  );

  // RESIDUAL MEMORIES
  // At four lanes each bank is split over two macros, lanes 0-1 and lanes
  // 2-3, with pin registers of their own so that each set is placed at its
  // macro. At two lanes one macro holds both lanes of a bank.
  localparam int BANK_MACROS = LANES / 2;

  logic [1:0][BANK_MACROS-1:0]       residual_pin_enable;
  logic [1:0][BANK_MACROS-1:0]       residual_pin_write;
  logic [1:0][BANK_MACROS-1:0][7:0]  residual_pin_address;
  logic [BANK_MACROS-1:0][47:0]      residual_pin_data;
  logic [1:0][BANK_MACROS-1:0][47:0] residual_read_data;
  logic [1:0][BANK_MACROS-1:0][47:0] residual_data_reg;
  logic [3:0][23:0]                  lane_y;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      residual_pin_enable <= '0;
      residual_pin_write <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        residual_pin_enable[bank] <= {BANK_MACROS{residual_enable[bank]}};
        residual_pin_write[bank] <= {BANK_MACROS{residual_write[bank]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      residual_pin_address[bank] <= {BANK_MACROS{residual_address[bank]}};
    end
    for (int half = 0; half < BANK_MACROS; half++) begin
      residual_pin_data[half] <= {lane_y[2*half+1], lane_y[2*half]};
    end
    residual_data_reg <= residual_read_data;
  end

  sram_256x48 u_residual_bank0_lanes01 (
    .clk        (clk),
    .enable     (residual_pin_enable[0][0]),
    .write      (residual_pin_write[0][0]),
    .address    (residual_pin_address[0][0]),
    .write_data (residual_pin_data[0]),
    .write_mask ({48{1'b1}}),
    .read_data  (residual_read_data[0][0])
  );

  sram_256x48 u_residual_bank1_lanes01 (
    .clk        (clk),
    .enable     (residual_pin_enable[1][0]),
    .write      (residual_pin_write[1][0]),
    .address    (residual_pin_address[1][0]),
    .write_data (residual_pin_data[0]),
    .write_mask ({48{1'b1}}),
    .read_data  (residual_read_data[1][0])
  );

  // The lanes 2-3 macros exist at four lanes alone. Each generate block
  // stands in for the wrapper under the wrapper's instance name, because a
  // wrapper inside the block would rename these macros, and the floorplan
  // and the released four-lane layouts find them by name.
  if (LANES == 4) begin : u_residual_bank0_lanes23
    logic read;

    assign read = residual_pin_enable[0][1] & ~residual_pin_write[0][1];

    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (residual_pin_enable[0][1]),
      .A_WEN       (residual_pin_write[0][1]),
      .A_REN       (read),
      .A_ADDR      (residual_pin_address[0][1]),
      .A_DIN       (residual_pin_data[1]),
      .A_DLY       (1'b1),
      .A_DOUT      (residual_read_data[0][1]),
      .A_BM        ({48{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  ('0),
      .A_BIST_BM   ('0)
    );
  end

  if (LANES == 4) begin : u_residual_bank1_lanes23
    logic read;

    assign read = residual_pin_enable[1][1] & ~residual_pin_write[1][1];

    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (residual_pin_enable[1][1]),
      .A_WEN       (residual_pin_write[1][1]),
      .A_REN       (read),
      .A_ADDR      (residual_pin_address[1][1]),
      .A_DIN       (residual_pin_data[1]),
      .A_DLY       (1'b1),
      .A_DOUT      (residual_read_data[1][1]),
      .A_BM        ({48{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  ('0),
      .A_BIST_BM   ('0)
    );
  end

  // Bank choice for the lanes. The generator reads four bands a word, which
  // at two lanes are the words of both banks at one address.
  logic [BANK_MACROS-1:0][47:0] residual_word;

  assign residual_word = residual_data_reg[lane_residual_bank];

  if (LANES == 4) begin : g_vector_one_bank
    assign vec_data = {residual_word[1], residual_word[0]};
  end else begin : g_vector_both_banks
    assign vec_data = {residual_data_reg[1][0], residual_data_reg[0][0]};
  end

  // RAW PIXEL MEMORY
  logic        raw_pin_enable;
  logic        raw_pin_write;
  logic [7:0]  raw_pin_address;
  logic [63:0] raw_pin_data;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      raw_pin_enable <= 1'b0;
      raw_pin_write <= 1'b0;
    end else begin
      raw_pin_enable <= raw_mem_enable;
      raw_pin_write <= raw_mem_write;
    end
  end

  always_ff @(posedge clk) begin
    raw_pin_address <= raw_mem_address;
    raw_pin_data <= raw_mem_write_data;
    raw_data_reg <= raw_read_data;
  end

  sram_256x64 u_raw_pixels (
    .clk        (clk),
    .enable     (raw_pin_enable),
    .write      (raw_pin_write),
    .address    (raw_pin_address),
    .write_data (raw_pin_data),
    .write_mask ({64{1'b1}}),
    .read_data  (raw_mem_read_data)
  );

  // TARGET MEMORY
  // The engine has the macro whenever it asks. A ring access is taken into
  // the pin registers in a free cycle, and its grant is the cycle in which
  // the macro performs it.
  logic        target_pin_enable;
  logic        target_pin_write;
  logic [5:0]  target_pin_address;
  logic [63:0] target_pin_data;
  logic [63:0] target_pin_mask;
  logic        target_pin_ring;
  logic [1:0]  target_pin_lane;
  logic [63:0] target_read_data;
  logic [63:0] target_data_reg;
  logic        ring_capture;
  logic [63:0] target_engine_data;
  logic [63:0] target_engine_mask;

  assign ring_capture = ring_target_req && !target_enable && !target_pin_ring;
  assign ring_target_gnt = target_pin_ring;

  // Ring reads take the registered word, a cycle after the macro's output,
  // so that every read pin drives one register and nothing else.
  always_comb begin
    case (target_pin_lane)
      2'd0: ring_target_rdata = target_data_reg[15:0];
      2'd1: ring_target_rdata = target_data_reg[31:16];
      2'd2: ring_target_rdata = target_data_reg[47:32];
      default: ring_target_rdata = target_data_reg[63:48];
    endcase
  end

  // The reflected target is rounded back to s16 on its way into the macro.
  logic [LANES-1:0][15:0] target_rounded;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_target_round
    logic [24:0] biased;
    logic [16:0] rounded;

    assign biased = {lane_y[lane][23], lane_y[lane]} + {17'd0, 8'h80} - {24'd0, lane_y[lane][23]};
    assign rounded = 17'(biased >> 8);
    assign target_rounded[lane] = (rounded[16] == rounded[15]) ? rounded[15:0] : {rounded[16], {15{!rounded[16]}}};
  end

  // At two lanes every cycle writes one pair of bands, under its half of the bit mask.
  if (LANES == 4) begin : g_target_words
    assign target_engine_data = target_rounded;
    assign target_engine_mask = {64{1'b1}};
  end else begin : g_target_pairs
    assign target_engine_data = {2{target_rounded}};
    assign target_engine_mask = target_write_upper ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      target_pin_enable <= 1'b0;
      target_pin_write <= 1'b0;
      target_pin_ring <= 1'b0;
    end else begin
      target_pin_enable <= target_enable || ring_capture;
      target_pin_write <= target_enable ? target_write : ring_target_write;
      target_pin_ring <= ring_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (target_enable) begin
      target_pin_address <= target_address;
      target_pin_data <= target_engine_data;
      target_pin_mask <= target_engine_mask;
    end else begin
      target_pin_address <= {1'b0, ring_target_word};
      target_pin_data <= {4{ring_target_wdata}};
      target_pin_mask <= {48'd0, 16'hffff} << (16 * ring_target_lane);
      target_pin_lane <= ring_target_lane;
    end
    target_data_reg <= target_read_data;
  end

  sram_64x64 u_target (
    .clk        (clk),
    .enable     (target_pin_enable),
    .write      (target_pin_write),
    .address    (target_pin_address),
    .write_data (target_pin_data),
    .write_mask (target_pin_mask),
    .read_data  (target_read_data)
  );

  // LANE OPERANDS
  // At four lanes a read word serves one cycle. At two lanes it serves two:
  // the even word takes the lower pair of bands from the read-stage register,
  // and the odd word the upper pair, which a hold register took from the
  // read-stage register a cycle earlier. A ring read of the target in between
  // therefore cannot disturb it.
  logic [1:0][16*LANES-1:0] reflector_bands;
  logic [16*LANES-1:0]      raw_bands;
  logic [16*LANES-1:0]      target_bands;

  if (LANES == 4) begin : g_whole_words
    assign reflector_bands = reflector_data_reg;
    assign raw_bands = raw_data_reg;
    assign target_bands = target_data_reg;
  end else begin : g_held_pairs
    logic [1:0][31:0] reflector_hold;
    logic [31:0]      raw_hold;
    logic [31:0]      target_hold;

    always_ff @(posedge clk) begin
      for (int macro = 0; macro < 2; macro++) begin
        reflector_hold[macro] <= reflector_data_reg[macro][63:32];
      end
      raw_hold <= raw_data_reg[63:32];
      target_hold <= target_data_reg[63:32];
    end

    for (genvar macro = 0; macro < 2; macro++) begin : g_reflector
      assign reflector_bands[macro] = lane_held_pair ? reflector_hold[macro] : reflector_data_reg[macro][31:0];
    end
    assign raw_bands = lane_held_pair ? raw_hold : raw_data_reg[31:0];
    assign target_bands = lane_held_pair ? target_hold : target_data_reg[31:0];
  end

  // REFLECTION LANES
  logic [24:0]                        s_value;
  logic [2*LANES-1:0][ROW_WIDTH-1:0]  lane_rows;

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    logic        lane_clk;
    logic [15:0] sample;
    logic [15:0] update_u;
    logic [15:0] dot_operand;
    logic [15:0] even_u;
    logic [15:0] odd_u;

    assign sample = lane_sample_from_target ? target_bands[16*lane +: 16] : raw_bands[16*lane +: 16];
    assign even_u = reflector_bands[0][16*lane +: 16];
    assign odd_u = reflector_bands[1][16*lane +: 16];
    assign update_u = lane_update_odd ? odd_u : even_u;

    always_comb begin
      if (lane_dot_from_target) begin
        dot_operand = target_bands[16*lane +: 16];
      end else if (lane_dot_odd) begin
        dot_operand = odd_u;
      end else begin
        dot_operand = even_u;
      end
    end

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (lane_clock_enable | !core_rst_n),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    reflection_lane u_reflection_lane (
      .clk           (lane_clk),
      .rst_n         (core_rst_n),
      .source        (lane_source),
      .residual_data (residual_word[lane/2][24*(lane%2) +: 24]),
      .sample_data   (sample),
      .load_s        (lane_load_s),
      .update_enable (lane_update_enable),
      .s_value       (s_value),
      .update_u      (update_u),
      .dot_operand   (dot_operand),
      .dot_kind      (lane_dot_kind),
      .dot_keep      (lane_dot_keep[lane]),
      .y_out         (lane_y[lane]),
      .row_sum       (lane_rows[2*lane]),
      .row_carry     (lane_rows[2*lane+1])
    );
  end

  for (genvar lane = LANES; lane < 4; lane++) begin : g_absent_lane
    assign lane_y[lane] = '0;
  end

  // SWEEP ACCUMULATOR
  sweep_accumulator #(
    .LANES (LANES)
  ) u_accumulator (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .lane_rows     (lane_rows),
    .word_first    (word_first),
    .word_last     (word_last),
    .word_kind     (word_kind),
    .word_context  (word_context),
    .word_slot     (word_slot),
    .s_context     (lane_s_context),
    .s_value       (s_value),
    .result_valid  (result_valid_engine),
    .result_kind   (result_kind),
    .result_slot   (result_slot),
    .result_energy (result_energy),
    .result_score  (result_score)
  );

endmodule
