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

  // CONFIGURATION
  input  logic [7:0]  bands,
  input  logic        reflectors_valid,
  input  logic        apply_pending,
  output logic        at_line_start,

  // PIXEL QUEUE
  output logic        pixel_avail,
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

  assign pixel_ready = 1'b0;
  assign at_line_start = 1'b1;
  assign pixel_avail = 1'b0;
  assign pixel_slot = '0;
  assign pixel_replay = 1'b0;
  assign pixel_line_end = 1'b0;
  assign raw_read_data = raw_mem_read_data;
  assign segment_end = 1'b0;
  assign segment_pixels = '0;
  assign line_closed = 1'b0;
  assign line_pixels = '0;
  assign line_scored = 1'b0;
  assign line_partial = 1'b0;
  assign raw_mem_enable = raw_read;
  assign raw_mem_write = 1'b0;
  assign raw_mem_address = raw_read_addr;
  assign raw_mem_write_data = '0;

endmodule
