package fhc_pkg;

  // engine width: 24 values a PRB are taken LANES at a time
  localparam int LANES = 8;
  localparam int PARTS = 24 / LANES;

  // elaboration stops on any other lane count, because two enumerators then share one value
  typedef enum logic [1:0] {
    LANES_SUPPORTED   = 2'd0,
    LANES_UNSUPPORTED = (LANES == 8 || LANES == 12) ? 2'd1 : 2'd0
  } lanes_check_e;

  // stream geometry
  localparam int BEAT_BYTES    = 32;
  localparam int BEAT_BITS     = 256;
  localparam int RING_BEATS    = 512;
  localparam int FRAME_BEATS   = 256;
  localparam int MIN_FRAME     = 60;

  // At 12 lanes a frame of four 16-bit PRBs (8 beats) lasts 8 cycles. The ingress FIFO then holds the next
  // frame's first beat while the frame before is still whole, so that its lookups end before its first part is
  // due, the parser sees and pops four beats a cycle, and it ends a frame from the check of its last section.
  // The output buffer's write FIFO is deeper there for runs of beats, and its record FIFO for the 32 short frames
  // that can be written while a frame of 256 beats drains.
  localparam int INGRESS_DEPTH       = (LANES == 12) ? 16 : 8;
  localparam int INGRESS_COUNT_BITS  = $clog2(INGRESS_DEPTH + 1);
  localparam int PARSER_BEATS        = (LANES == 12) ? 4 : 2;
  localparam int PARSER_ADVANCE_BITS = $clog2(PARSER_BEATS + 1);
  localparam bit EARLY_FRAME_END     = LANES == 12;
  localparam int WFIFO_DEPTH         = (LANES == 12) ? 16 : 8;
  localparam int RECORD_DEPTH        = (LANES == 12) ? 64 : 32;

  // The output buffer keeps one record free for each header FIFO entry and one more.
  localparam int HEADER_DEPTH = 4;

  localparam logic [15:0] ETHERTYPE_ECPRI = 16'hAEFE;
  localparam logic [15:0] ETHERTYPE_VLAN  = 16'h8100;
  localparam logic [15:0] ETHERTYPE_STAG  = 16'h88A8;

  // flow entry fields
  localparam int FLOW_VALID       = 0;
  localparam int FLOW_ACTION_LSB  = 1;
  localparam int FLOW_WIDTH_LSB   = 4;
  localparam int FLOW_DYNAMIC     = 8;
  localparam int FLOW_BASE_LSB    = 16;
  localparam int FLOW_CARRIER_LSB = 32;

  localparam logic [1:0] ACTION_PASS       = 2'd0;
  localparam logic [1:0] ACTION_EXPAND     = 2'd1;
  localparam logic [1:0] ACTION_RECOMPRESS = 2'd2;

  // section entry fields
  localparam int SEC_VALID         = 0;
  localparam int SEC_WIDTH_LSB     = 4;
  localparam int SEC_METHOD_LSB    = 8;
  localparam int SEC_OVERRIDE      = 12;
  localparam int SEC_OUT_WIDTH_LSB = 16;

  // discard causes, in the order of precedence after malformed
  typedef enum logic [3:0] {
    CAUSE_NONE            = 4'd0,
    CAUSE_MALFORMED       = 4'd1,
    CAUSE_TRUNCATED       = 4'd2,
    CAUSE_NO_FLOW         = 4'd3,
    CAUSE_CONCATENATED    = 4'd4,
    CAUSE_OVERRUN         = 4'd5,
    CAUSE_SECTION_INVALID = 4'd6,
    CAUSE_METHOD          = 4'd7,
    CAUSE_OVERSIZE        = 4'd8
  } cause_e;

  typedef enum logic [1:0] {
    CLASS_TRANSFORM = 2'd0,
    CLASS_PASS      = 2'd1,
    CLASS_DROP      = 2'd2
  } frame_class_e;

  typedef enum logic [1:0] {
    DESC_FRAME   = 2'd0,
    DESC_SECTION = 2'd1,
    DESC_END     = 2'd2
  } desc_kind_e;

  // parser to unpacker, one entry a frame start, a section or a frame end
  typedef struct packed {
    desc_kind_e   kind;
    frame_class_e frame_class;
    logic         vlan;
    logic         check_length;
    logic [16:0]  message_end;
    logic [47:0]  section_header;
    logic         dynamic;
    logic [8:0]   prb_count;
    logic         in_method;
    logic [4:0]   in_width;
    logic         out_method;
    logic [4:0]   out_width;
    logic         last;
    cause_e       cause;
  } desc_t;

  // frame header bytes 0 to 29, byte 0 in bits 239:232
  typedef logic [239:0] frame_header_t;

  typedef enum logic [1:0] {
    TOKEN_NONE   = 2'd0,
    TOKEN_PART   = 2'd1,
    TOKEN_HEADER = 2'd2,
    TOKEN_END    = 2'd3
  } token_kind_e;

  // sideband that travels with each part through the lanes
  typedef struct packed {
    token_kind_e kind;
    logic        frame_start;
    logic        vlan;
    logic        section_start;
    logic        dynamic;
    logic [47:0] section_header;
    logic [1:0]  part;
    logic        in_method;
    logic [4:0]  in_width;
    logic [3:0]  exponent;
    logic        out_method;
    logic [4:0]  out_width;
    logic        frame_end;
    cause_e      cause;
  } token_t;

  typedef logic [LANES-1:0][15:0] lane_values_t;

  // a beat in stream order holds byte 0 in bits 255:248, so stream bit i is bit 255-i
  function automatic logic [255:0] to_stream(input logic [255:0] tdata);
    logic [255:0] stream;
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      stream[255 - 8 * byte_index -: 8] = tdata[8 * byte_index +: 8];
    end
    return stream;
  endfunction

endpackage
