module fhc_ingress (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  clear_busy,

  input  logic [255:0]          s_axis_tdata,
  input  logic [31:0]           s_axis_tkeep,
  input  logic                  s_axis_tlast,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,

  output logic                  frames_in,

  output logic [1:0][255:0]     parser_beat_data,
  output logic [fhc_pkg::PARSER_BEATS-1:0] parser_beat_last,
  output logic [1:0][5:0]       parser_beat_count,
  output logic [1:0][15:0]      parser_beat_frame_length,
  output logic [1:0]            parser_beat_malformed,
  output logic [fhc_pkg::PARSER_BEATS-1:0] parser_beat_valid,
  input  logic [fhc_pkg::PARSER_ADVANCE_BITS-1:0] parser_advance,
  output logic [fhc_pkg::INGRESS_COUNT_BITS-1:0] parser_beats_ahead,
  output logic                  incoming_first,
  output logic [7:0]            incoming_index,

  output logic [2:0][255:0]     head_beat_data,
  output logic [2:0]            head_beat_last,
  output logic [2:0][5:0]       head_beat_count,
  output logic [2:0][15:0]      head_beat_frame_length,
  output logic [2:0]            head_beat_malformed,
  output logic [2:0]            head_beat_valid,
  output logic [fhc_pkg::INGRESS_COUNT_BITS-1:0] head_count,
  input  logic [1:0]            head_pop
);

  import fhc_pkg::*;

  localparam int DEPTH = INGRESS_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = INGRESS_COUNT_BITS;
  localparam int HEAD = 3;
  localparam int AHEAD = PARSER_BEATS;
  localparam int SLICES = 5;

  typedef struct packed {
    logic [255:0] data;
    logic         last;
    logic         malformed;
    logic [5:0]   count;
    logic [15:0]  frame_length;
  } beat_t;

  localparam int WORD_BITS = $bits(beat_t);
  localparam int STATUS_BITS = 22;
  localparam int SLICE_BITS = WORD_BITS / SLICES;

  logic [255:0]            edge_data;
  logic [31:0]             edge_keep;
  logic                    edge_last;
  logic                    edge_valid;

  logic [DEPTH-1:0][255:0] entry_data;
  logic [DEPTH-1:0]        entry_last;
  logic [DEPTH-1:0][5:0]   entry_count;
  logic [DEPTH-1:0][15:0]  entry_frame_length;
  logic [DEPTH-1:0]        entry_malformed;
  logic [DEPTH-1:0]        beat_clock;
  logic [DEPTH-1:0]        status_clock;
  beat_t [DEPTH-1:0]       entry_word;
  beat_t                   incoming;
  logic [STATUS_BITS-1:0]  late_status;
  beat_t [HEAD-1:0]        head_word;
  beat_t [AHEAD-1:0]       parser_word;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   entries_held;

  logic [30:0]             keep_step;
  logic                    keep_ordered;
  logic [31:0]             keep_top;
  logic                    keep_bad;
  logic [5:0]              ordered_bytes;
  logic [3:0][3:0]         keep_partial;
  logic                    late;
  logic                    pending_late;
  logic [POINTER_BITS-1:0] pending_slot;
  logic [3:0][3:0]         pending_partial;
  logic [11:0]             pending_before;

  logic [5:0]              late_bytes;
  logic [11:0]             beats_before;
  logic [10:0]             beats_next;
  logic [10:0]             length_upper;
  logic                    length_saturated;
  logic [15:0]             frame_length;
  logic [15:0]             late_length;
  logic                    frame_malformed;
  logic                    beat_malformed;
  logic [1:0]              visible_new;

  // port registers
  always_ff @(posedge clk) begin
    edge_data <= s_axis_tdata;
    edge_keep <= s_axis_tkeep;
    edge_last <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      edge_valid <= 1'b0;
      frames_in <= 1'b0;
    end else begin
      edge_valid <= s_axis_tvalid & s_axis_tready;
      frames_in <= edge_valid & edge_last;
    end
  end

  // A beat accepted under the next value lands two cycles from now, when entries_held is at most its value now
  // plus edge_valid and s_axis_tready, because pops only lower it. The rule keeps that sum below DEPTH, so the
  // beat always lands in a free entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ~clear_busy & ((COUNT_BITS + 1)'(entries_held) + (COUNT_BITS + 1)'(edge_valid)
                                     + (COUNT_BITS + 1)'(s_axis_tready) <= (COUNT_BITS + 1)'(DEPTH - 1));
    end
  end

  // flow index of a frame's first beat as it lands, for the parser's flow lookups
  logic [15:0] incoming_type;

  assign incoming_type = {edge_data[8 * 12 +: 8], edge_data[8 * 13 +: 8]};
  assign incoming_first = edge_valid & (beats_before == '0);
  assign incoming_index = (incoming_type == ETHERTYPE_VLAN || incoming_type == ETHERTYPE_STAG) ? edge_data[8 * 23 +: 8]
                                                                                              : edge_data[8 * 19 +: 8];

  // keep checks
  assign keep_step = edge_keep[31:1] & ~edge_keep[30:0];
  assign keep_ordered = ~(|keep_step);
  assign keep_top = edge_keep & ~{1'b0, edge_keep[31:1]};

  always_comb begin
    if (edge_last) begin
      keep_bad = ~edge_keep[0] | ~keep_ordered;
    end else begin
      keep_bad = ~(&edge_keep);
    end
  end

  // byte count of a keep of 2^n - 1, from its top bit
  always_comb begin
    ordered_bytes = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      ordered_bytes = ordered_bytes | ({6{keep_top[bit_index]}} & 6'(bit_index + 1));
    end
  end

  // A keep with a zero below a one is counted bit by bit over two cycles, and readers see that entry one cycle
  // after its data lands. Every other beat is complete and visible as it lands.
  assign late = edge_valid & ~keep_ordered;

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      keep_partial[part] = '0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        keep_partial[part] = keep_partial[part] + 4'(edge_keep[8 * part + bit_index]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_late <= 1'b0;
    end else begin
      pending_late <= late;
    end
  end

  always_ff @(posedge clk) begin
    pending_slot <= write_pointer;
    pending_partial <= keep_partial;
    pending_before <= beats_before;
  end

  assign late_bytes = 6'(pending_partial[0]) + 6'(pending_partial[1]) + 6'(pending_partial[2]) + 6'(pending_partial[3]);

  // frame length, saturated at 16 bits
  assign beats_next = beats_before[10:0] + 11'd1;
  assign length_saturated = beats_before[11] | (edge_keep[31] & (&beats_before[10:0]));

  always_comb begin
    if (edge_keep[31]) begin
      length_upper = beats_next;
    end else begin
      length_upper = beats_before[10:0];
    end
  end

  always_comb begin
    if (length_saturated) begin
      frame_length = 16'hFFFF;
    end else begin
      frame_length = {length_upper, ordered_bytes[4:0]};
    end
  end

  // a late keep is never all ones, so its length is the beats before it and its own bytes
  always_comb begin
    if (pending_before[11]) begin
      late_length = 16'hFFFF;
    end else begin
      late_length = {pending_before[10:0], late_bytes[4:0]};
    end
  end

  assign late_status = {late_bytes, late_length};

  assign beat_malformed = frame_malformed | keep_bad;

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_before <= '0;
      frame_malformed <= 1'b0;
    end else if (edge_valid) begin
      if (edge_last) begin
        beats_before <= '0;
        frame_malformed <= 1'b0;
      end else begin
        if (!beats_before[11]) begin
          beats_before <= beats_before + 12'd1;
        end
        frame_malformed <= beat_malformed;
      end
    end
  end

  // entries
  for (genvar slot = 0; slot < DEPTH; slot++) begin : entry
    fhc_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (edge_valid && write_pointer == POINTER_BITS'(slot)),
      .test_enable (scan_en),
      .gated_clk   (beat_clock[slot])
    );

    logic late_hit;

    assign late_hit = pending_late && pending_slot == POINTER_BITS'(slot);

    fhc_clock_gate u_status_gate (
      .clk         (clk),
      .enable      ((edge_valid && write_pointer == POINTER_BITS'(slot)) || late_hit),
      .test_enable (scan_en),
      .gated_clk   (status_clock[slot])
    );

    always_ff @(posedge beat_clock[slot]) begin
      entry_data[slot] <= to_stream(edge_data);
      entry_last[slot] <= edge_last;
      entry_malformed[slot] <= beat_malformed;
    end

    always_ff @(posedge status_clock[slot]) begin
      if (late_hit) begin
        {entry_count[slot], entry_frame_length[slot]} <= late_status;
      end else begin
        {entry_count[slot], entry_frame_length[slot]} <= {ordered_bytes, frame_length};
      end
    end
  end

  // write pointer and occupancy, head_pop only picks among precomputed values
  logic [COUNT_BITS-1:0] held_after [3];
  logic       head_pop_any;
  logic       head_pop_two;

  assign head_pop_any = |head_pop;
  assign head_pop_two = head_pop == 2'd2;

  for (genvar amount = 0; amount < 3; amount++) begin : held
    assign held_after[amount] = entries_held + COUNT_BITS'(edge_valid) - COUNT_BITS'(amount);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      entries_held <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(edge_valid);
      if (head_pop_two) begin
        entries_held <= held_after[2];
      end else if (head_pop_any) begin
        entries_held <= held_after[1];
      end else begin
        entries_held <= held_after[0];
      end
    end
  end

  // no write into a full fifo
  write_into_full: assert property (@(posedge clk) disable iff (rst) !edge_valid || entries_held < COUNT_BITS'(DEPTH));

  // entries as words
  assign incoming = {to_stream(edge_data), edge_last, beat_malformed, ordered_bytes, frame_length};

  for (genvar slot = 0; slot < DEPTH; slot++) begin : word
    assign entry_word[slot] = {entry_data[slot], entry_last[slot], entry_malformed[slot], entry_count[slot],
                               entry_frame_length[slot]};
  end

  // entries that become visible this cycle, a late one first
  assign visible_new = 2'(pending_late) + 2'(edge_valid & keep_ordered);

  // reader windows
  // Every position holds the entry of its own slot in registers, is refilled from SIZE slots further on when
  // popped, and follows any write into its slot. Outputs rotate over the positions through one mux level whose
  // selects are replicated registers, SLICE_BITS loads a bit. A reader pops at most SIZE beats a cycle, so no
  // position is refilled twice in one cycle.
  for (genvar reader = 0; reader < 2; reader++) begin : window
    localparam int SIZE = (reader == 0) ? HEAD : AHEAD;
    localparam int MOST = (reader == 0) ? 2 : AHEAD;
    localparam int POP_BITS = $clog2(MOST + 1);
    localparam int COPIES = SIZE * SLICES;

    logic [POP_BITS-1:0]         pop;
    logic [MOST:1]               popped;
    logic [COUNT_BITS-1:0]       count;
    logic [COUNT_BITS-1:0]       count_after [MOST + 1];
    logic [SIZE-1:0]             valid;
    logic [SIZE-1:0]             valid_after [MOST + 1];
    logic [COPIES:0][SIZE-1:0]   offset;
    logic [SIZE-1:0]             oldest;
    logic                        offset_clock;
    beat_t [SIZE-1:0]            held_word;
    beat_t [SIZE-1:0]            presented;

    if (reader == 0) begin : head_pops
      assign pop = head_pop;
    end else begin : parser_pops
      assign pop = parser_advance;
    end

    // at least that many beats popped
    for (genvar amount = 1; amount <= MOST; amount++) begin : at_least
      if (amount == 1) begin : any
        assign popped[amount] = |pop;
      end else if (amount == MOST) begin : most
        assign popped[amount] = pop == POP_BITS'(MOST);
      end else begin : some
        assign popped[amount] = pop >= POP_BITS'(amount);
      end
    end

    // fill level and valid flags
    for (genvar amount = 0; amount <= MOST; amount++) begin : after
      assign count_after[amount] = count + COUNT_BITS'(visible_new) - COUNT_BITS'(amount);
      for (genvar k = 0; k < SIZE; k++) begin : flag
        assign valid_after[amount][k] = count_after[amount] > COUNT_BITS'(k);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= '0;
        valid <= '0;
      end else begin
        count <= count_after[0];
        valid <= valid_after[0];
        for (int amount = 1; amount <= MOST; amount++) begin
          if (popped[amount]) begin
            count <= count_after[amount];
            valid <= valid_after[amount];
          end
        end
      end
    end

    // oldest position, one-hot, one copy for each output slice and one for the refills
    fhc_clock_gate u_offset_gate (
      .clk         (clk),
      .enable      (rst | popped[1]),
      .test_enable (scan_en),
      .gated_clk   (offset_clock)
    );

    for (genvar copy = 0; copy <= COPIES; copy++) begin : offset_copy
      (* keep *) logic [SIZE-1:0] value;
      logic [MOST:1][SIZE-1:0] step;

      for (genvar amount = 1; amount <= MOST; amount++) begin : rotate_by
        for (genvar position = 0; position < SIZE; position++) begin : rotate
          assign step[amount][(position + amount) % SIZE] = value[position];
        end
      end

      always_ff @(posedge offset_clock) begin
        if (rst) begin
          value <= SIZE'(1);
        end else begin
          value <= step[1];
          for (int amount = 2; amount <= MOST; amount++) begin
            if (popped[amount]) begin
              value <= step[amount];
            end
          end
        end
      end

      assign offset[copy] = value;
    end

    assign oldest = offset[COPIES];

    // positions
    for (genvar position = 0; position < SIZE; position++) begin : entry
      logic                             refill;
      logic                             select_clock;
      logic                             held_beat_clock;
      logic                             held_status_clock;
      logic [POINTER_BITS-1:0]          slot;
      logic [POINTER_BITS-1:0]          refill_slot;
      logic [SLICES-1:0][DEPTH-1:0]     refill_select;
      logic                             data_hit;
      logic                             data_refill_hit;
      logic                             status_hit;
      logic                             status_refill_hit;
      beat_t                            refill_word;
      logic [STATUS_BITS-1:0]           held_status;
      logic [WORD_BITS-1:STATUS_BITS]   held_beat;

      // a pop of n refills the oldest position and the n - 1 after it
      always_comb begin
        refill = 1'b0;
        for (int amount = 1; amount <= MOST; amount++) begin
          refill = refill | (oldest[(position + SIZE + 1 - amount) % SIZE] & popped[amount]);
        end
      end

      fhc_clock_gate u_select_gate (
        .clk         (clk),
        .enable      (rst | refill),
        .test_enable (scan_en),
        .gated_clk   (select_clock)
      );

      always_ff @(posedge select_clock) begin
        if (rst) begin
          slot <= POINTER_BITS'(position);
        end else begin
          slot <= slot + POINTER_BITS'(SIZE);
        end
      end

      assign refill_slot = slot + POINTER_BITS'(SIZE);

      for (genvar copy = 0; copy < SLICES; copy++) begin : select_copy
        (* keep *) logic [DEPTH-1:0] value;

        always_ff @(posedge select_clock) begin
          if (rst) begin
            value <= DEPTH'(1) << (position + SIZE);
          end else begin
            value <= {value[DEPTH-SIZE-1:0], value[DEPTH-1:DEPTH-SIZE]};
          end
        end

        assign refill_select[copy] = value;
      end

      // refill mux, one select copy a slice
      for (genvar part = 0; part < SLICES; part++) begin : refill_slice
        always_comb begin
          refill_word[part * SLICE_BITS +: SLICE_BITS] = '0;
          for (int source = 0; source < DEPTH; source++) begin
            refill_word[part * SLICE_BITS +: SLICE_BITS] |= {SLICE_BITS{refill_select[part][source]}}
                                                            & entry_word[source][part * SLICE_BITS +: SLICE_BITS];
          end
        end
      end

      // A write never lands in a slot that its reader pops in the same cycle, because a popped entry is held
      // and complete. So the bypass selects below carry no pop term and only the clock enables see the pop.
      assign data_hit = edge_valid & (write_pointer == slot);
      assign data_refill_hit = edge_valid & (write_pointer == refill_slot);
      assign status_hit = pending_late & (pending_slot == slot);
      assign status_refill_hit = pending_late & (pending_slot == refill_slot);

      fhc_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (refill | data_hit),
        .test_enable (scan_en),
        .gated_clk   (held_beat_clock)
      );

      fhc_clock_gate u_status_gate (
        .clk         (clk),
        .enable      (refill | data_hit | status_hit),
        .test_enable (scan_en),
        .gated_clk   (held_status_clock)
      );

      always_ff @(posedge held_beat_clock) begin
        if (data_hit || data_refill_hit) begin
          held_beat <= incoming[WORD_BITS-1:STATUS_BITS];
        end else begin
          held_beat <= refill_word[WORD_BITS-1:STATUS_BITS];
        end
      end

      always_ff @(posedge held_status_clock) begin
        if (status_hit || status_refill_hit) begin
          held_status <= late_status;
        end else if (data_hit || data_refill_hit) begin
          held_status <= incoming[STATUS_BITS-1:0];
        end else begin
          held_status <= refill_word[STATUS_BITS-1:0];
        end
      end

      assign held_word[position] = {held_beat, held_status};
    end

    // output k is the position k after the oldest
    for (genvar k = 0; k < SIZE; k++) begin : view
      for (genvar part = 0; part < SLICES; part++) begin : view_slice
        localparam int COPY = k * SLICES + part;

        always_comb begin
          presented[k][part * SLICE_BITS +: SLICE_BITS] = '0;
          for (int position = 0; position < SIZE; position++) begin
            presented[k][part * SLICE_BITS +: SLICE_BITS] |= {SLICE_BITS{offset[COPY][(position + SIZE - k) % SIZE]}}
                                                             & held_word[position][part * SLICE_BITS +: SLICE_BITS];
          end
        end
      end
    end

    if (reader == 0) begin : unpacker_side
      assign head_word = presented;
      assign head_beat_valid = valid;
      assign head_count = count;
    end else begin : parser_side
      assign parser_word = presented;
      assign parser_beat_valid = valid;
      assign parser_beats_ahead = count;
    end
  end

  // ports
  for (genvar k = 0; k < 2; k++) begin : parser_port
    assign parser_beat_data[k] = parser_word[k].data;
    assign parser_beat_count[k] = parser_word[k].count;
    assign parser_beat_frame_length[k] = parser_word[k].frame_length;
    assign parser_beat_malformed[k] = parser_word[k].malformed;
  end

  for (genvar k = 0; k < AHEAD; k++) begin : parser_last
    assign parser_beat_last[k] = parser_word[k].last;
  end

  for (genvar k = 0; k < HEAD; k++) begin : head_port
    assign head_beat_data[k] = head_word[k].data;
    assign head_beat_last[k] = head_word[k].last;
    assign head_beat_count[k] = head_word[k].count;
    assign head_beat_frame_length[k] = head_word[k].frame_length;
    assign head_beat_malformed[k] = head_word[k].malformed;
  end

endmodule
