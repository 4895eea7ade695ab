// Pixel stream unpacker that fills raw-memory slots and queues complete pixels.
module pixel_buffer (
  input  logic        clk,
  input  logic        rst_n,

  // PIXEL STREAM
  input  logic [63:0] pixel_data,
  input  logic        pixel_valid,
  input  logic        pixel_last,
  output logic        pixel_ready,
  input  logic        replay_ack,
  input  logic        replay_req,

  // CONFIGURATION
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  bands,                  // multiple of four
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        reflectors_valid,
  input  logic        apply_pending,
  input  logic        training,
  output logic        at_line_start,          // stopped at a line boundary with every beat written

  // PIXEL QUEUE
  output logic        pixel_avail,
  output logic        pixel_pair,             // two complete pixels are queued
  output logic [2:0]  pixel_slot,
  output logic        pixel_replay,
  output logic        pixel_line_end,
  input  logic        pixel_take,
  input  logic        slot_free,
  input  logic [2:0]  slot_free_id,

  // ENGINE READ PORT
  input  logic        raw_read,
  input  logic [7:0]  raw_read_addr,
  output logic [63:0] raw_read_data,

  // SEGMENTS AND LINES
  output logic        segment_end,
  output logic [15:0] segment_pixels,
  output logic        line_closed,
  output logic [15:0] line_pixels,
  output logic        line_scored,
  output logic        line_partial,
  input  logic        line_room,

  // RAW MEMORY
  output logic        raw_mem_enable,
  output logic        raw_mem_write,
  output logic [7:0]  raw_mem_address,
  output logic [63:0] raw_mem_write_data,
  input  logic [63:0] raw_mem_read_data
);

  // LINE STATE
  logic        synced;                        // a pixel_last has been seen since reset
  logic        in_line;
  logic        line_replay;
  logic        line_store;                    // beats of this line go into slots
  logic [15:0] line_count;                    // complete pixels so far
  logic [4:0]  beat_index;
  logic [2:0]  write_slot;
  logic        segment_done;                  // segment ended, replay_ack not yet dropped
  logic [7:0]  free_slots;

  logic        accept;
  logic        requested;
  logic        keep;
  logic        first_of_line;
  logic        beat_store;
  logic        beat_replay;
  logic        pixel_first;
  logic        pixel_complete;
  logic        partial_end;
  logic [5:0]  words;
  logic [2:0]  alloc_slot;
  logic [2:0]  beat_slot;
  logic        alloc;
  logic        partial_free;
  logic        write_push;
  logic        queue_push;
  logic        mark_tail;
  logic [15:0] complete_count;

  assign words = bands[7:2];
  assign accept = pixel_valid & pixel_ready;
  // After a reset, live beats up to the first pixel_last are dropped, but a
  // segment that training asked for is kept, since it starts at a line boundary.
  assign requested = replay_ack & replay_req;
  assign keep = accept & (synced | requested);
  assign first_of_line = !in_line;
  assign beat_store = first_of_line ? (replay_ack | reflectors_valid) : line_store;
  assign beat_replay = first_of_line ? replay_ack : line_replay;
  assign pixel_first = (beat_index == 5'd0);
  assign pixel_complete = ({1'b0, beat_index} == words - 6'd1);
  assign partial_end = pixel_last & !pixel_complete;
  assign complete_count = line_count + {15'd0, pixel_complete};

  always_comb begin
    alloc_slot = 3'd0;
    for (int slot = 7; slot >= 0; slot--) begin
      if (free_slots[slot]) begin
        alloc_slot = 3'(slot);
      end
    end
  end

  assign beat_slot = pixel_first ? alloc_slot : write_slot;
  assign alloc = keep & beat_store & pixel_first & !partial_end;
  assign partial_free = keep & beat_store & partial_end & !pixel_first;
  assign write_push = keep & beat_store & !partial_end;
  assign queue_push = keep & beat_store & pixel_complete;
  assign mark_tail = keep & beat_store & partial_end & (line_count != 16'd0);

  // NEXT STATE
  logic        synced_next;
  logic        in_line_next;
  logic        line_store_next;
  logic [15:0] line_count_next;
  logic [4:0]  beat_index_next;
  logic        segment_done_next;
  logic [7:0]  free_slots_next;

  always_comb begin
    synced_next = synced | (accept & pixel_last);
    in_line_next = in_line;
    line_store_next = line_store;
    line_count_next = line_count;
    beat_index_next = beat_index;
    if (keep) begin
      in_line_next = !pixel_last;
      line_store_next = beat_store;
      line_count_next = pixel_last ? 16'd0 : complete_count;
      beat_index_next = (pixel_last | pixel_complete) ? 5'd0 : beat_index + 5'd1;
    end
  end

  assign segment_done_next = replay_ack & (segment_done | (keep & pixel_last & beat_replay));

  always_comb begin
    free_slots_next = free_slots;
    if (alloc) begin
      free_slots_next[alloc_slot] = 1'b0;
    end
    if (partial_free) begin
      free_slots_next[write_slot] = 1'b1;
    end
    if (slot_free) begin
      free_slots_next[slot_free_id] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      in_line <= 1'b0;
      line_replay <= 1'b0;
      line_store <= 1'b0;
      line_count <= '0;
      beat_index <= '0;
      write_slot <= '0;
      segment_done <= 1'b0;
      free_slots <= '1;
    end else begin
      synced <= synced_next;
      in_line <= in_line_next;
      line_store <= line_store_next;
      line_count <= line_count_next;
      beat_index <= beat_index_next;
      segment_done <= segment_done_next;
      free_slots <= free_slots_next;
      if (keep & first_of_line) begin
        line_replay <= replay_ack;
      end
      if (alloc) begin
        write_slot <= alloc_slot;
      end
    end
  end

  // LINE AND SEGMENT RECORDS
  logic line_close;

  assign line_close = keep & pixel_last & !beat_replay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_closed <= 1'b0;
      line_pixels <= '0;
      line_scored <= 1'b0;
      line_partial <= 1'b0;
      segment_end <= 1'b0;
      segment_pixels <= '0;
    end else begin
      line_closed <= line_close;
      segment_end <= keep & pixel_last & beat_replay;
      if (keep & pixel_last) begin
        line_pixels <= complete_count;
        line_scored <= beat_store;
        line_partial <= partial_end;
        segment_pixels <= complete_count;
      end
    end
  end

  // WRITE BUFFER
  // Beats wait here while the engine reads the raw memory, so that
  // pixel_ready can be decided from the buffer fill a cycle ahead.
  logic [7:0]  buffer_address [2];
  logic [63:0] buffer_data [2];
  logic        buffer_commit [2];               // last beat of a complete pixel
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_count_next;
  logic        drain;
  logic [7:0]  push_address;
  logic        push_index;

  assign push_address = {beat_slot, beat_index};
  assign drain = (buffer_count != 2'd0) & !raw_read;
  assign buffer_count_next = buffer_count + {1'b0, write_push} - {1'b0, drain};
  assign push_index = buffer_count_next[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= '0;
    end else begin
      buffer_count <= buffer_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (drain) begin
      buffer_address[0] <= buffer_address[1];
      buffer_data[0] <= buffer_data[1];
      buffer_commit[0] <= buffer_commit[1];
    end
    if (write_push) begin
      buffer_address[push_index] <= push_address;
      buffer_data[push_index] <= pixel_data;
      buffer_commit[push_index] <= pixel_complete;
    end
  end

  // RAW MEMORY PORT
  // Engine reads go straight to the macro and win the port, so the read
  // data returns one cycle after raw_read as the engine expects.
  assign raw_mem_enable = raw_read | (buffer_count != 2'd0);
  assign raw_mem_write = !raw_read & (buffer_count != 2'd0);
  assign raw_mem_address = raw_read ? raw_read_addr : buffer_address[0];
  assign raw_mem_write_data = buffer_data[0];
  assign raw_read_data = raw_mem_read_data;

  // PIXEL QUEUE
  logic [2:0] queue_slot [8];
  logic       queue_replay [8];
  logic       queue_line_end [8];
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [3:0] committed;                         // queued pixels whose beats are all written
  logic       commit;
  logic       take;

  assign commit = drain & buffer_commit[0];
  assign take = pixel_take & (committed != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      committed <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (take) begin
        queue_head <= queue_head + 3'd1;
      end
      committed <= committed + {3'd0, commit} - {3'd0, take};
    end
  end

  // A partial pixel at a line end makes the pixel before it the line's last.
  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_slot[queue_tail] <= beat_slot;
      queue_replay[queue_tail] <= beat_replay;
      queue_line_end[queue_tail] <= pixel_last;
    end
    if (mark_tail) begin
      queue_line_end[queue_tail - 3'd1] <= 1'b1;
    end
  end

  assign pixel_avail = (committed != 4'd0);
  assign pixel_pair = (committed >= 4'd2);
  assign pixel_slot = queue_slot[queue_head];
  assign pixel_replay = queue_replay[queue_head];
  assign pixel_line_end = queue_line_end[queue_head];

  // READY
  // A live line end costs one idle cycle, so that line_room has seen the
  // record of the line before the next one can close. A pending apply holds
  // live lines back only outside a training: the copy has to wait for the
  // training's end anyway, and the training needs the controller to finish
  // its live line before it can send the next segment. An unpacker that is
  // still dropping beats after a reset stands at a line start.
  logic need_slot;
  logic slot_ok;
  logic replay_window;
  logic apply_hold;
  logic live_ok;
  logic ready_next;

  assign need_slot = (beat_index_next == 5'd0) & (in_line_next ? line_store_next : 1'b1);
  assign slot_ok = !need_slot | (free_slots_next != 8'd0);
  assign replay_window = replay_ack & !segment_done_next;
  assign apply_hold = apply_pending & !training & !in_line_next;
  assign live_ok = !apply_hold & line_room & !line_close;
  assign ready_next = (buffer_count_next != 2'd2) & slot_ok & (replay_window | live_ok);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_ready <= 1'b0;
      at_line_start <= 1'b0;
    end else begin
      pixel_ready <= ready_next;
      at_line_start <= !in_line_next & (buffer_count_next == 2'd0) & !ready_next;
    end
  end

endmodule
