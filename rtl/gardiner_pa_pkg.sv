// ----------------------------------------------------------------------------
// gardiner_pa_pkg.sv : shared sizes and types of the assembler
// ----------------------------------------------------------------------------

package gardiner_pa_pkg;

  // ---------------------------------------------------------------- sizes
  parameter int LANES          = 3;
  parameter int SETS           = 16;
  parameter int WAYS           = 4;
  parameter int SLOTS          = SETS * WAYS;
  parameter int BANKS          = 8;
  parameter int FILLS          = 8;
  parameter int QUEUE_DEPTH    = 64;
  parameter int RING_BEATS     = 128;
  parameter int BLOCK_BITS     = 32;
  parameter int TAG_BITS       = 28;
  parameter int PRIM_BITS      = 24;
  parameter int VERTEX_BITS    = 128;
  parameter int PACKET_BITS    = 416;
  parameter int OUTPUT_PACKETS = 5;

  // ---------------------------------------------------------------- packet flags
  parameter int FLAG_LAST         = 0;
  parameter int FLAG_EMPTY        = 1;
  parameter int FLAG_VERTEX_ERROR = 2;
  parameter int FLAG_STREAM_ERROR = 3;

  // ---------------------------------------------------------------- record kinds
  typedef enum logic [3:0] {
    KIND_END   = 4'd0,
    KIND_LIST  = 4'd1,
    KIND_STRIP = 4'd2,
    KIND_BLOCK = 4'd3,
    KIND_PRIM  = 4'd4
  } record_kind_t;

  // ---------------------------------------------------------------- rebuilder to lookup
  typedef struct packed {
    logic [BLOCK_BITS-1:0] block;
    logic [3:0]            offset;
    logic                  reuse;
  } vertex_ref_t;

  typedef struct packed {
    logic                  tile_end;
    vertex_ref_t [2:0]     vertex;
    logic [PRIM_BITS-1:0]  prim_id;
    logic [15:0]           tile_id;
    logic                  empty;
    logic                  stream_error;
  } item_t;

  // ---------------------------------------------------------------- decoder to rebuilder
  parameter int RECORD_DELTAS = 18;
  parameter int DELTA_BITS    = 16;

  // kind is LIST, STRIP or END, where END also stands for a tile cut short
  // (stream_error) and for an empty list. BLOCK and PRIM records are folded
  // into the next record: set_position loads block and offset, set_prim loads
  // value, before its deltas. Without set_position, block is the tile's start
  // block. aux holds the STRIP mask or the LIST steps (triangle t in
  // [4t+3:4t]); an END record carries its tile ID in value[15:0].
  typedef struct packed {
    logic                                     first;
    record_kind_t                             kind;
    logic                                     stream_error;
    logic                                     set_position;
    logic                                     set_prim;
    logic [3:0]                               count;
    logic [15:0]                              aux;
    logic [RECORD_DELTAS-1:0][DELTA_BITS-1:0] delta;
    logic [BLOCK_BITS-1:0]                    block;
    logic [3:0]                               offset;
    logic [PRIM_BITS-1:0]                     value;
  } record_t;

  // ---------------------------------------------------------------- lookup to pending queue
  // A tile end carries its tile ID in prim_id[15:0].
  typedef struct packed {
    logic                  tile_end;
    logic                  empty;
    logic                  stream_error;
    logic [2:0]            reuse;
    logic [2:0][5:0]       slot;
    logic [2:0][3:0]       offset;
    logic [PRIM_BITS-1:0]  prim_id;
  } queue_entry_t;

  // ---------------------------------------------------------------- queue head to output
  typedef struct packed {
    logic                  last;
    logic                  tile_end;
    logic                  empty;
    logic                  stream_error;
    logic [2:0]            reuse;
    logic [2:0]            read;
    logic [2:0]            error;
    logic [PRIM_BITS-1:0]  prim_id;
  } issue_t;

endpackage
