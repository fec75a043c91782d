module fhc_unpacker
  import fhc_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // the entry count and every field of head entry 2 but its valid bit are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]        head_beat_valid,
  input  logic [2:0][255:0] head_beat_data,
  input  logic [2:0]        head_beat_last,
  input  logic [2:0][5:0]   head_beat_count,
  input  logic [2:0][15:0]  head_beat_length,
  input  logic [2:0]        head_beat_malformed,
  input  logic [INGRESS_COUNT_BITS-1:0] head_count,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]        head_pop,

  input  logic              desc_valid,
  // the end descriptor closes a frame, so the section's last flag is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  desc_t             desc,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              desc_pop,

  output logic              token_valid,
  output token_t            token,
  output lane_values_t      mantissa,

  output logic              pass_valid,
  output logic [255:0]      pass_data,
  output logic [5:0]        pass_count,
  output logic              pass_last,
  output cause_e            pass_cause,

  input  logic              lanes_empty,
  input  logic              engine_hold
);

  localparam int REPLICAS      = 8;
  localparam int PART_NIBBLES  = 2 + 4 * LANES;
  localparam int PART_BITS     = 4 * PART_NIBBLES;
  localparam int VALUE_BITS    = 16 * LANES;
  localparam int LEVELS        = 7;
  localparam int QUIET_CYCLES  = 4;
  localparam int LOAD_LIMIT    = 72;

  typedef enum logic [1:0] {
    ITEM_SECTION = 2'd0,
    ITEM_END     = 2'd1,
    ITEM_PASS    = 2'd2,
    ITEM_DROP    = 2'd3
  } item_kind_e;

  // steps and limits are in nibbles, counted from the start of head entry 0
  typedef struct packed {
    item_kind_e  kind;
    logic        frame_start;
    logic        pending;
    logic        fresh;
    logic        vlan;
    logic        check_length;
    logic [16:0] message_end;
    cause_e      cause;
    logic [47:0] section_header;
    logic        dynamic;
    logic [8:0]  prb_left;
    logic        in_method;
    logic [4:0]  in_width;
    logic        out_method;
    logic [4:0]  out_width;
    logic [5:0]  part_step;
    logic [5:0]  first_step;
    logic [5:0]  final_step;
    logic [5:0]  entry_step;
    logic [6:0]  cross_one;
    logic [6:0]  cross_two;
  } item_t;

  typedef enum logic [2:0] {
    STEP_NONE,
    STEP_FIRST,
    STEP_PART,
    STEP_NEXT_ENTRY,
    STEP_OWN_ENTRY
  } step_e;

  typedef struct packed {
    logic       issue_part;
    logic       issue_header;
    logic       issue_end;
    logic       issue_pass;
    logic       advance;
    step_e      step_select;
    logic       load;
    logic [6:0] load_value;
    logic [5:0] take;
    logic       pop_item;
    logic       pop_second;
    logic [1:0] beat_pop;
    logic       end_frame;
    logic       close;
    logic       truncate;
    logic       open_frame;
    logic       open_from_next;
    logic       open_from_incoming;
    logic       item0_header_done;
    logic       item0_started;
    logic       pop_crossing;
  } decision_t;

  // head entries
  logic valid0;
  logic valid1;
  logic valid2;
  logic last0;
  logic last1;

  assign valid0 = head_beat_valid[0];
  assign valid1 = head_beat_valid[1];
  assign valid2 = head_beat_valid[2];
  assign last0 = head_beat_valid[0] & head_beat_last[0];
  assign last1 = head_beat_valid[1] & head_beat_last[1];

  // item queue and frame state
  item_t       item0;
  item_t       item1;
  logic        item0_valid;
  logic        item1_valid;
  logic        stage_valid;
  logic        stage_vlan;
  logic        stage_check_length;
  logic [16:0] stage_message_end;
  logic        between_frames;
  logic        frame_vlan;
  logic        frame_check_length;
  logic [16:0] frame_message_end;
  logic        frame_truncated;
  logic        tail_popped;
  logic [15:0] tail_length;
  logic        tail_malformed;
  logic        in_prb;
  logic        header_owed;
  token_t      issue_token;
  logic [1:0]  part;
  logic [2:0]  quiet_count;

  // start offset, one copy for control and one for each network slice
  logic [6:0] start_control;
  logic [6:0] start_copy [REPLICAS];

  // issue decisions
  logic       issue_part;
  logic       issue_header;
  logic       issue_end;
  logic       issue_pass;
  logic       shift_ready;
  logic [1:0] beat_pop;
  logic       end_frame;
  cause_e     end_cause;
  logic       end_vlan;
  logic       truncate;
  logic       open_frame;
  logic       open_from_next;
  logic       open_from_incoming;
  logic       close;
  logic       pop_crossing;
  logic       item0_started;
  logic       prb_done;
  logic       stage_one_valid;

  // part zero reach into head entries 1 and 2
  logic cross_one;
  logic cross_two;
  logic prb_cut;
  logic prb_ready;

  assign cross_one = start_control >= item0.cross_one;
  assign cross_two = start_control >= item0.cross_two;
  assign prb_cut = tail_popped | (last0 & cross_one) | (last1 & cross_two);
  assign prb_ready = valid0 & (~cross_one | valid1) & (~cross_two | valid2);

  // frame tail and frame end
  logic        tail_seen;
  logic        end_next;
  logic        next_frame_ready;
  logic [1:0]  tail_pop;
  logic [1:0]  drain_pop;
  logic [15:0] last_length;
  logic        last_malformed;
  logic        base_check_length;
  logic [16:0] base_message_end;
  logic        length_short;
  cause_e      resolved_cause;

  always_comb begin
    tail_seen = tail_popped | last0 | (valid0 & last1);
    tail_pop = 2'd0;
    last_length = tail_length;
    last_malformed = tail_malformed;
    if (!tail_popped && last0) begin
      tail_pop = 2'd1;
      last_length = head_beat_length[0];
      last_malformed = head_beat_malformed[0];
    end else if (!tail_popped) begin
      tail_pop = 2'd2;
      last_length = head_beat_length[1];
      last_malformed = head_beat_malformed[1];
    end
    drain_pop = {1'b0, valid0} + {1'b0, valid0 & valid1};
  end

  assign end_next = item1_valid & (item1.kind == ITEM_END) & ~item1.frame_start;
  assign next_frame_ready = desc_valid & stage_valid & (desc.kind == DESC_SECTION);

  cause_e end_source_cause;

  assign end_source_cause = (item0.kind == ITEM_SECTION) ? item1.cause : item0.cause;

  always_comb begin
    if (item0.kind == ITEM_DROP || (item0.kind == ITEM_END && item0.frame_start)) begin
      base_check_length = item0.check_length;
      base_message_end = item0.message_end;
    end else begin
      base_check_length = frame_check_length;
      base_message_end = frame_message_end;
    end
    length_short = base_check_length & ({1'b0, last_length} < base_message_end);
    if (last_malformed) begin
      resolved_cause = CAUSE_MALFORMED;
    end else if (length_short || (frame_truncated && item0.kind == ITEM_END)) begin
      resolved_cause = CAUSE_TRUNCATED;
    end else begin
      resolved_cause = end_source_cause;
    end
  end

  // sequencer
  assign shift_ready = item1_valid & (item1.kind == ITEM_SECTION) & ~item1.frame_start;
  assign prb_done = in_prb & (part == 2'(PARTS - 1));

  // step crossings are formed apart from the head entries to keep head_pop shallow
  logic first_crossing;
  logic part_crossing;
  logic next_crossing;
  logic own_crossing;

  assign first_crossing = (start_control + item0.first_step) > 7'd63;
  assign part_crossing = (start_control + item0.part_step) > 7'd63;
  assign next_crossing = (start_control + item1.entry_step) > 7'd63;
  assign own_crossing = (start_control + item0.entry_step) > 7'd63;


  // a header step that leaves head entry 0 waits until that entry is there
  logic own_wait;
  logic header_wait;

  assign own_wait = own_crossing & ~tail_popped & ~valid0;
  assign header_wait = shift_ready & next_crossing & ~tail_popped & ~valid0;

  // first part offset
  function automatic logic [6:0] load_start(input logic vlan, input logic dynamic);
    return {1'b0, vlan ? 6'd60 : 6'd52} + (dynamic ? 7'd12 : 7'd8);
  endfunction

  assign head_pop = beat_pop;
  assign end_vlan = (item0.kind == ITEM_DROP) ? item0.vlan : frame_vlan;
  assign end_cause = resolved_cause;

  // descriptor pop
  logic  desc_to_stage;
  logic  desc_to_queue;

  assign desc_pop = desc_to_stage | desc_to_queue;

  // queue next state
  item_t item0_next;
  item_t item1_next;
  logic  item0_valid_next;
  logic  item1_valid_next;

  logic  item0_load;

  // The decision is formed for both values of engine_hold and chosen after it, because the hold comes from
  // across the die. The offset copies take their selects from both cases and keep the hold as their last mux.
  /* verilator lint_off UNUSEDSIGNAL */
  decision_t decision;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar held = 0; held < 2; held++) begin : decide
    localparam bit HELD = held != 0;

    decision_t choice;
    logic      crossing;

    always_comb begin
      choice.issue_part = 1'b0;
      choice.issue_header = 1'b0;
      choice.issue_end = 1'b0;
      choice.issue_pass = 1'b0;
      choice.advance = 1'b0;
      choice.step_select = STEP_NONE;
      choice.load = 1'b0;
      choice.load_value = load_start(item0.vlan, item0.dynamic);
      choice.pop_item = 1'b0;
      choice.pop_second = 1'b0;
      choice.beat_pop = 2'd0;
      choice.end_frame = 1'b0;
      choice.close = 1'b0;
      choice.truncate = 1'b0;
      choice.open_frame = 1'b0;
      choice.open_from_next = 1'b0;
      choice.open_from_incoming = 1'b0;
      choice.item0_header_done = 1'b0;
      choice.item0_started = 1'b0;

      if (in_prb) begin
        choice.issue_part = 1'b1;
        choice.advance = 1'b1;
        choice.step_select = STEP_PART;
        if (prb_done && item0.prb_left == '0) begin
          choice.pop_item = 1'b1;
          if (shift_ready) begin
            choice.step_select = STEP_NEXT_ENTRY;
          end else if (end_next && tail_seen) begin
            choice.close = 1'b1;
          end
        end
      end else if (item0_valid) begin
        case (item0.kind)
          ITEM_SECTION: begin
            if (item0.pending && item0.frame_start) begin
              if (between_frames) begin
                choice.load = 1'b1;
                choice.open_frame = 1'b1;
              end
            end else if (frame_truncated) begin
              choice.pop_item = 1'b1;
              choice.truncate = 1'b1;
            end else if (item0.pending) begin
              if (!own_wait) begin
                choice.advance = 1'b1;
                choice.step_select = STEP_OWN_ENTRY;
              end
            end else if (item0.prb_left == '0) begin
              if (!HELD && !header_wait) begin
                choice.issue_header = 1'b1;
                choice.pop_item = 1'b1;
                if (shift_ready) begin
                  choice.advance = 1'b1;
                  choice.step_select = STEP_NEXT_ENTRY;
                end else if (end_next && tail_seen) begin
                  choice.close = 1'b1;
                end
              end
            end else if (prb_cut) begin
              choice.truncate = 1'b1;
            end else if (prb_ready && !HELD) begin
              choice.issue_part = 1'b1;
              choice.item0_started = 1'b1;
              choice.advance = 1'b1;
              choice.step_select = STEP_FIRST;
            end
          end
          ITEM_END: begin
            if (item0.frame_start) begin
              if (between_frames && !HELD) begin
                choice.issue_header = 1'b1;
                if (tail_seen) begin
                  choice.pop_item = 1'b1;
                  choice.close = 1'b1;
                end else begin
                  choice.item0_header_done = 1'b1;
                  choice.open_frame = 1'b1;
                end
              end
            end else if (!tail_seen) begin
              choice.beat_pop = drain_pop;
            end else if (!HELD) begin
              choice.issue_end = 1'b1;
              choice.end_frame = 1'b1;
              choice.pop_item = 1'b1;
              choice.beat_pop = tail_pop;
              if (item1_valid && item1.kind == ITEM_SECTION && item1.frame_start) begin
                choice.load = 1'b1;
                choice.load_value = load_start(item1.vlan, item1.dynamic);
                choice.open_from_next = 1'b1;
              end
            end
          end
          ITEM_DROP: begin
            if (!tail_seen) begin
              choice.beat_pop = drain_pop;
            end else if (!HELD) begin
              choice.issue_end = 1'b1;
              choice.end_frame = 1'b1;
              choice.pop_item = 1'b1;
              choice.beat_pop = tail_pop;
            end
          end
          default: begin
            if (valid0 && !HELD && quiet_count == 3'(QUIET_CYCLES)) begin
              choice.issue_pass = 1'b1;
              choice.beat_pop = 2'd1;
              if (last0) begin
                choice.pop_item = 1'b1;
              end
            end
          end
        endcase
      end else if (between_frames && next_frame_ready) begin
        // a first section that comes after the frame before has closed loads as it lands
        choice.load = 1'b1;
        choice.load_value = load_start(stage_vlan, desc.dynamic);
        choice.open_from_incoming = 1'b1;
      end

      case (choice.step_select)
        STEP_FIRST:      crossing = first_crossing;
        STEP_PART:       crossing = part_crossing;
        STEP_NEXT_ENTRY: crossing = next_crossing;
        STEP_OWN_ENTRY:  crossing = own_crossing;
        default:         crossing = 1'b0;
      endcase

      // a header-only section past the frame's last beat moves the offset but pops no beat
      choice.pop_crossing = choice.advance & crossing & ~tail_popped;

      // frame end on the last token
      if (choice.close) begin
        choice.end_frame = 1'b1;
        choice.beat_pop = tail_pop;
        if (item0.kind == ITEM_END) begin
          if (item1_valid && item1.kind == ITEM_SECTION && item1.frame_start) begin
            choice.load = 1'b1;
            choice.load_value = load_start(item1.vlan, item1.dynamic);
            choice.open_from_next = 1'b1;
          end
        end else begin
          choice.pop_second = 1'b1;
          if (next_frame_ready) begin
            choice.load = 1'b1;
            choice.load_value = load_start(stage_vlan, desc.dynamic);
            choice.open_from_incoming = 1'b1;
          end
        end
      end else if (choice.pop_crossing) begin
        choice.beat_pop = 2'd1;
      end

      // one-hot offset selects
      choice.take[5] = choice.load;
      choice.take[4] = ~choice.load & choice.advance & (choice.step_select == STEP_FIRST);
      choice.take[3] = ~choice.load & choice.advance & (choice.step_select == STEP_PART);
      choice.take[2] = ~choice.load & choice.advance & (choice.step_select == STEP_NEXT_ENTRY);
      choice.take[1] = ~choice.load & choice.advance & (choice.step_select == STEP_OWN_ENTRY);
      choice.take[0] = ~choice.load & ~(choice.advance & (choice.step_select != STEP_NONE));
    end
  end

  assign decision = engine_hold ? decide[1].choice : decide[0].choice;
  assign issue_part = decision.issue_part;
  assign issue_header = decision.issue_header;
  assign issue_end = decision.issue_end;
  assign issue_pass = decision.issue_pass;
  assign beat_pop = decision.beat_pop;
  assign end_frame = decision.end_frame;
  assign close = decision.close;
  assign truncate = decision.truncate;
  assign open_frame = decision.open_frame;
  assign open_from_next = decision.open_from_next;
  assign open_from_incoming = decision.open_from_incoming;
  assign item0_started = decision.item0_started;
  assign pop_crossing = decision.pop_crossing;

  logic       queue_room;
  logic       land_in_second;
  item_t      incoming;
  logic       predecessor_section;
  logic [5:0] predecessor_final;
  logic [4:0] in_width;
  logic [6:0] prb_nibbles;
  logic [5:0] lead;

  // incoming descriptor

  assign land_in_second = ~decision.pop_second & (decision.pop_item ? item1_valid : item0_valid);
  assign queue_room = ~(item0_valid & item1_valid) | decision.pop_item;
  assign predecessor_section = decision.pop_item ? (item1.kind == ITEM_SECTION) : (item0.kind == ITEM_SECTION);
  assign predecessor_final = decision.pop_item ? item1.final_step : item0.final_step;

  always_comb begin
    in_width = desc.in_method ? desc.in_width : 5'd16;
    lead = desc.dynamic ? 6'd12 : 6'd8;
    incoming = '0;
    incoming.pending = 1'b1;
    incoming.fresh = 1'b1;
    incoming.cause = desc.cause;
    incoming.section_header = desc.section_header;
    incoming.dynamic = desc.dynamic;
    incoming.prb_left = desc.prb_count;
    incoming.in_method = desc.in_method;
    incoming.in_width = desc.in_width;
    incoming.out_method = desc.out_method;
    incoming.out_width = desc.out_width;
    incoming.part_step = 6'(in_width) * 6'(LANES / 4);
    incoming.first_step = incoming.part_step + (desc.in_method ? 6'd2 : 6'd0);
    incoming.final_step = (desc.prb_count == '0) ? 6'd0 : incoming.part_step;
    prb_nibbles = 7'(PARTS) * {1'b0, incoming.part_step} + (desc.in_method ? 7'd2 : 7'd0);
    incoming.cross_one = (prb_nibbles >= 7'd65) ? 7'd0 : 7'd65 - prb_nibbles;
    incoming.cross_two = 7'(8'd129 - {1'b0, prb_nibbles});
    if (land_in_second && predecessor_section) begin
      incoming.entry_step = predecessor_final + lead;
    end else begin
      incoming.entry_step = lead;
    end
    case (desc.kind)
      DESC_SECTION: begin
        incoming.kind = ITEM_SECTION;
        incoming.frame_start = stage_valid;
        incoming.vlan = stage_vlan;
        incoming.check_length = stage_check_length;
        incoming.message_end = stage_message_end;
      end
      DESC_END: begin
        incoming.kind = ITEM_END;
        incoming.frame_start = stage_valid;
        incoming.vlan = stage_vlan;
        incoming.check_length = stage_check_length;
        incoming.message_end = stage_message_end;
      end
      default: begin
        incoming.kind = (desc.frame_class == CLASS_PASS) ? ITEM_PASS : ITEM_DROP;
        incoming.vlan = desc.vlan;
        incoming.check_length = desc.check_length;
        incoming.message_end = desc.message_end;
      end
    endcase
  end

  // queue update
  always_comb begin
    desc_to_stage = 1'b0;
    desc_to_queue = 1'b0;
    if (desc_valid) begin
      if (desc.kind == DESC_FRAME && desc.frame_class == CLASS_TRANSFORM) begin
        desc_to_stage = ~stage_valid;
      end else begin
        desc_to_queue = queue_room;
      end
    end

    item0_next = item0;
    item1_next = item1;
    item0_valid_next = item0_valid;
    item1_valid_next = item1_valid;

    if (decision.issue_part || decision.issue_header) begin
      item0_next.fresh = 1'b0;
    end
    if (decision.item0_started) begin
      item0_next.prb_left = item0.prb_left - 9'd1;
    end
    if (decision.item0_header_done) begin
      item0_next.frame_start = 1'b0;
    end
    if (item0.pending && (decision.load || decision.advance)) begin
      item0_next.pending = 1'b0;
    end

    // Item 1 is loaded only from incoming, whose pending and fresh bits are set and whose cross_two is odd. Item 0
    // takes those bits as constants, because synthesis removes them from item 1, which has no reset.
    if (decision.pop_item) begin
      item0_next = item1;
      item0_next.pending = 1'b1;
      item0_next.fresh = 1'b1;
      item0_next.cross_two[0] = 1'b1;
      item0_valid_next = item1_valid;
      item1_valid_next = 1'b0;
      if (decision.step_select == STEP_NEXT_ENTRY || decision.open_from_next) begin
        item0_next.pending = 1'b0;
      end
    end
    if (decision.pop_second) begin
      item0_valid_next = 1'b0;
    end

    if (desc_to_queue) begin
      if (land_in_second) begin
        item1_next = incoming;
        item1_valid_next = 1'b1;
      end else begin
        item0_next = incoming;
        item0_next.pending = ~decision.open_from_incoming;
        item0_valid_next = 1'b1;
      end
    end

    item0_load = decision.pop_item | desc_to_queue | decision.issue_part | decision.issue_header
                      | decision.load | decision.advance;
  end


  always_ff @(posedge clk) begin
    if (rst) begin
      item0_valid <= 1'b0;
      item1_valid <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      item0_valid <= item0_valid_next;
      item1_valid <= item1_valid_next;
      if (desc_to_stage) begin
        stage_valid <= 1'b1;
      end else if (desc_to_queue && (desc.kind == DESC_SECTION || desc.kind == DESC_END)) begin
        stage_valid <= 1'b0;
      end
    end
  end

  logic item0_clock;
  logic item1_clock;
  logic stage_clock;


  fhc_clock_gate u_item0_gate (
    .clk         (clk),
    .enable      (item0_load),
    .test_enable (scan_en),
    .gated_clk   (item0_clock)
  );

  fhc_clock_gate u_item1_gate (
    .clk         (clk),
    .enable      (desc_to_queue),
    .test_enable (scan_en),
    .gated_clk   (item1_clock)
  );

  fhc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (desc_to_stage),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge item0_clock) begin
    item0 <= item0_next;
  end

  always_ff @(posedge item1_clock) begin
    item1 <= item1_next;
  end

  always_ff @(posedge stage_clock) begin
    stage_vlan <= desc.vlan;
    stage_check_length <= desc.check_length;
    stage_message_end <= desc.message_end;
  end

  // frame state
  always_ff @(posedge clk) begin
    if (rst) begin
      between_frames <= 1'b1;
      frame_truncated <= 1'b0;
      tail_popped <= 1'b0;
      header_owed <= 1'b0;
      in_prb <= 1'b0;
      part <= 2'd0;
      quiet_count <= 3'd0;
    end else begin
      if (open_frame || open_from_next || open_from_incoming) begin
        between_frames <= 1'b0;
      end else if (end_frame) begin
        between_frames <= 1'b1;
      end

      if (open_frame || end_frame) begin
        frame_truncated <= 1'b0;
      end else if (truncate) begin
        frame_truncated <= 1'b1;
      end

      // A transformed frame owes the packer its header until a token with frame_start has gone, so that
      // an end token cut before the frame's first part pops the header in its place. A frame opened on the
      // last token of the frame before owes it even when that token carries frame_start.
      if (open_from_next || open_from_incoming) begin
        header_owed <= 1'b1;
      end else if ((issue_part || issue_header) && issue_token.frame_start) begin
        header_owed <= 1'b0;
      end else if (open_frame) begin
        header_owed <= 1'b1;
      end else if (end_frame) begin
        header_owed <= 1'b0;
      end

      if (open_frame || end_frame) begin
        tail_popped <= 1'b0;
      end else if (pop_crossing && last0) begin
        tail_popped <= 1'b1;
      end

      if (item0_started) begin
        in_prb <= 1'b1;
        part <= 2'd1;
      end else if (prb_done) begin
        in_prb <= 1'b0;
        part <= 2'd0;
      end else if (in_prb) begin
        part <= part + 2'd1;
      end

      if (token_valid || stage_one_valid || issue_part || issue_header || issue_end || !lanes_empty) begin
        quiet_count <= 3'd0;
      end else if (quiet_count != 3'(QUIET_CYCLES)) begin
        quiet_count <= quiet_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop_crossing && last0) begin
      tail_length <= head_beat_length[0];
      tail_malformed <= head_beat_malformed[0];
    end
    if (open_frame) begin
      frame_vlan <= item0.vlan;
      frame_check_length <= item0.check_length;
      frame_message_end <= item0.message_end;
    end else if (open_from_next) begin
      frame_vlan <= item1.vlan;
      frame_check_length <= item1.check_length;
      frame_message_end <= item1.message_end;
    end else if (open_from_incoming) begin
      frame_vlan <= stage_vlan;
      frame_check_length <= stage_check_length;
      frame_message_end <= stage_message_end;
    end
  end

  // start offset copies, each with its own adders so that synthesis keeps them apart
  // The sums for every step are formed from registers ahead of the decision, which then only selects.
  function automatic logic [6:0] start_next(input logic [5:0] take, input logic [6:0] load_value, input logic [6:0] start,
                                            input logic [5:0] first_sum, input logic [5:0] part_sum,
                                            input logic [5:0] next_sum, input logic [5:0] own_sum);
    return ({7{take[5]}} & load_value)
         | ({7{take[4]}} & {1'b0, first_sum})
         | ({7{take[3]}} & {1'b0, part_sum})
         | ({7{take[2]}} & {1'b0, next_sum})
         | ({7{take[1]}} & {1'b0, own_sum})
         | ({7{take[0]}} & start);
  endfunction

  for (genvar copy = 0; copy <= REPLICAS; copy++) begin : offset
    logic [6:0] start;
    logic [5:0] first_sum;
    logic [5:0] part_sum;
    logic [5:0] next_sum;
    logic [5:0] own_sum;
    logic [6:0] free_value;
    logic [6:0] held_value;

    assign first_sum = start[5:0] + item0.first_step;
    assign part_sum = start[5:0] + item0.part_step;
    assign next_sum = start[5:0] + item1.entry_step;
    assign own_sum = start[5:0] + item0.entry_step;
    assign free_value = start_next(decide[0].choice.take, decide[0].choice.load_value, start,
                                first_sum, part_sum, next_sum, own_sum);
    assign held_value = start_next(decide[1].choice.take, decide[1].choice.load_value, start,
                                first_sum, part_sum, next_sum, own_sum);

    // The reset keeps an unknown offset out of the pop and ready logic in four-state simulation of the netlist.
    always_ff @(posedge clk) begin
      if (rst) begin
        start <= '0;
      end else if (engine_hold) begin
        start <= held_value;
      end else begin
        start <= free_value;
      end
    end

    if (copy == REPLICAS) begin : control
      assign start_control = start;
    end else begin : network
      assign start_copy[copy] = start;
    end
  end

  // nibble shift over head entries 0 and 1, most significant shift first
  for (genvar level = LEVELS - 1; level >= 0; level--) begin : shift
    localparam int WIDTH = PART_NIBBLES + (1 << level) - 1;
    localparam int INPUT_WIDTH = (level == LEVELS - 1) ? PART_NIBBLES + LOAD_LIMIT : PART_NIBBLES + (2 << level) - 1;
    logic [WIDTH-1:0][3:0] nibbles;
    logic [INPUT_WIDTH-1:0][3:0] source;

    if (level == LEVELS - 1) begin : from_window
      for (genvar i = 0; i < INPUT_WIDTH; i++) begin : column
        assign source[i] = head_beat_data[i / 64][255 - 4 * (i % 64) -: 4];
      end
    end else begin : from_level
      assign source = shift[level + 1].nibbles;
    end

    // offsets of 64 and more only follow a load (at most LOAD_LIMIT), and the top columns never take the 64 shift
    for (genvar i = 0; i < WIDTH; i++) begin : column
      localparam int COPY = i * REPLICAS / WIDTH;
      if (level == LEVELS - 1 && i > PART_NIBBLES - 1 + LOAD_LIMIT - 64) begin : unshifted
        assign nibbles[i] = source[i];
      end else begin : shifted
        assign nibbles[i] = start_copy[COPY][level] ? source[i + (1 << level)] : source[i];
      end
    end
  end

  // stage one: aligned part and its sideband
  token_t                stage_one_token;
  logic [PART_BITS-1:0]  stage_one_bits;
  logic                  aligned_clock;

  always_comb begin
    issue_token = '0;
    issue_token.frame_start = item0.frame_start & item0.fresh;
    issue_token.vlan = frame_vlan;
    issue_token.section_start = item0.fresh;
    issue_token.dynamic = item0.dynamic;
    issue_token.section_header = item0.section_header;
    issue_token.part = item0_started ? 2'd0 : part;
    issue_token.in_method = item0.in_method;
    issue_token.in_width = item0.in_width;
    issue_token.out_method = item0.out_method;
    issue_token.out_width = item0.out_width;
    issue_token.cause = CAUSE_NONE;
    if (issue_part) begin
      issue_token.kind = TOKEN_PART;
      issue_token.section_start = item0.fresh & item0_started;
      issue_token.frame_start = item0.frame_start & item0.fresh & item0_started;
    end else if (issue_header) begin
      issue_token.kind = TOKEN_HEADER;
      if (item0.kind == ITEM_END) begin
        issue_token.vlan = item0.vlan;
        issue_token.section_start = 1'b0;
      end
    end else if (issue_end) begin
      issue_token = '0;
      issue_token.kind = TOKEN_END;
      issue_token.frame_start = header_owed;
      issue_token.vlan = end_vlan;
      issue_token.cause = end_cause;
    end
    if (close) begin
      issue_token.frame_end = 1'b1;
      issue_token.cause = end_cause;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_one_valid <= 1'b0;
    end else begin
      stage_one_valid <= issue_part | issue_header | issue_end;
    end
  end

  always_ff @(posedge clk) begin
    stage_one_token <= issue_token;
  end

  fhc_clock_gate u_aligned_gate (
    .clk         (clk),
    .enable      (issue_part),
    .test_enable (scan_en),
    .gated_clk   (aligned_clock)
  );

  for (genvar i = 0; i < PART_NIBBLES; i++) begin : aligned
    always_ff @(posedge aligned_clock) begin
      stage_one_bits[PART_BITS - 1 - 4 * i -: 4] <= shift[0].nibbles[i];
    end
  end

  // stage two: lane split by width
  logic                  is_value_part;
  logic                  has_parameter;
  logic [VALUE_BITS-1:0] value_bits;
  logic [4:0]            width;
  logic [3:0]            prb_exponent;
  logic [3:0]            held_exponent;
  lane_values_t          split_values;
  lane_values_t          candidates [16];
  logic                  values_clock;
  token_t                output_token;

  assign is_value_part = stage_one_valid & (stage_one_token.kind == TOKEN_PART);
  assign has_parameter = stage_one_token.in_method & (stage_one_token.part == 2'd0);
  assign value_bits = has_parameter ? stage_one_bits[PART_BITS-9 -: VALUE_BITS] : stage_one_bits[PART_BITS-1 -: VALUE_BITS];
  assign width = stage_one_token.in_method ? stage_one_token.in_width : 5'd16;

  always_comb begin
    if (!stage_one_token.in_method) begin
      prb_exponent = 4'd0;
    end else if (stage_one_token.part == 2'd0) begin
      prb_exponent = stage_one_bits[PART_BITS-5 -: 4];
    end else begin
      prb_exponent = held_exponent;
    end
  end

  for (genvar w = 1; w <= 16; w++) begin : candidate
    for (genvar lane = 0; lane < LANES; lane++) begin : lane_field
      assign candidates[w-1][lane] = 16'(value_bits[VALUE_BITS - 1 - lane * w -: w]);
    end
  end

  always_comb begin
    split_values = '0;
    for (int w = 1; w <= 16; w++) begin
      if (width == 5'(w)) begin
        split_values = split_values | candidates[w-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (is_value_part) begin
      held_exponent <= prb_exponent;
    end
  end

  fhc_clock_gate u_values_gate (
    .clk         (clk),
    .enable      (stage_one_valid),
    .test_enable (scan_en),
    .gated_clk   (values_clock)
  );

  always_comb begin
    output_token = stage_one_token;
    output_token.exponent = is_value_part ? prb_exponent : 4'd0;
  end

  always_ff @(posedge values_clock) begin
    mantissa <= is_value_part ? split_values : '0;
    token <= output_token;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= stage_one_valid;
    end
  end

  // pass-through beats
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_valid <= 1'b0;
    end else begin
      pass_valid <= issue_pass;
    end
  end

  logic pass_clock;

  fhc_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (issue_pass),
    .test_enable (scan_en),
    .gated_clk   (pass_clock)
  );

  always_ff @(posedge pass_clock) begin
    pass_data <= to_stream(head_beat_data[0]);
    pass_count <= head_beat_count[0];
    pass_last <= last0;
    pass_cause <= (last0 && head_beat_malformed[0]) ? CAUSE_MALFORMED : CAUSE_NONE;
  end

endmodule
