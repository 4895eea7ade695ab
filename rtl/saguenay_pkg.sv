// Shared sizes, codes and pipeline stages of the Saguenay-OSP engine.
package saguenay_pkg;

  // SIZES
  localparam int WORD_BANDS     = 4;    // bands in one memory word
  localparam int MAX_WORDS      = 32;   // words of a 128-band vector
  localparam int SUM_WIDTH      = 44;
  localparam int ROW_WIDTH      = 48;   // carry-save rows, wide enough for four energy products

  // SOURCES OF A LANE OPERAND
  localparam logic [1:0] SOURCE_RESIDUAL = 2'd0;  // s24 on Q7
  localparam logic [1:0] SOURCE_SAMPLE   = 2'd1;  // u12 in a 16-bit field
  localparam logic [1:0] SOURCE_TARGET   = 2'd2;  // reflected target, s16 at half scale

  // KINDS OF A PASS SUM
  localparam logic [1:0] KIND_NONE    = 2'd0;
  localparam logic [1:0] KIND_REFLECT = 2'd1;     // s on Q22
  localparam logic [1:0] KIND_ENERGY  = 2'd2;     // E on Q12
  localparam logic [1:0] KIND_SCORE   = 2'd3;     // score on Q6

  // PIPELINE STAGES
  // Counted in cycles from the one in which the sequencer issues a word.
  localparam int READ_PIN_STAGE    = 1;
  localparam int READ_DATA_STAGE   = 3;
  localparam int WRITE_ISSUE_STAGE = 7;
  localparam int WRITE_PIN_STAGE   = 8;
  localparam int LANE_ROWS_STAGE   = 8;
  localparam int SUM_STAGE         = 11;
  localparam int RESULT_STAGE      = SUM_STAGE + 1;

  // Residual writes trail their reads by an odd count, so that with even pass
  // starts a read and a write never meet on one bank.
  localparam int WRITE_DELAY = WRITE_PIN_STAGE - READ_PIN_STAGE;

  // The s of a pass is loaded into the lanes in the read-data stage of the
  // next pass of the same pixel, one pass of the partner later.
  localparam int P_MIN_RAW = RESULT_STAGE - READ_DATA_STAGE - 1;
  localparam int P_MIN     = P_MIN_RAW + (P_MIN_RAW % 2);

endpackage
