module fhc_parser (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic [1:0][255:0]        parser_beat_data,
  input  logic [1:0]               parser_beat_last,
  input  logic [1:0][5:0]          parser_beat_count,
  input  logic [15:0]              parser_beat_frame_length,
  input  logic [1:0]               parser_beat_valid,
  output logic [1:0]               parser_advance,

  output logic                     flow_req,
  output logic [7:0]               flow_index,
  input  logic [63:0]              flow_entry,
  input  logic                     flow_valid,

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
    STATE_FLOW_WAIT,
    STATE_DECIDE,
    STATE_EXTRACT,
    STATE_REQUEST,
    STATE_WAIT,
    STATE_CHECK,
    STATE_FINISH,
    STATE_END,
    STATE_SKIP
  } state_e;

  localparam int DESC_DEPTH   = 8;
  localparam int HEADER_DEPTH = 4;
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
  logic [7:0]    eaxc_low;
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
  logic          flow_arrives;
  logic          flow_transforms;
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
  logic [11:0]   width_low_term;
  logic [14:0]   width_high_term;

  logic [4:0]    window_offset;
  logic [47:0]   window_bytes;
  logic          window_ready;
  logic          capture;
  logic [5:0]    end4;
  logic [5:0]    end6;
  logic          truncated4;
  logic          truncated6;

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
  logic          early_check;
  logic          section_check;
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
  assign eaxc_low = vlan_tagged ? first_beat[239 - 8 * 23 -: 8] : first_beat[239 - 8 * 19 -: 8];
  assign short_for_type = beat0_last & (parser_beat_frame_length < (vlan_tagged ? 16'd20 : 16'd16));
  assign short_for_flow = beat0_last & (parser_beat_frame_length < (vlan_tagged ? 16'd24 : 16'd20));

  always_ff @(posedge clk) begin
    if (state == STATE_FRAME && beat0_valid) begin
      vlan_q <= vlan_tagged;
      not_iq_q <= short_for_type | (ether_type != ETHERTYPE_ECPRI) | (message_type != 8'd0);
      short_iq_q <= short_for_flow;
      concatenated_q <= concatenation;
      payload_size_q <= payload_size;
    end
  end

  assign message_end = 17'(payload_size_q) + (vlan_q ? 17'd22 : 17'd18);

  always_ff @(posedge clk) begin
    if (state == STATE_HEAD) begin
      short_payload_q <= payload_size_q < 16'd8;
    end
  end

  // flow entry
  always_ff @(posedge clk) begin
    if (state == STATE_FLOW_WAIT && flow_valid) begin
      flow_present_q <= flow_entry[FLOW_VALID];
      action_q <= flow_entry[FLOW_ACTION_LSB +: 2];
      flow_width_code_q <= flow_entry[FLOW_WIDTH_LSB +: 4];
      dynamic_q <= flow_entry[FLOW_DYNAMIC];
      base_q <= flow_entry[FLOW_BASE_LSB +: 9];
      carrier_q <= flow_entry[FLOW_CARRIER_LSB +: 9];
    end
  end

  // the first section is looked up as the flow entry arrives when its header is already captured
  assign flow_arrives = (state == STATE_FLOW_WAIT) & flow_valid;
  assign flow_transforms = flow_entry[FLOW_VALID]
                         & (flow_entry[FLOW_ACTION_LSB +: 2] == ACTION_EXPAND
                            || flow_entry[FLOW_ACTION_LSB +: 2] == ACTION_RECOMPRESS)
                         & ~concatenated_q & ~short_payload_q;
  assign early_lookup = flow_arrives & flow_transforms & header_captured;

  assign flow_passes = flow_present_q & (action_q == ACTION_PASS || action_q == 2'd3);
  assign frame_transforms = flow_present_q & ~flow_passes & ~concatenated_q & ~short_payload_q;

  always_comb begin
    if (!flow_present_q) begin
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
  assign window_ready = beat0_valid & (offset_q[16:5] == '0)
                      & ((6'(window_offset) + 6'd6 <= 6'd32) | beat1_valid | beat0_last);
  assign end4 = 6'(window_offset) + 6'd4;
  assign end6 = 6'(window_offset) + 6'd6;
  assign truncated4 = beat0_last ? (end4 > parser_beat_count[0])
                                 : ((end4 > 6'd32) & beat1_last & (end4 - 6'd32 > parser_beat_count[1]));
  assign truncated6 = beat0_last ? (end6 > parser_beat_count[0])
                                 : ((end6 > 6'd32) & beat1_last & (end6 - 6'd32 > parser_beat_count[1]));

  assign header_length = dynamic_q ? 3'd6 : 3'd4;
  assign header_overrun = remaining_q < 17'(header_length);

  assign capture = ~header_captured & window_ready
                 & (state == STATE_HEAD || state == STATE_FLOW_WAIT || state == STATE_DECIDE
                    || (state == STATE_EXTRACT && !header_overrun));

  always_ff @(posedge clk) begin
    if (capture) begin
      header_q <= window_bytes;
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
  assign flow_req = (state == STATE_FRAME) & beat0_valid;
  assign flow_index = eaxc_low;

  // the first section is looked up while its frame descriptor waits
  assign section_req = (state == STATE_REQUEST)
                     | early_lookup
                     | ((state == STATE_DECIDE) & frame_transforms & header_captured & ~lookup_issued);
  assign section_base = flow_arrives ? flow_entry[FLOW_BASE_LSB +: 9] : base_q;
  assign section_index = section_base + header_q[44:36];

  assign in_code_select = dynamic_q ? header_q[15:12] : section_entry[SEC_WIDTH_LSB +: 4];
  assign in_method_select = dynamic_q ? header_q[11:8] : section_entry[SEC_METHOD_LSB +: 4];
  assign in_width_select = (in_code_select == 4'd0) ? 5'd16 : {1'b0, in_code_select};

  // 3n times the width code, two bits of the code at a time
  always_comb begin
    case (in_code_select[1:0])
      2'd0: width_low_term = '0;
      2'd1: width_low_term = 12'(prb_count3_q);
      2'd2: width_low_term = {prb_count3_q, 1'b0};
      default: width_low_term = 12'(prb_count9_q);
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

  // a dynamic header gives the size before its entry arrives, so the check can run in the entry's cycle
  assign early_check = (state == STATE_WAIT) & section_valid & dynamic_q;
  assign section_check = (state == STATE_CHECK) | early_check;

  always_ff @(posedge clk) begin
    if (section_valid || dynamic_q) begin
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
  assign section_invalid = ~dynamic_q & ~entry_valid_q;
  assign method_bad = in_method_q > 4'd1;
  assign section_error = header_overrun_q | section_truncated | section_invalid | method_bad | size_overrun_q;

  // the subtraction gets a cycle of its own before the descriptor is pushed
  always_ff @(posedge clk) begin
    if (section_check) begin
      header_overrun_q <= header_overrun;
      size_overrun_q <= $signed(remaining_after_prb_count) < $signed(18'(section_bytes));
      section_last_q <= remaining_after_prb_count == 18'(section_bytes);
    end
  end

  always_comb begin
    if (action_q == ACTION_EXPAND) begin
      out_code = 4'd0;
      out_method = 1'b0;
    end else begin
      out_code = (entry_valid_q & entry_override_q) ? entry_out_code_q : flow_width_code_q;
      out_method = 1'b1;
    end
  end

  assign out_width = (out_code == 4'd0) ? 5'd16 : {1'b0, out_code};

  // pointer moves
  always_comb begin
    parser_advance = 2'd0;
    if (((state == STATE_EXTRACT && !header_overrun) || (state == STATE_FINISH && !section_error && !section_last_q))
        && offset_q[16:5] != '0 && beat0_valid && !beat0_last) begin
      if (offset_q[16:6] != '0 && beat1_valid && !beat1_last) begin
        parser_advance = 2'd2;
      end else begin
        parser_advance = 2'd1;
      end
    end else if (state == STATE_SKIP && beat0_valid) begin
      if (!beat0_last && beat1_valid) begin
        parser_advance = 2'd2;
      end else begin
        parser_advance = 2'd1;
      end
    end
  end

  // descriptor to push
  always_comb begin
    desc_push = 1'b0;
    header_push = 1'b0;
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
        if (not_iq_q) begin
          desc_in.frame_class = CLASS_PASS;
          desc_push = desc_space;
        end else if (short_iq_q) begin
          desc_in.frame_class = CLASS_DROP;
          desc_in.cause = CAUSE_TRUNCATED;
          desc_push = desc_space;
        end
        if (!not_iq_q && !short_iq_q) begin
          state_next = STATE_FLOW_WAIT;
        end else if (desc_space) begin
          state_next = STATE_SKIP;
        end
      end

      STATE_FLOW_WAIT: begin
        if (flow_valid) begin
          state_next = STATE_DECIDE;
        end
      end

      STATE_DECIDE: begin
        desc_in.kind = DESC_FRAME;
        if (flow_passes) begin
          desc_in.frame_class = CLASS_PASS;
          desc_push = desc_space;
          if (desc_space) begin
            state_next = STATE_SKIP;
          end
        end else if (!frame_transforms) begin
          desc_in.frame_class = CLASS_DROP;
          desc_in.check_length = 1'b1;
          desc_in.cause = frame_cause;
          desc_push = desc_space;
          if (desc_space) begin
            state_next = STATE_SKIP;
          end
        end else begin
          desc_in.frame_class = CLASS_TRANSFORM;
          desc_in.check_length = 1'b1;
          desc_push = desc_space & header_space;
          header_push = desc_space & header_space;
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

      STATE_WAIT: begin
        if (early_check) begin
          state_next = STATE_FINISH;
        end else if (section_valid) begin
          state_next = STATE_CHECK;
        end
      end

      STATE_CHECK: begin
        state_next = STATE_FINISH;
      end

      STATE_FINISH: begin
        desc_push = desc_space;
        desc_in.kind = DESC_END;
        if (header_overrun_q) begin
          desc_in.cause = CAUSE_OVERRUN;
        end else if (section_truncated) begin
          desc_in.cause = CAUSE_TRUNCATED;
        end else if (section_invalid) begin
          desc_in.cause = CAUSE_SECTION_INVALID;
        end else if (method_bad) begin
          desc_in.cause = CAUSE_METHOD;
        end else if (size_overrun_q) begin
          desc_in.cause = CAUSE_OVERRUN;
        end else begin
          desc_in.kind = DESC_SECTION;
          desc_in.section_header[47:16] = header_q[47:16];
          if (dynamic_q) begin
            desc_in.section_header[15:0] = {out_code, 3'd0, out_method, header_q[7:0]};
          end
          desc_in.dynamic = dynamic_q;
          desc_in.prb_count = prb_count_q;
          desc_in.in_method = in_method_q[0];
          desc_in.in_width = (in_method_q == 4'd0) ? 5'd16 : in_width_q;
          desc_in.out_method = out_method;
          desc_in.out_width = out_width;
          desc_in.last = section_last_q;
        end
        if (desc_space) begin
          if (section_error) begin
            state_next = STATE_SKIP;
          end else if (section_last_q) begin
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
          state_next = STATE_SKIP;
        end
      end

      STATE_SKIP: begin
        if (beat0_valid && (beat0_last || (beat1_valid && beat1_last))) begin
          state_next = STATE_FRAME;
        end
      end

      default: begin
        state_next = STATE_FRAME;
      end
    endcase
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
    end else if (state == STATE_HEAD) begin
      remaining_q <= 17'(payload_size_q) - 17'd8;
    end else if (section_check) begin
      offset_q <= offset_after_prb_count + 17'(section_bytes);
      remaining_q <= remaining_after;
    end else if (state == STATE_EXTRACT || state == STATE_FINISH) begin
      offset_q[16:5] <= offset_q[16:5] - 12'(parser_advance);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state == STATE_FRAME || section_check) begin
      header_captured <= 1'b0;
    end else if (capture) begin
      header_captured <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state == STATE_FRAME) begin
      lookup_issued <= 1'b0;
    end else if (early_lookup || (state == STATE_DECIDE && section_req)) begin
      lookup_issued <= 1'b1;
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
