module fhc_packer
  import fhc_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              lanes_valid,
  // input formats are used up in the lanes
  /* verilator lint_off UNUSEDSIGNAL */
  input  token_t            lanes_token,
  /* verilator lint_on UNUSEDSIGNAL */
  input  lane_values_t      lanes_value,
  input  logic [4:0]        lanes_saturated,

  input  logic              header_valid,
  input  frame_header_t     header,
  output logic              header_pop,

  input  logic              pass_valid,
  input  logic [255:0]      pass_data,
  input  logic [5:0]        pass_count,
  input  logic              pass_last,
  input  cause_e            pass_cause,

  output logic [1:0]        write_valid,
  output logic [1:0][255:0] write_data,
  output logic              end_valid,
  output cause_e            end_cause,
  output logic [5:0]        end_last_count,
  output logic [15:0]       end_message_size,
  output logic              end_patch,
  output logic              end_vlan,
  output logic              end_pass,
  output logic [15:0]       end_sections,
  output logic [15:0]       end_prbs,
  output logic [15:0]       end_saturated
);

  localparam int REPLICAS        = 8;
  localparam int VALUE_BITS      = 16 * LANES;
  localparam int CONTENT_BITS    = 56 + VALUE_BITS;
  localparam int CONTENT_NIBBLES = CONTENT_BITS / 4;
  localparam int LEVELS          = 6;
  localparam int SLICE_BITS      = 256 / REPLICAS;

  // compaction: every width places lane k at bit k*w of the part
  logic                  is_part;
  logic [4:0]            width;
  logic [VALUE_BITS-1:0] candidates [16];
  logic [VALUE_BITS-1:0] packed_values;

  assign is_part = lanes_valid & (lanes_token.kind == TOKEN_PART);
  assign width = lanes_token.out_method ? lanes_token.out_width : 5'd16;

  for (genvar w = 1; w <= 16; w++) begin : candidate
    for (genvar lane = 0; lane < LANES; lane++) begin : lane_field
      assign candidates[w-1][VALUE_BITS - 1 - lane * w -: w] = lanes_value[lane][w-1:0];
    end
    if (LANES * w < VALUE_BITS) begin : tail
      assign candidates[w-1][VALUE_BITS - 1 - LANES * w : 0] = '0;
    end
  end

  always_comb begin
    packed_values = '0;
    for (int w = 1; w <= 16; w++) begin
      if (is_part && width == 5'(w)) begin
        packed_values = packed_values | candidates[w-1];
      end
    end
  end

  // section header and parameter byte ahead of the values
  logic                    has_parameter;
  logic                    has_section_header;
  logic [VALUE_BITS+7:0]   with_parameter;
  logic [CONTENT_BITS-1:0] content;
  logic [6:0]              content_length;
  logic [6:0]              value_length;
  logic [6:0]              header_length;

  assign has_parameter = is_part & (lanes_token.part == 2'd0) & lanes_token.out_method;
  assign has_section_header = lanes_valid & lanes_token.section_start & (lanes_token.kind != TOKEN_END);

  always_comb begin
    if (has_parameter) begin
      with_parameter = {4'd0, lanes_token.exponent, packed_values};
    end else begin
      with_parameter = {packed_values, 8'd0};
    end

    if (!has_section_header) begin
      content = {with_parameter, 48'd0};
      header_length = 7'd0;
    end else if (lanes_token.dynamic) begin
      content = {lanes_token.section_header, with_parameter};
      header_length = 7'd12;
    end else begin
      content = {lanes_token.section_header[47:16], with_parameter, 16'd0};
      header_length = 7'd8;
    end

    value_length = is_part ? 7'(width) * 7'(LANES / 4) : 7'd0;
    content_length = header_length + value_length + (has_parameter ? 7'd2 : 7'd0);
  end

  // stage one registers
  logic                    one_valid;
  token_kind_e             one_kind;
  logic                    one_frame_start;
  logic                    one_vlan;
  logic                    one_section_start;
  logic                    one_prb_start;
  logic                    one_frame_end;
  logic [4:0]              one_saturated;
  cause_e                  one_cause;
  logic [CONTENT_BITS-1:0] one_content;
  logic [6:0]              one_length;
  logic                    content_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      one_valid <= 1'b0;
    end else begin
      one_valid <= lanes_valid;
    end
  end

  fhc_clock_gate u_content_gate (
    .clk         (clk),
    .enable      (lanes_valid),
    .test_enable (scan_en),
    .gated_clk   (content_clock)
  );

  always_ff @(posedge content_clock) begin
    one_kind <= lanes_token.kind;
    one_section_start <= has_section_header;
    one_prb_start <= is_part & (lanes_token.part == 2'd0);
    one_frame_end <= lanes_token.frame_end & (lanes_token.kind != TOKEN_END);
    one_saturated <= is_part ? lanes_saturated : 5'd0;
    one_cause <= lanes_token.cause;
    one_content <= content;
    one_length <= content_length;
  end

  // stage one control copies
  // The keep attribute stops synthesis from merging the copies back into one net of high fanout.
  logic                one_frame_start_total;
  logic                one_end_frame_start;
  logic [REPLICAS-1:0] one_frame_start_copy;
  logic [REPLICAS-1:0] one_vlan_copy;
  logic [REPLICAS-1:0] one_data_copy;
  logic [REPLICAS-1:0] one_end_copy;

  // an end token with frame_start closes a frame whose header was never placed
  always_ff @(posedge content_clock) begin
    one_end_frame_start <= lanes_token.frame_start & (lanes_token.kind == TOKEN_END);
  end

  (* keep *) always_ff @(posedge content_clock) begin
    one_frame_start <= lanes_token.frame_start & (lanes_token.kind != TOKEN_END);
    one_vlan <= lanes_token.vlan;
    one_frame_start_total <= lanes_token.frame_start & (lanes_token.kind != TOKEN_END);
  end

  // fill offset in nibbles, one copy for control and one for each network slice
  logic       one_data;
  logic       one_end;
  logic [6:0] frame_header_length;
  logic [6:0] fill_control;
  logic [5:0] fill_copy [REPLICAS];
  logic [6:0] control_base;
  logic [6:0] control_sum;
  logic       beat_full;

  assign one_data = one_valid & (one_kind != TOKEN_END);
  assign one_end = one_valid & (one_kind == TOKEN_END);
  assign frame_header_length = one_vlan ? 7'd60 : 7'd52;
  assign control_base = one_frame_start ? frame_header_length : fill_control;
  assign control_sum = control_base + one_length;
  assign beat_full = one_data & control_sum[6];

  logic window_clock;

  fhc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (one_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  // fill offsets on the window clock
  always_ff @(posedge window_clock) begin
    if (one_end) begin
      fill_control <= 7'd0;
    end else begin
      fill_control <= {1'b0, control_sum[5:0]};
    end
  end

  logic [REPLICAS-1:0][5:0] fill_select;
  logic [REPLICAS-1:0]      slice_full;

  // offsets with their own copies of the stage one controls, one set for each slice
  for (genvar copy = 0; copy < REPLICAS; copy++) begin : offset
    logic [5:0] base;
    logic [6:0] sum;

    (* keep *) always_ff @(posedge content_clock) begin
      one_frame_start_copy[copy] <= lanes_token.frame_start & (lanes_token.kind != TOKEN_END);
      one_vlan_copy[copy] <= lanes_token.vlan;
    end

    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        one_data_copy[copy] <= 1'b0;
        one_end_copy[copy] <= 1'b0;
      end else begin
        one_data_copy[copy] <= lanes_valid & (lanes_token.kind != TOKEN_END);
        one_end_copy[copy] <= lanes_valid & (lanes_token.kind == TOKEN_END);
      end
    end

    // frame header of 52 or 60 nibbles
    assign base = one_frame_start_copy[copy] ? {2'b11, one_vlan_copy[copy], 3'b100} : fill_copy[copy];
    assign sum = {1'b0, base} + {1'b0, one_length[5:0]};
    assign fill_select[copy] = base;
    assign slice_full[copy] = one_data_copy[copy] & sum[6];

    always_ff @(posedge window_clock) begin
      if (one_end_copy[copy]) begin
        fill_copy[copy] <= 6'd0;
      end else begin
        fill_copy[copy] <= sum[5:0];
      end
    end
  end

  // nibble shift of the content to the fill offset, least significant shift first
  for (genvar level = 0; level < LEVELS; level++) begin : shift
    localparam int WIDTH = CONTENT_NIBBLES + (2 << level) - 1;
    localparam int INPUT_WIDTH = CONTENT_NIBBLES + (1 << level) - 1;
    logic [WIDTH-1:0][3:0] nibbles;
    logic [INPUT_WIDTH-1:0][3:0] source;

    if (level == 0) begin : from_content
      for (genvar i = 0; i < INPUT_WIDTH; i++) begin : column
        assign source[i] = one_content[CONTENT_BITS - 1 - 4 * i -: 4];
      end
    end else begin : from_level
      assign source = shift[level - 1].nibbles;
    end

    for (genvar i = 0; i < WIDTH; i++) begin : column
      localparam int COPY = i * REPLICAS / WIDTH;
      logic [3:0] stay;
      logic [3:0] moved;
      if (i < INPUT_WIDTH) begin : kept
        assign stay = source[i];
      end else begin : beyond
        assign stay = 4'd0;
      end
      if (i >= (1 << level)) begin : past_shift
        assign moved = source[i - (1 << level)];
      end else begin : short_of_shift
        assign moved = 4'd0;
      end
      assign nibbles[i] = fill_select[COPY][level] ? moved : stay;
    end
  end

  localparam int PLACED_NIBBLES = CONTENT_NIBBLES + (2 << (LEVELS - 1)) - 1;

  logic [511:0] placed;

  for (genvar i = 0; i < 128; i++) begin : placed_column
    if (i < PLACED_NIBBLES) begin : used
      assign placed[511 - 4 * i -: 4] = shift[LEVELS-1].nibbles[i];
    end else begin : unused
      assign placed[511 - 4 * i -: 4] = 4'd0;
    end
  end

  // open beat in stream order
  logic [255:0] vlan_header;
  logic [255:0] plain_header;
  logic [255:0] merged;

  assign vlan_header = {header, 16'd0};
  assign plain_header = {header[239:32], 48'd0};

  for (genvar copy = 0; copy < REPLICAS; copy++) begin : window_slice
    localparam int TOP = 255 - copy * SLICE_BITS;
    logic [SLICE_BITS-1:0] header_slice;
    logic [SLICE_BITS-1:0] open_slice;
    logic [SLICE_BITS-1:0] window;

    assign header_slice = one_vlan_copy[copy] ? vlan_header[TOP -: SLICE_BITS] : plain_header[TOP -: SLICE_BITS];
    assign open_slice = one_frame_start_copy[copy] ? header_slice : window;
    assign merged[TOP -: SLICE_BITS] = open_slice | placed[256 + TOP -: SLICE_BITS];

    always_ff @(posedge window_clock) begin
      if (one_end_copy[copy]) begin
        window <= '0;
      end else if (slice_full[copy]) begin
        window <= placed[TOP -: SLICE_BITS];
      end else begin
        window <= merged[TOP -: SLICE_BITS];
      end
    end
  end

  assign header_pop = ((one_data & one_frame_start) | (one_end & one_end_frame_start)) & header_valid;

  // frame totals
  logic        frame_open;
  logic        close;
  logic [16:0] frame_nibbles;
  logic [16:0] nibbles_base;
  logic [17:0] nibbles_sum;
  logic [16:0] nibbles_next;
  logic [15:0] section_count;
  logic [15:0] prb_count;
  logic [15:0] saturated_count;
  logic [15:0] section_next;
  logic [15:0] prb_next;
  logic [15:0] saturated_next;

  assign close = one_data & one_frame_end;
  assign nibbles_base = one_frame_start ? {10'd0, frame_header_length} : frame_nibbles;
  assign nibbles_sum = {1'b0, nibbles_base} + {11'd0, one_length};
  assign nibbles_next = nibbles_sum[17] ? '1 : nibbles_sum[16:0];

  always_comb begin
    if (one_frame_start_total) begin
      section_next = {15'd0, one_section_start};
      prb_next = {15'd0, one_prb_start};
      saturated_next = {11'd0, one_saturated};
    end else begin
      section_next = section_count + {15'd0, one_section_start};
      prb_next = prb_count + {15'd0, one_prb_start};
      saturated_next = saturated_count + {11'd0, one_saturated};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
    end else if (one_end || close) begin
      frame_open <= 1'b0;
    end else if (one_data && one_frame_start) begin
      frame_open <= 1'b1;
    end
  end

  logic count_clock;

  fhc_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (one_data),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock) begin
    frame_nibbles <= nibbles_next;
    section_count <= section_next;
    prb_count <= prb_next;
    saturated_count <= saturated_next;
  end

  // beats and frame ends
  logic [6:0]        tail_nibbles;
  logic [15:0]       frame_bytes;
  logic              padded;
  logic              short_beat;
  logic [1:0]        beat_write;
  logic [255:0]      first_data;
  logic [255:0]      second_data;
  logic              frame_end;
  logic              transform_end;
  logic [5:0]        last_count;

  assign transform_end = close | (one_end & frame_open);
  assign tail_nibbles = close ? control_sum : fill_control;
  assign frame_bytes = close ? nibbles_next[16:1] : frame_nibbles[16:1];
  assign padded = frame_bytes < 16'(MIN_FRAME);
  assign short_beat = frame_bytes < 16'd32;

  // beat data leaves in tdata byte order
  logic [255:0] merged_data;

  assign merged_data = to_stream(merged);

  // the byte swap puts stream slice copy in tdata slice REPLICAS - 1 - copy
  for (genvar copy = 0; copy < REPLICAS; copy++) begin : first_slice
    localparam int TOP = (REPLICAS - copy) * SLICE_BITS - 1;
    logic pass_select;

    assign pass_select = pass_valid & ~one_end_copy[copy] & ~(one_data_copy[copy] & one_frame_end) & ~slice_full[copy];
    assign first_data[TOP -: SLICE_BITS] = pass_select ? pass_data[TOP -: SLICE_BITS] : merged_data[TOP -: SLICE_BITS];
  end

  assign second_data = to_stream(placed[255:0]);

  always_comb begin
    beat_write = 2'b00;
    frame_end = 1'b0;
    last_count = 6'd32;
    if (transform_end) begin
      frame_end = 1'b1;
      if (padded) begin
        beat_write = (short_beat || tail_nibbles[6]) ? 2'b11 : 2'b01;
        last_count = 6'(MIN_FRAME - 32);
      end else if (tail_nibbles[6]) begin
        beat_write = (tail_nibbles[5:0] != 6'd0) ? 2'b11 : 2'b01;
        if (tail_nibbles[5:0] != 6'd0) begin
          last_count = {1'b0, tail_nibbles[5:1]};
        end
      end else if (tail_nibbles != 7'd0) begin
        beat_write = 2'b01;
        last_count = {1'b0, tail_nibbles[5:1]};
      end
    end else if (beat_full) begin
      beat_write = 2'b01;
    end else if (one_end) begin
      frame_end = 1'b1;
    end else if (pass_valid) begin
      beat_write = 2'b01;
      frame_end = pass_last;
      last_count = pass_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 2'b00;
      end_valid <= 1'b0;
    end else begin
      write_valid <= beat_write;
      end_valid <= frame_end;
    end
  end

  logic [1:0] beat_clock;
  logic       end_clock;

  logic [255:0] first_beat;
  logic [255:0] second_beat;

  fhc_clock_gate u_first_beat_gate (
    .clk         (clk),
    .enable      (beat_write[0]),
    .test_enable (scan_en),
    .gated_clk   (beat_clock[0])
  );

  fhc_clock_gate u_second_beat_gate (
    .clk         (clk),
    .enable      (beat_write[1]),
    .test_enable (scan_en),
    .gated_clk   (beat_clock[1])
  );

  always_ff @(posedge beat_clock[0]) begin
    first_beat <= first_data;
  end

  always_ff @(posedge beat_clock[1]) begin
    second_beat <= second_data;
  end

  assign write_data[0] = first_beat;
  assign write_data[1] = second_beat;

  fhc_clock_gate u_end_gate (
    .clk         (clk),
    .enable      (frame_end),
    .test_enable (scan_en),
    .gated_clk   (end_clock)
  );

  always_ff @(posedge end_clock) begin
    end_last_count <= last_count;
    end_vlan <= one_vlan & (one_end | close);
    end_patch <= transform_end;
    end_pass <= ~(one_end | close);
    end_cause <= (one_end || close) ? one_cause : pass_cause;
    end_message_size <= frame_bytes - (one_vlan ? 16'd22 : 16'd18);
    end_sections <= transform_end ? (close ? section_next : section_count) : 16'd0;
    end_prbs <= transform_end ? (close ? prb_next : prb_count) : 16'd0;
    end_saturated <= transform_end ? (close ? saturated_next : saturated_count) : 16'd0;
  end

endmodule
