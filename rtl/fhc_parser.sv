module fhc_parser (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic [1:0][255:0]        parser_beat_data,
  input  logic [fhc_pkg::PARSER_BEATS-1:0] parser_beat_last,
  input  logic [1:0][5:0]          parser_beat_count,
  input  logic [15:0]              parser_beat_frame_length,
  input  logic [fhc_pkg::PARSER_BEATS-1:0] parser_beat_valid,
  input  logic                     incoming_first,
  input  logic [7:0]               incoming_index,
  output logic [fhc_pkg::PARSER_ADVANCE_BITS-1:0] parser_advance,

  output logic                     flow_req,
  output logic [7:0]               flow_index,
  input  logic [63:0]              flow_read,
  input  logic                     flow_valid,
  input  logic                     flow_busy,

  output logic                     section_req,
  output logic [8:0]               section_index,
  input  logic [63:0]              section_entry,
  input  logic                     section_valid,

  output logic                     desc_valid,
  output fhc_pkg::desc_t           desc,
  input  logic                     desc_pop,

  output logic                     header_valid,
  output fhc_pkg::frame_header_t   header,
  input  logic                     header_pop
);

  import fhc_pkg::*;

  typedef enum logic [3:0] {
    STATE_FRAME,
    STATE_HEAD,
    STATE_DECIDE,
    STATE_EXTRACT,
    STATE_REQUEST,
    STATE_WAIT,
    STATE_CHECK,
    STATE_FINISH,
    STATE_END,
    STATE_SKIP
  } state_e;

  localparam int DESC_DEPTH    = 8;
  localparam int DESC_BITS     = $bits(desc_t);
  localparam int HEADER_BITS   = $bits(frame_header_t);
  localparam int DESC_COPIES   = 2;
  localparam int HEADER_COPIES = 4;

  state_e        state;
  state_e        state_next;

  frame_header_t first_beat;
  logic [511:0]  window;
  logic          beat0_valid;
  logic          beat1_valid;
  logic          beat0_last;
  logic          beat1_last;

  // frame decode
  logic          vlan_tagged;
  logic [15:0]   ether_type;
  logic          concatenation;
  logic [7:0]    message_type;
  logic [15:0]   payload_size;
  logic          short_for_type;
  logic          short_for_flow;

  logic          vlan_q;
  logic          not_iq_q;
  logic          short_iq_q;
  logic          concatenated_q;
  logic          short_payload_q;
  logic [15:0]   payload_size_q;
  logic [16:0]   message_end;

  // flow entry fields
  logic          flow_present_q;
  logic [1:0]    action_q;
  logic [3:0]    flow_width_code_q;
  logic          dynamic_q;
  logic [8:0]    base_q;
  logic [8:0]    carrier_q;
  logic          flow_passes;
  logic          flow_present_now;
  logic [1:0]    action_now;
  logic          deciding;
  logic          run_decide;
  logic          flow_take;
  logic [63:0]   flow_entry;
  logic          skipping;
  logic          tail_now;
  logic          tail_gone;
  logic          flow_arrives;
  logic          early_lookup;
  logic [8:0]    carrier_now;
  logic [8:0]    section_base;
  logic          frame_transforms;
  cause_e        frame_cause;

  // section state
  logic [16:0]   offset_q;
  logic [16:0]   remaining_q;
  logic [16:0]   offset_after_prb_count;
  logic [17:0]   remaining_after_prb_count;
  logic [2:0]    header_length;
  logic          header_overrun;
  logic [47:0]   header_q;
  logic          header_captured;
  logic          truncated4_q;
  logic          truncated6_q;
  logic          lookup_issued;
  logic          section_ready;
  logic [8:0]    prb_count_q;
  logic [10:0]   prb_count3_q;
  logic [12:0]   prb_count9_q;
  logic [14:0]   prb_count47_q;
  logic [12:0]   width_low_term;
  logic [14:0]   width_high_term;

  logic [4:0]    window_offset;
  logic [47:0]   window_bytes;
  logic          window_ready;
  logic          capture;
  logic [5:0]    end4;
  logic [5:0]    end6;
  logic          truncated4;
  logic          truncated6;
  logic          section_truncated4;
  logic          section_truncated6;
  logic [47:0]   first_bytes;
  logic          first_truncated4;
  logic          first_truncated6;
  logic          first_ready;
  logic [47:0]   capture_bytes;

  // section entry, taken on section_valid
  logic [3:0]    in_code_select;
  logic [3:0]    in_method_select;
  logic [4:0]    in_width_select;
  logic          entry_valid_q;
  logic          entry_override_q;
  logic [3:0]    entry_out_code_q;
  logic [3:0]    in_method_q;
  logic [4:0]    in_width_q;

  // section checks
  logic [14:0]   section_bytes;
  logic [16:0]   remaining_after;
  logic          section_truncated;
  logic          section_invalid;
  logic          method_bad;
  logic          header_overrun_q;
  logic          size_overrun_q;
  logic          section_last_q;
  logic          section_error;
  logic          size_overrun_now;
  logic          section_last_now;
  logic          result_header_overrun;
  logic          result_size_overrun;
  logic          result_last;
  logic          result_error;
  logic          section_check;
  logic          entry_arriving;
  logic          pushed_early;
  logic          entry_valid_now;
  logic          entry_override_now;
  logic [3:0]    entry_out_code_now;
  logic [3:0]    in_method_now;
  logic [4:0]    in_width_now;
  logic [15:0][14:0] code_high;
  logic [15:0][14:0] code_low;
  logic [15:0][14:0] code_bytes;
  logic [15:0]   code_overrun;
  logic [15:0]   code_last;
  logic          plain_overrun;
  logic          plain_last;
  logic          early_size_overrun;
  logic          early_last;
  logic [3:0]    out_code;
  logic          out_method;
  logic [4:0]    out_width;

  // descriptor and header queues
  logic                         desc_push;
  desc_t                        desc_in;
  logic [DESC_DEPTH-1:0]        desc_clock;
  desc_t [DESC_DEPTH-1:0]       desc_entry;
  logic [2:0]                   desc_write_pointer;
  logic [3:0]                   desc_count;
  logic [3:0]                   desc_count_next;
  logic                         desc_space;
  logic                         desc_take;
  logic                         desc_more;
  logic [DESC_COPIES-1:0][DESC_DEPTH-1:0] desc_follow;
  logic [DESC_BITS-1:0]         desc_following;
  logic                         desc_head_load;
  logic                         desc_head_clock;
  logic                         header_push;
  logic [HEADER_DEPTH-1:0]      header_clock;
  frame_header_t [HEADER_DEPTH-1:0] header_entry;
  logic [1:0]                   header_write_pointer;
  logic [2:0]                   header_count;
  logic [2:0]                   header_count_next;
  logic                         header_space;
  logic                         header_take;
  logic                         header_more;
  logic [HEADER_COPIES-1:0][HEADER_DEPTH-1:0] header_follow;
  logic [HEADER_BITS-1:0]       header_following;
  logic                         header_head_load;
  logic                         header_head_clock;

  assign first_beat = parser_beat_data[0][255:16];
  assign window = {parser_beat_data[0], parser_beat_data[1]};
  assign beat0_valid = parser_beat_valid[0];
  assign beat1_valid = parser_beat_valid[1];
  assign beat0_last = parser_beat_last[0];
  assign beat1_last = parser_beat_last[1];

  // ethernet and ecpri common header
  assign vlan_tagged = (first_beat[239 - 8 * 12 -: 16] == ETHERTYPE_VLAN) | (first_beat[239 - 8 * 12 -: 16] == ETHERTYPE_STAG);
  assign ether_type = vlan_tagged ? first_beat[239 - 8 * 16 -: 16] : first_beat[239 - 8 * 12 -: 16];
  assign concatenation = vlan_tagged ? first_beat[239 - 8 * 18 - 7] : first_beat[239 - 8 * 14 - 7];
  assign message_type = vlan_tagged ? first_beat[239 - 8 * 19 -: 8] : first_beat[239 - 8 * 15 -: 8];
  assign payload_size = vlan_tagged ? first_beat[239 - 8 * 20 -: 16] : first_beat[239 - 8 * 16 -: 16];
  assign short_for_type = beat0_last & (parser_beat_frame_length < (vlan_tagged ? 16'd20 : 16'd16));
  assign short_for_flow = beat0_last & (parser_beat_frame_length < (vlan_tagged ? 16'd24 : 16'd20));

  always_ff @(posedge clk) begin
    if (state == STATE_FRAME && beat0_valid) begin
      short_payload_q <= payload_size < 16'd8;
      vlan_q <= vlan_tagged;
      not_iq_q <= short_for_type | (ether_type != ETHERTYPE_ECPRI) | (message_type != 8'd0);
      short_iq_q <= short_for_flow;
      concatenated_q <= concatenation;
      payload_size_q <= payload_size;
    end
  end

  assign message_end = 17'(payload_size_q) + (vlan_q ? 17'd22 : 17'd18);

  // flow entry
  always_ff @(posedge clk) begin
    if (flow_take) begin
      flow_present_q <= flow_entry[FLOW_VALID];
      action_q <= flow_entry[FLOW_ACTION_LSB +: 2];
      flow_width_code_q <= flow_entry[FLOW_WIDTH_LSB +: 4];
      dynamic_q <= flow_entry[FLOW_DYNAMIC];
      base_q <= flow_entry[FLOW_BASE_LSB +: 9];
      carrier_q <= flow_entry[FLOW_CARRIER_LSB +: 9];
    end
  end

  // the first section is looked up as the flow entry arrives when its header is already captured
  assign flow_arrives = (state == STATE_HEAD) & flow_ready_head & ~not_iq_q & ~short_iq_q;
  assign early_lookup = flow_arrives & frame_transforms & header_captured;

  // the frame is decided in the cycle in which its flow entry arrives, or later from the held fields
  assign flow_present_now = flow_arrives ? flow_entry[FLOW_VALID] : flow_present_q;
  assign action_now = flow_arrives ? flow_entry[FLOW_ACTION_LSB +: 2] : action_q;
  assign deciding = flow_arrives | (state == STATE_DECIDE);
  assign flow_passes = flow_present_now & (action_now == ACTION_PASS || action_now == 2'd3);
  assign frame_transforms = flow_present_now & ~flow_passes & ~concatenated_q & ~short_payload_q;

  always_comb begin
    if (!flow_present_now) begin
      frame_cause = CAUSE_NO_FLOW;
    end else if (concatenated_q) begin
      frame_cause = CAUSE_CONCATENATED;
    end else if (short_payload_q) begin
      frame_cause = CAUSE_OVERRUN;
    end else begin
      frame_cause = CAUSE_NONE;
    end
  end

  // section header window
  assign window_offset = offset_q[4:0];
  assign window_bytes = window[511 - 8 * window_offset -: 48];
  assign end4 = 6'(window_offset) + 6'd4;
  assign end6 = 6'(window_offset) + 6'd6;
  assign section_truncated4 = beat0_last ? (end4 > parser_beat_count[0])
                                         : ((end4 > 6'd32) & beat1_last & (end4 - 6'd32 > parser_beat_count[1]));
  assign section_truncated6 = beat0_last ? (end6 > parser_beat_count[0])
                                         : ((end6 > 6'd32) & beat1_last & (end6 - 6'd32 > parser_beat_count[1]));

  // The first section header is taken at its fixed place as the frame starts, from bytes 26 to 31, or 30 to 35
  // behind a tag, where the last four need the second beat or a frame that ends in the first.
  assign first_bytes = vlan_tagged ? window[511 - 8 * 30 -: 48] : window[511 - 8 * 26 -: 48];
  assign first_truncated4 = vlan_tagged ? (beat0_last | (beat1_last & (parser_beat_count[1] < 6'd2)))
                                        : (beat0_last & (parser_beat_count[0] < 6'd30));
  assign first_truncated6 = vlan_tagged ? (beat0_last | (beat1_last & (parser_beat_count[1] < 6'd4)))
                                        : (beat0_last & (parser_beat_count[0] < 6'd32));
  assign first_ready = beat0_valid & (~vlan_tagged | beat1_valid | beat0_last);

  assign window_ready = (state == STATE_FRAME)
                      ? first_ready
                      : beat0_valid & (offset_q[16:5] == '0) & ((6'(window_offset) + 6'd6 <= 6'd32) | beat1_valid | beat0_last);
  assign capture_bytes = (state == STATE_FRAME) ? first_bytes : window_bytes;
  assign truncated4 = (state == STATE_FRAME) ? first_truncated4 : section_truncated4;
  assign truncated6 = (state == STATE_FRAME) ? first_truncated6 : section_truncated6;

  assign header_length = dynamic_q ? 3'd6 : 3'd4;
  assign header_overrun = remaining_q < 17'(header_length);

  // a frame start always takes its first header, whatever the frame before left captured
  assign capture = window_ready
                 & ((state == STATE_FRAME)
                    | (~header_captured & (state == STATE_HEAD || state == STATE_DECIDE
                                           || (state == STATE_EXTRACT && !header_overrun))));

  always_ff @(posedge clk) begin
    if (capture) begin
      header_q <= capture_bytes;
      truncated4_q <= truncated4;
      truncated6_q <= truncated6;
    end
  end

  assign carrier_now = flow_arrives ? flow_entry[FLOW_CARRIER_LSB +: 9] : carrier_q;

  always_ff @(posedge clk) begin
    prb_count_q <= (header_q[23:16] == 8'd0) ? carrier_now : {1'b0, header_q[23:16]};
    prb_count3_q <= 11'(prb_count_q) + {1'b0, prb_count_q, 1'b0};
    prb_count9_q <= {1'b0, prb_count_q, 3'd0} + 13'(prb_count_q);
    prb_count47_q <= {prb_count_q, 5'd0} + {1'b0, prb_count_q, 4'd0} - 15'(prb_count_q);
    offset_after_prb_count <= offset_q + 17'(header_length) + 17'(prb_count_q);
    remaining_after_prb_count <= 18'(remaining_q) - 18'(header_length) - 18'(prb_count_q);
  end

  // every frame start looks up its flow entry before the frame class is known
  // Flow entries are looked up in frame order as each frame's first beat lands in the ingress FIFO, so that the
  // entry waits for the parser rather than the parser for the entry. A register access to the flow table goes
  // first. Every frame whose first beat is in that FIFO holds one slot, so the slots never overflow.
  typedef struct packed {
    logic       entry_valid;
    logic [1:0] action;
    logic [3:0] width_code;
    logic       dynamic;
    logic [8:0] base;
    logic [8:0] carrier;
  } flow_slot_t;

  localparam int FLOW_SLOTS = INGRESS_DEPTH;
  localparam int SLOT_BITS = $clog2(FLOW_SLOTS);

  logic [FLOW_SLOTS-1:0][7:0] flow_slot_index;
  flow_slot_t [FLOW_SLOTS-1:0] flow_slot;
  logic [FLOW_SLOTS-1:0]       flow_slot_ready;
  logic [SLOT_BITS-1:0]        flow_push_pointer;
  logic [SLOT_BITS-1:0]        flow_request_pointer;
  logic [SLOT_BITS-1:0]        flow_result_pointer;
  logic [SLOT_BITS-1:0]        flow_take_pointer;
  logic [SLOT_BITS:0]          flow_requests_waiting;
  logic                        flow_ready_head;
  logic                        flow_head_arriving;
  logic                        flow_next_arriving;
  logic [SLOT_BITS-1:0]        flow_next_pointer;
  flow_slot_t                  flow_arrival;
  flow_slot_t                  flow_head;
  flow_slot_t                  flow_head_q;
  logic                        flow_head_ready_q;

  // with no request waiting, a landing first beat asks at once, and an entry for the head slot is used as it arrives
  assign flow_req = ((flow_requests_waiting != '0) | incoming_first) & ~flow_busy;
  assign flow_index = (flow_requests_waiting != '0) ? flow_slot_index[flow_request_pointer] : incoming_index;
  assign flow_arrival.entry_valid = flow_read[FLOW_VALID];
  assign flow_arrival.action = flow_read[FLOW_ACTION_LSB +: 2];
  assign flow_arrival.width_code = flow_read[FLOW_WIDTH_LSB +: 4];
  assign flow_arrival.dynamic = flow_read[FLOW_DYNAMIC];
  assign flow_arrival.base = flow_read[FLOW_BASE_LSB +: 9];
  assign flow_arrival.carrier = flow_read[FLOW_CARRIER_LSB +: 9];

  // the head slot is held in registers, so that no slot pointer reaches the frame decision
  assign flow_next_pointer = flow_take_pointer + SLOT_BITS'(1);
  assign flow_head_arriving = flow_valid & (flow_result_pointer == flow_take_pointer);
  assign flow_next_arriving = flow_valid & (flow_result_pointer == flow_next_pointer);
  assign flow_ready_head = flow_head_ready_q | flow_head_arriving;
  assign flow_head = flow_head_ready_q ? flow_head_q : flow_arrival;

  // a frame that needs a decision always leaves STATE_HEAD, and one that is passed or dropped needs queue space
  assign flow_take = (state == STATE_HEAD) & flow_ready_head & ((~not_iq_q & ~short_iq_q) | desc_space);

  always_ff @(posedge clk) begin
    if (rst) begin
      flow_head_ready_q <= 1'b0;
    end else if (flow_take) begin
      flow_head_ready_q <= flow_slot_ready[flow_next_pointer] | flow_next_arriving;
    end else if (flow_head_arriving) begin
      flow_head_ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (flow_take) begin
      flow_head_q <= flow_next_arriving ? flow_arrival : flow_slot[flow_next_pointer];
    end else if (flow_head_arriving) begin
      flow_head_q <= flow_arrival;
    end
  end

  always_comb begin
    flow_entry = '0;
    flow_entry[FLOW_VALID] = flow_head.entry_valid;
    flow_entry[FLOW_ACTION_LSB +: 2] = flow_head.action;
    flow_entry[FLOW_WIDTH_LSB +: 4] = flow_head.width_code;
    flow_entry[FLOW_DYNAMIC] = flow_head.dynamic;
    flow_entry[FLOW_BASE_LSB +: 9] = flow_head.base;
    flow_entry[FLOW_CARRIER_LSB +: 9] = flow_head.carrier;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flow_push_pointer <= '0;
      flow_request_pointer <= '0;
      flow_result_pointer <= '0;
      flow_take_pointer <= '0;
      flow_requests_waiting <= '0;
      flow_slot_ready <= '0;
    end else begin
      flow_push_pointer <= flow_push_pointer + SLOT_BITS'(incoming_first);
      flow_request_pointer <= flow_request_pointer + SLOT_BITS'(flow_req);
      flow_result_pointer <= flow_result_pointer + SLOT_BITS'(flow_valid);
      flow_take_pointer <= flow_take_pointer + SLOT_BITS'(flow_take);
      flow_requests_waiting <= flow_requests_waiting + (SLOT_BITS + 1)'(incoming_first) - (SLOT_BITS + 1)'(flow_req);
      for (int slot = 0; slot < FLOW_SLOTS; slot++) begin
        if (flow_take && flow_take_pointer == SLOT_BITS'(slot)) begin
          flow_slot_ready[slot] <= 1'b0;
        end else if (flow_valid && flow_result_pointer == SLOT_BITS'(slot)) begin
          flow_slot_ready[slot] <= 1'b1;
        end
      end
    end
  end

  for (genvar slot = 0; slot < FLOW_SLOTS; slot++) begin : flow_queue
    always_ff @(posedge clk) begin
      if (incoming_first && flow_push_pointer == SLOT_BITS'(slot)) begin
        flow_slot_index[slot] <= incoming_index;
      end
      if (flow_valid && flow_result_pointer == SLOT_BITS'(slot)) begin
        flow_slot[slot] <= flow_arrival;
      end
    end
  end


  // the first section is looked up while its frame descriptor waits
  assign section_req = (state == STATE_REQUEST)
                     | early_lookup
                     | (deciding & ~flow_arrives & frame_transforms & header_captured & ~lookup_issued);
  assign section_base = flow_arrives ? flow_entry[FLOW_BASE_LSB +: 9] : base_q;
  assign section_index = section_base + header_q[44:36];

  assign in_code_select = dynamic_q ? header_q[15:12] : section_entry[SEC_WIDTH_LSB +: 4];
  assign in_method_select = dynamic_q ? header_q[11:8] : section_entry[SEC_METHOD_LSB +: 4];
  assign in_width_select = (in_code_select == 4'd0) ? 5'd16 : {1'b0, in_code_select};

  // 3n times the width code, two bits of the code at a time
  always_comb begin
    case (in_code_select[1:0])
      2'd0: width_low_term = '0;
      2'd1: width_low_term = 13'(prb_count3_q);
      2'd2: width_low_term = 13'({prb_count3_q, 1'b0});
      default: width_low_term = prb_count9_q;
    endcase
    case (in_code_select[3:2])
      2'd0: width_high_term = '0;
      2'd1: width_high_term = {2'd0, prb_count3_q, 2'd0};
      2'd2: width_high_term = {1'd0, prb_count3_q, 3'd0};
      default: width_high_term = {prb_count9_q, 2'd0};
    endcase
  end

  always_ff @(posedge clk) begin
    if (section_valid) begin
      entry_valid_q <= section_entry[SEC_VALID];
      entry_override_q <= section_entry[SEC_OVERRIDE];
      entry_out_code_q <= section_entry[SEC_OUT_WIDTH_LSB +: 4];
      in_method_q <= in_method_select;
      in_width_q <= in_width_select;
    end
  end

  assign section_check = state == STATE_CHECK;
  assign entry_arriving = (state == STATE_WAIT) & section_valid;

  always_ff @(posedge clk) begin
    if (section_valid) begin
      if (in_method_select == 4'd0) begin
        section_bytes <= prb_count47_q;
      end else if (in_code_select == 4'd0) begin
        section_bytes <= {prb_count3_q, 4'd0};
      end else begin
        section_bytes <= 15'(width_low_term) + width_high_term;
      end
    end
  end

  // section result
  assign remaining_after = 17'(remaining_after_prb_count - 18'(section_bytes));
  assign section_truncated = dynamic_q ? truncated6_q : truncated4_q;
  assign entry_valid_now = entry_arriving ? section_entry[SEC_VALID] : entry_valid_q;
  assign entry_override_now = entry_arriving ? section_entry[SEC_OVERRIDE] : entry_override_q;
  assign entry_out_code_now = entry_arriving ? section_entry[SEC_OUT_WIDTH_LSB +: 4] : entry_out_code_q;
  assign in_method_now = entry_arriving ? in_method_select : in_method_q;
  assign in_width_now = entry_arriving ? in_width_select : in_width_q;
  assign section_invalid = ~dynamic_q & ~entry_valid_now;
  assign method_bad = in_method_now > 4'd1;
  assign section_error = header_overrun_q | section_truncated | section_invalid | method_bad | size_overrun_q;

  // The size check of every width code is prepared from the PRB count before the entry arrives, so that a
  // section is checked and pushed in the cycle of its entry. STATE_CHECK then moves the offset. A section whose entry came early, or that found
  // the queue full, is checked from the summed size there, and waits in STATE_FINISH for queue space.
  always_comb begin
    for (int code = 0; code < 16; code++) begin
      case (code / 4)
        0: code_high[code] = '0;
        1: code_high[code] = 15'({prb_count3_q, 2'd0});
        2: code_high[code] = 15'({prb_count3_q, 3'd0});
        default: code_high[code] = {prb_count9_q, 2'd0};
      endcase
      case (code % 4)
        0: code_low[code] = '0;
        1: code_low[code] = 15'(prb_count3_q);
        2: code_low[code] = 15'({prb_count3_q, 1'b0});
        default: code_low[code] = 15'(prb_count9_q);
      endcase
      code_bytes[code] = (code == 0) ? 15'({prb_count3_q, 4'd0}) : code_high[code] + code_low[code];
    end
  end

  always_ff @(posedge clk) begin
    for (int code = 0; code < 16; code++) begin
      code_overrun[code] <= $signed(remaining_after_prb_count) < $signed(18'(code_bytes[code]));
      code_last[code] <= remaining_after_prb_count == 18'(code_bytes[code]);
    end
    plain_overrun <= $signed(remaining_after_prb_count) < $signed(18'(prb_count47_q));
    plain_last <= remaining_after_prb_count == 18'(prb_count47_q);
  end

  assign early_size_overrun = (in_method_select == 4'd0) ? plain_overrun : code_overrun[in_code_select];
  assign early_last = (in_method_select == 4'd0) ? plain_last : code_last[in_code_select];

  assign size_overrun_now = $signed(remaining_after_prb_count) < $signed(18'(section_bytes));
  assign section_last_now = remaining_after_prb_count == 18'(section_bytes);
  assign result_header_overrun = (entry_arriving || state == STATE_CHECK) ? header_overrun : header_overrun_q;

  always_comb begin
    if (entry_arriving) begin
      result_size_overrun = early_size_overrun;
      result_last = early_last;
    end else if (state == STATE_CHECK) begin
      result_size_overrun = size_overrun_now;
      result_last = section_last_now;
    end else begin
      result_size_overrun = size_overrun_q;
      result_last = section_last_q;
    end
  end

  assign result_error = result_header_overrun | section_truncated | section_invalid | method_bad | result_size_overrun;

  always_ff @(posedge clk) begin
    if (section_check) begin
      header_overrun_q <= header_overrun;
      size_overrun_q <= size_overrun_now;
      section_last_q <= section_last_now;
    end
  end

  always_comb begin
    if (action_q == ACTION_EXPAND) begin
      out_code = 4'd0;
      out_method = 1'b0;
    end else begin
      out_code = (entry_valid_now & entry_override_now) ? entry_out_code_now : flow_width_code_q;
      out_method = 1'b1;
    end
  end

  assign out_width = (out_code == 4'd0) ? 5'd16 : {1'b0, out_code};

  // pointer moves
  // A move pops whole beats ahead of the next section header and never the frame's last beat, and a skip pops
  // up to the frame's last beat.
  logic tail_in_view;

  if (PARSER_BEATS == 2) begin : advance_pair
    always_comb begin
      parser_advance = 2'd0;
      if (((state == STATE_EXTRACT && !header_overrun) || (state == STATE_FINISH && !section_error && !section_last_q))
          && offset_q[16:5] != '0 && beat0_valid && !beat0_last) begin
        if (offset_q[16:6] != '0 && beat1_valid && !beat1_last) begin
          parser_advance = 2'd2;
        end else begin
          parser_advance = 2'd1;
        end
      end else if (skipping && beat0_valid) begin
        if (!beat0_last && beat1_valid) begin
          parser_advance = 2'd2;
        end else begin
          parser_advance = 2'd1;
        end
      end
    end

    assign tail_in_view = beat0_valid & (beat0_last | (beat1_valid & beat1_last));
  end else begin : advance_wide
    logic moving;

    assign moving = (state == STATE_EXTRACT && !header_overrun)
                  || (state == STATE_FINISH && !section_error && !section_last_q);

    always_comb begin
      logic clear;
      logic through;
      parser_advance = '0;
      clear = 1'b1;
      through = 1'b1;
      if (moving && offset_q[16:5] != '0) begin
        for (int k = 0; k < PARSER_BEATS; k++) begin
          clear = clear & parser_beat_valid[k] & ~parser_beat_last[k];
          if (clear && offset_q[16:5] > 12'(k)) begin
            parser_advance = PARSER_ADVANCE_BITS'(k + 1);
          end
        end
      end else if (skipping) begin
        for (int k = 0; k < PARSER_BEATS; k++) begin
          through = through & parser_beat_valid[k];
          if (through) begin
            parser_advance = PARSER_ADVANCE_BITS'(k + 1);
          end
          through = through & ~parser_beat_last[k];
        end
      end
    end

    always_comb begin
      logic through;
      tail_in_view = 1'b0;
      through = 1'b1;
      for (int k = 0; k < PARSER_BEATS; k++) begin
        through = through & parser_beat_valid[k];
        tail_in_view = tail_in_view | (through & parser_beat_last[k]);
        through = through & ~parser_beat_last[k];
      end
    end
  end

  // At 12 lanes a last section pushed in its entry's cycle ends its frame from STATE_CHECK, which pushes the
  // end descriptor and starts the skip a cycle sooner than STATE_END would.
  logic ends_at_check;

  if (EARLY_FRAME_END) begin : check_end
    logic last_pushed;

    always_ff @(posedge clk) begin
      if (rst) begin
        last_pushed <= 1'b0;
      end else begin
        last_pushed <= entry_arriving & desc_space & result_last & ~result_error;
      end
    end

    assign ends_at_check = (state == STATE_CHECK) & last_pushed;
  end else begin : end_state
    assign ends_at_check = 1'b0;
  end

  // The frame's remaining beats are skipped from the cycle in which its last descriptor is formed, and no
  // further once its last beat has gone, because the next frame's beats follow it.
  assign skipping = (state == STATE_SKIP)
                  | (((state == STATE_FINISH && (section_error || section_last_q)) || state == STATE_END) & ~tail_gone)
                  | ends_at_check;
  assign tail_now = skipping & tail_in_view;

  always_ff @(posedge clk) begin
    if (rst || state == STATE_FRAME) begin
      tail_gone <= 1'b0;
    end else if (tail_now) begin
      tail_gone <= 1'b1;
    end
  end

  // descriptor to push
  always_comb begin
    desc_push = 1'b0;
    header_push = 1'b0;
    run_decide = 1'b0;
    desc_in = '0;
    desc_in.vlan = vlan_q;
    desc_in.message_end = message_end;
    state_next = state;
    case (state)
      STATE_FRAME: begin
        if (beat0_valid) begin
          state_next = STATE_HEAD;
        end
      end

      STATE_HEAD: begin
        desc_in.kind = DESC_FRAME;
        if (!flow_ready_head) begin
          state_next = STATE_HEAD;
        end else if (not_iq_q) begin
          desc_in.frame_class = CLASS_PASS;
          desc_push = desc_space;
          if (desc_space) begin
            state_next = STATE_SKIP;
          end
        end else if (short_iq_q) begin
          desc_in.frame_class = CLASS_DROP;
          desc_in.cause = CAUSE_TRUNCATED;
          desc_push = desc_space;
          if (desc_space) begin
            state_next = STATE_SKIP;
          end
        end else begin
          run_decide = 1'b1;
        end
      end

      STATE_DECIDE: begin
        run_decide = 1'b1;
      end

      STATE_EXTRACT: begin
        desc_in.kind = DESC_END;
        if (header_overrun) begin
          desc_in.cause = CAUSE_OVERRUN;
          desc_push = desc_space;
          if (desc_space) begin
            state_next = STATE_SKIP;
          end
        end else if (offset_q[16:5] != '0 && beat0_valid && beat0_last) begin
          desc_in.cause = CAUSE_TRUNCATED;
          desc_push = desc_space;
          if (desc_space) begin
            state_next = STATE_SKIP;
          end
        end else if (capture || header_captured) begin
          state_next = STATE_REQUEST;
        end
      end

      STATE_REQUEST: begin
        state_next = STATE_WAIT;
      end

      STATE_WAIT, STATE_CHECK, STATE_FINISH: begin
        desc_push = desc_space & ~(state == STATE_WAIT && !section_valid) & ~(state == STATE_CHECK && pushed_early);
        desc_in.kind = DESC_END;
        if (result_header_overrun) begin
          desc_in.cause = CAUSE_OVERRUN;
        end else if (section_truncated) begin
          desc_in.cause = CAUSE_TRUNCATED;
        end else if (section_invalid) begin
          desc_in.cause = CAUSE_SECTION_INVALID;
        end else if (method_bad) begin
          desc_in.cause = CAUSE_METHOD;
        end else if (result_size_overrun) begin
          desc_in.cause = CAUSE_OVERRUN;
        end else begin
          desc_in.kind = DESC_SECTION;
          desc_in.section_header[47:16] = header_q[47:16];
          if (dynamic_q) begin
            desc_in.section_header[15:0] = {out_code, 3'd0, out_method, header_q[7:0]};
          end
          desc_in.dynamic = dynamic_q;
          desc_in.prb_count = prb_count_q;
          desc_in.in_method = in_method_now[0];
          desc_in.in_width = (in_method_now == 4'd0) ? 5'd16 : in_width_now;
          desc_in.out_method = out_method;
          desc_in.out_width = out_width;
          desc_in.last = result_last;
        end
        if (state == STATE_WAIT) begin
          state_next = section_valid ? STATE_CHECK : STATE_WAIT;
        end else if (!desc_space && !(state == STATE_CHECK && pushed_early)) begin
          state_next = STATE_FINISH;
        end else begin
          if (result_error) begin
            state_next = (tail_gone || tail_now) ? STATE_FRAME : STATE_SKIP;
          end else if (result_last) begin
            state_next = STATE_END;
          end else begin
            state_next = STATE_EXTRACT;
          end
        end
      end

      STATE_END: begin
        desc_in.kind = DESC_END;
        desc_in.cause = CAUSE_NONE;
        desc_push = desc_space;
        if (desc_space) begin
          state_next = (tail_gone || tail_now) ? STATE_FRAME : STATE_SKIP;
        end
      end

      STATE_SKIP: begin
        if (tail_in_view) begin
          state_next = STATE_FRAME;
        end
      end

      default: begin
        state_next = STATE_FRAME;
      end
    endcase

    if (ends_at_check) begin
      desc_in = '0;
      desc_in.kind = DESC_END;
      desc_in.vlan = vlan_q;
      desc_in.message_end = message_end;
      desc_push = desc_space;
      if (!desc_space) begin
        state_next = STATE_END;
      end else begin
        state_next = (tail_gone || tail_now) ? STATE_FRAME : STATE_SKIP;
      end
    end

    // frame decision, from the flow entry in the cycle it is taken or from the held fields after a wait
    if (run_decide) begin
      desc_in.kind = DESC_FRAME;
      if (flow_passes) begin
        desc_in.frame_class = CLASS_PASS;
        desc_push = desc_space;
        state_next = desc_space ? STATE_SKIP : STATE_DECIDE;
      end else if (!frame_transforms) begin
        desc_in.frame_class = CLASS_DROP;
        desc_in.check_length = 1'b1;
        desc_in.cause = frame_cause;
        desc_push = desc_space;
        state_next = desc_space ? STATE_SKIP : STATE_DECIDE;
      end else begin
        desc_in.frame_class = CLASS_TRANSFORM;
        desc_in.check_length = 1'b1;
        desc_push = desc_space & header_space;
        header_push = desc_space & header_space;
        state_next = STATE_DECIDE;
        if (desc_space && header_space) begin
          if (remaining_q == '0) begin
            state_next = STATE_END;
          end else if (section_req) begin
            state_next = STATE_WAIT;
          end else if (lookup_issued && (section_ready || section_valid)) begin
            state_next = STATE_CHECK;
          end else if (lookup_issued) begin
            state_next = STATE_WAIT;
          end else begin
            state_next = STATE_EXTRACT;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_FRAME;
    end else begin
      state <= state_next;
    end
  end

  // section position
  always_ff @(posedge clk) begin
    if (state == STATE_FRAME) begin
      offset_q <= vlan_tagged ? 17'd30 : 17'd26;
      remaining_q <= 17'(payload_size) - 17'd8;
    end else if (section_check) begin
      offset_q <= offset_after_prb_count + 17'(section_bytes);
      remaining_q <= remaining_after;
    end else if (state == STATE_EXTRACT || state == STATE_FINISH) begin
      offset_q[16:5] <= offset_q[16:5] - 12'(parser_advance);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      header_captured <= 1'b0;
    end else if (capture) begin
      header_captured <= 1'b1;
    end else if (state == STATE_FRAME || section_check) begin
      header_captured <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state == STATE_FRAME) begin
      lookup_issued <= 1'b0;
    end else if (section_req && deciding) begin
      lookup_issued <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pushed_early <= 1'b0;
    end else begin
      pushed_early <= entry_arriving & desc_space;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || section_req) begin
      section_ready <= 1'b0;
    end else if (section_valid) begin
      section_ready <= 1'b1;
    end
  end

  // descriptor queue
  assign desc_space = desc_count != 4'(DESC_DEPTH);
  assign desc_take = desc_pop & desc_valid;
  assign desc_count_next = desc_count + 4'(desc_push) - 4'(desc_take);

  for (genvar slot = 0; slot < DESC_DEPTH; slot++) begin : desc_slot
    fhc_clock_gate u_gate (
      .clk         (clk),
      .enable      (desc_push && desc_write_pointer == 3'(slot)),
      .test_enable (scan_en),
      .gated_clk   (desc_clock[slot])
    );

    always_ff @(posedge desc_clock[slot]) begin
      desc_entry[slot] <= desc_in;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_write_pointer <= '0;
      desc_count <= '0;
      desc_valid <= 1'b0;
      desc_more <= 1'b0;
    end else begin
      desc_write_pointer <= desc_write_pointer + 3'(desc_push);
      desc_count <= desc_count_next;
      desc_valid <= desc_count_next != '0;
      desc_more <= desc_count_next > 4'd1;
    end
  end

  // slot after the head, one-hot, one copy for each half of the refill mux
  for (genvar copy = 0; copy < DESC_COPIES; copy++) begin : desc_follow_copy
    (* keep *) logic [DESC_DEPTH-1:0] value;

    always_ff @(posedge clk) begin
      if (rst) begin
        value <= DESC_DEPTH'(2);
      end else if (desc_take) begin
        value <= {value[DESC_DEPTH-2:0], value[DESC_DEPTH-1]};
      end
    end

    assign desc_follow[copy] = value;
  end

  always_comb begin
    desc_following = '0;
    for (int bit_index = 0; bit_index < DESC_BITS; bit_index++) begin
      for (int slot = 0; slot < DESC_DEPTH; slot++) begin
        desc_following[bit_index] = desc_following[bit_index]
                                  | (desc_follow[bit_index * DESC_COPIES / DESC_BITS][slot] & desc_entry[slot][bit_index]);
      end
    end
  end

  // head held in registers, refilled on a pop, or written straight through while the queue is empty
  assign desc_head_load = desc_take | (desc_push & ~desc_valid);

  fhc_clock_gate u_desc_head_gate (
    .clk         (clk),
    .enable      (desc_head_load),
    .test_enable (scan_en),
    .gated_clk   (desc_head_clock)
  );

  always_ff @(posedge desc_head_clock) begin
    if (desc_more) begin
      desc <= desc_t'(desc_following);
    end else begin
      desc <= desc_in;
    end
  end

  // header queue
  assign header_space = header_count != 3'(HEADER_DEPTH);
  assign header_take = header_pop & header_valid;
  assign header_count_next = header_count + 3'(header_push) - 3'(header_take);

  for (genvar slot = 0; slot < HEADER_DEPTH; slot++) begin : header_slot
    fhc_clock_gate u_gate (
      .clk         (clk),
      .enable      (header_push && header_write_pointer == 2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (header_clock[slot])
    );

    always_ff @(posedge header_clock[slot]) begin
      header_entry[slot] <= first_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      header_write_pointer <= '0;
      header_count <= '0;
      header_valid <= 1'b0;
      header_more <= 1'b0;
    end else begin
      header_write_pointer <= header_write_pointer + 2'(header_push);
      header_count <= header_count_next;
      header_valid <= header_count_next != '0;
      header_more <= header_count_next > 3'd1;
    end
  end

  for (genvar copy = 0; copy < HEADER_COPIES; copy++) begin : header_follow_copy
    (* keep *) logic [HEADER_DEPTH-1:0] value;

    always_ff @(posedge clk) begin
      if (rst) begin
        value <= HEADER_DEPTH'(2);
      end else if (header_take) begin
        value <= {value[HEADER_DEPTH-2:0], value[HEADER_DEPTH-1]};
      end
    end

    assign header_follow[copy] = value;
  end

  always_comb begin
    header_following = '0;
    for (int bit_index = 0; bit_index < HEADER_BITS; bit_index++) begin
      for (int slot = 0; slot < HEADER_DEPTH; slot++) begin
        header_following[bit_index] = header_following[bit_index]
                                    | (header_follow[bit_index * HEADER_COPIES / HEADER_BITS][slot]
                                       & header_entry[slot][bit_index]);
      end
    end
  end

  assign header_head_load = header_take | (header_push & ~header_valid);

  fhc_clock_gate u_header_head_gate (
    .clk         (clk),
    .enable      (header_head_load),
    .test_enable (scan_en),
    .gated_clk   (header_head_clock)
  );

  always_ff @(posedge header_head_clock) begin
    if (header_more) begin
      header <= header_following;
    end else begin
      header <= first_beat;
    end
  end

endmodule
