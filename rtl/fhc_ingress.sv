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
  output logic [1:0]            parser_beat_last,
  output logic [1:0][5:0]       parser_beat_count,
  output logic [1:0][15:0]      parser_beat_frame_length,
  output logic [1:0]            parser_beat_malformed,
  output logic [1:0]            parser_beat_valid,
  input  logic [1:0]            parser_advance,
  output logic [3:0]            parser_beats_ahead,

  output logic [2:0][255:0]     head_beat_data,
  output logic [2:0]            head_beat_last,
  output logic [2:0][5:0]       head_beat_count,
  output logic [2:0][15:0]      head_beat_frame_length,
  output logic [2:0]            head_beat_malformed,
  output logic [2:0]            head_beat_valid,
  output logic [3:0]            head_count,
  input  logic [1:0]            head_pop
);

  import fhc_pkg::*;

  localparam int DEPTH = INGRESS_DEPTH;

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

  logic [2:0]              write_pointer;
  logic [2:0]              parser_pointer;
  logic [2:0]              read_pointer;
  logic [3:0]              entries_held;

  logic [3:0][3:0]         keep_partial;
  logic                    keep_bad;
  logic                    pending_valid;
  logic [2:0]              pending_slot;
  logic [3:0][3:0]         pending_partial;
  logic                    pending_full;
  logic                    pending_bad;
  logic                    pending_last;

  logic [5:0]              beat_bytes;
  logic [11:0]             beats_before;
  logic [12:0]             length_upper;
  logic [15:0]             frame_length;
  logic                    frame_malformed;
  logic                    beat_malformed;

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

  // the beat accepted now and the one accepted next cycle must both find a free entry
  always_ff @(posedge clk) begin
    if (rst) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ~clear_busy & (5'(entries_held) + 5'(edge_valid) + 5'(s_axis_tready) <= 5'(DEPTH - 1));
    end
  end

  // byte count in two steps
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      keep_partial[part] = '0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        keep_partial[part] = keep_partial[part] + 4'(edge_keep[8 * part + bit_index]);
      end
    end
  end

  always_comb begin
    if (edge_last) begin
      keep_bad = ~edge_keep[0] | (|(edge_keep[31:1] & ~edge_keep[30:0]));
    end else begin
      keep_bad = ~(&edge_keep);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= edge_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_slot <= write_pointer;
    pending_partial <= keep_partial;
    pending_full <= &edge_keep;
    pending_bad <= keep_bad;
    pending_last <= edge_last;
  end

  assign beat_bytes = 6'(pending_partial[0]) + 6'(pending_partial[1]) + 6'(pending_partial[2]) + 6'(pending_partial[3]);

  // frame length, saturated at 16 bits
  assign length_upper = {1'b0, beats_before} + 13'(pending_full);

  always_comb begin
    if (length_upper > 13'd2047) begin
      frame_length = 16'hFFFF;
    end else begin
      frame_length = {length_upper[10:0], beat_bytes[4:0]};
    end
  end

  assign beat_malformed = frame_malformed | pending_bad;

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_before <= '0;
      frame_malformed <= 1'b0;
    end else if (pending_valid) begin
      if (pending_last) begin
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
      .enable      (edge_valid && write_pointer == 3'(slot)),
      .test_enable (scan_en),
      .gated_clk   (beat_clock[slot])
    );

    // count, length and malformed land a cycle after the data, and readers see the entry only then
    fhc_clock_gate u_status_gate (
      .clk         (clk),
      .enable      (pending_valid && pending_slot == 3'(slot)),
      .test_enable (scan_en),
      .gated_clk   (status_clock[slot])
    );

    always_ff @(posedge beat_clock[slot]) begin
      entry_data[slot] <= to_stream(edge_data);
      entry_last[slot] <= edge_last;
    end

    always_ff @(posedge status_clock[slot]) begin
      entry_count[slot] <= beat_bytes;
      entry_frame_length[slot] <= frame_length;
      entry_malformed[slot] <= beat_malformed;
    end
  end

  // pointers and fill levels
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      parser_pointer <= '0;
      read_pointer <= '0;
      entries_held <= '0;
      parser_beats_ahead <= '0;
      head_count <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(edge_valid);
      parser_pointer <= parser_pointer + 3'(parser_advance);
      read_pointer <= read_pointer + 3'(head_pop);
      entries_held <= entries_held + 4'(edge_valid) - 4'(head_pop);
      parser_beats_ahead <= parser_beats_ahead + 4'(pending_valid) - 4'(parser_advance);
      head_count <= head_count + 4'(pending_valid) - 4'(head_pop);
    end
  end

  // parser side
  for (genvar k = 0; k < 2; k++) begin : parser_side
    logic [2:0] slot;
    assign slot = parser_pointer + 3'(k);
    assign parser_beat_data[k] = entry_data[slot];
    assign parser_beat_last[k] = entry_last[slot];
    assign parser_beat_count[k] = entry_count[slot];
    assign parser_beat_frame_length[k] = entry_frame_length[slot];
    assign parser_beat_malformed[k] = entry_malformed[slot];
    assign parser_beat_valid[k] = parser_beats_ahead > 4'(k);
  end

  // unpacker side
  for (genvar k = 0; k < 3; k++) begin : head_side
    logic [2:0] slot;
    assign slot = read_pointer + 3'(k);
    assign head_beat_data[k] = entry_data[slot];
    assign head_beat_last[k] = entry_last[slot];
    assign head_beat_count[k] = entry_count[slot];
    assign head_beat_frame_length[k] = entry_frame_length[slot];
    assign head_beat_malformed[k] = entry_malformed[slot];
    assign head_beat_valid[k] = head_count > 4'(k);
  end

endmodule
