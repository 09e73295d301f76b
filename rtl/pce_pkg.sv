// Lehigh-PCE package

package pce_pkg;

  // size and schedule
  localparam int M = 4;
  localparam int PAIR_CYCLES = 12 / M;
  localparam int SLOT_CYCLES = 389;
  localparam int ROW_CYCLES = 34;

  // batch and bank layout
  localparam int TONES_PER_BATCH = 16;
  localparam int BEATS_PER_TONE = 32;
  localparam int WORDS_PER_TONE = 13;
  localparam int HALVES_PER_TONE = 26;

  // link tag kinds
  localparam logic [1:0] KIND_PIVOT = 2'd1;
  localparam logic [1:0] KIND_ROW = 2'd2;
  localparam logic [1:0] KIND_VECTOR = 2'd3;

  // link tag: kind, bank, tone in batch, row or column index
  typedef struct packed {
    logic [1:0] kind;
    logic bank;
    logic [3:0] tone;
    logic [2:0] index;
  } link_tag_t;

  // result tag: bank, tone in batch, half-word index 0..25
  typedef struct packed {
    logic bank;
    logic [3:0] tone;
    logic [4:0] half;
  } result_tag_t;

  // half-word index of the tone flags in every tile
  localparam logic [4:0] FLAGS_HALF = 5'd25;

endpackage
