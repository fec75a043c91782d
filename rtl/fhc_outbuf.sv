module fhc_outbuf
  import fhc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [1:0]            write_valid,
  input  logic [1:0][255:0]     write_data,
  input  logic                  end_valid,
  input  cause_e                end_cause,
  input  logic [5:0]            end_last_count,
  input  logic [15:0]           end_message_size,
  input  logic                  end_patch,
  input  logic                  end_vlan,
  input  logic                  end_pass,
  input  logic [15:0]           end_sections,
  input  logic [15:0]           end_prbs,
  input  logic [15:0]           end_saturated,
  output logic                  engine_hold,
  output logic                  commit,
  output logic                  commit_pass,
  output logic [15:0]           commit_sections,
  output logic [15:0]           commit_prbs,
  output logic [15:0]           commit_saturated,
  output logic                  discard,
  output cause_e                discard_cause,
  output logic                  buffer_empty,
  output logic                  record_valid,
  output logic [7:0]            record_beats,
  output logic [4:0]            record_last_index,
  output logic [15:0]           record_message_size,
  output logic                  record_patch,
  output logic                  record_vlan,
  input  logic                  record_pop,
  output logic                  read_bank,
  input  logic                  read_request,
  input  logic [9:0]            read_pointer,
  output logic [255:0]          read_data,
  input  logic                  egress_idle
);

  // At 12 lanes the packer can write a beat in several cycles running, and a frame that starts after one
  // ending on an even beat waits a cycle for its bank, so the engine is held only at 8 of 16 beats.
  localparam int HOLD_FIFO_BEATS = (LANES == 12) ? 8 : 4;
  localparam int WFIFO_BITS = $clog2(WFIFO_DEPTH);
  localparam int HOLD_FREE_BEATS = 48;

  // A frame end reaches the hold 14 cycles after its issue (13 at 12 lanes). A transformed frame's header stays
  // queued in the parser from at least 3 cycles before its first token until the packer takes that token 11
  // cycles after it (10), so only the frames of one full header FIFO and the frame ahead of them can end in that
  // time. Pass-through frames, whose ends reach the hold in 4 cycles, can end at most 4 times.
  localparam int HOLD_FREE_RECORDS = HEADER_DEPTH + 1;
  localparam int RECORD_BITS = $clog2(RECORD_DEPTH);

  localparam int HEAD_SLICES = 4;
  localparam int SLICE_BITS = 256 / HEAD_SLICES;

  // accepted beats of the open frame
  logic [9:0] allocate_pointer;
  logic [9:0] frame_start;
  logic [8:0] frame_beats;
  logic       frame_oversize;
  logic       accept_first;
  logic       accept_second;
  logic [1:0] push_count;
  logic       beat_dropped;

  always_comb begin
    accept_first = write_valid[0] & ~frame_beats[8];
    accept_second = write_valid[1] & ~frame_beats[8] & ~(accept_first & frame_beats == 9'd255);
    push_count = {1'b0, accept_first} + {1'b0, accept_second};
    beat_dropped = (write_valid[0] & ~accept_first) | (write_valid[1] & ~accept_second);
  end

  // frame decision
  logic [8:0] total_beats;
  logic       total_oversize;
  cause_e     final_cause;
  logic       commit_now;
  logic       record_push;
  logic [9:0] allocate_after_push;
  logic [9:0] committed_end;

  always_comb begin
    total_beats = frame_beats + {7'd0, push_count};
    total_oversize = frame_oversize | beat_dropped;
    final_cause = end_cause;
    if (end_cause == CAUSE_NONE && total_oversize) begin
      final_cause = CAUSE_OVERSIZE;
    end
    commit_now = end_valid && final_cause == CAUSE_NONE;
    record_push = commit_now && total_beats != 9'd0;
    allocate_after_push = allocate_pointer + {8'd0, push_count};
    committed_end = {allocate_after_push[9:1] + {8'd0, allocate_after_push[0]}, 1'b0};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      allocate_pointer <= '0;
      frame_start <= '0;
      frame_beats <= '0;
      frame_oversize <= 1'b0;
    end else if (end_valid) begin
      frame_beats <= '0;
      frame_oversize <= 1'b0;
      if (commit_now) begin
        allocate_pointer <= committed_end;
        frame_start <= committed_end;
      end else begin
        allocate_pointer <= frame_start;
      end
    end else begin
      allocate_pointer <= allocate_after_push;
      frame_beats <= total_beats;
      frame_oversize <= total_oversize;
    end
  end

  // write fifo
  logic [255:0] fifo_data [WFIFO_DEPTH];
  logic [8:0]   fifo_address [WFIFO_DEPTH];
  logic [WFIFO_DEPTH-1:0] fifo_closes;
  logic [WFIFO_DEPTH-1:0] fifo_load;
  logic [WFIFO_DEPTH-1:0] fifo_second;
  logic [WFIFO_DEPTH-1:0] fifo_clock;
  logic [WFIFO_BITS-1:0] push_index;
  logic [WFIFO_BITS-1:0] pop_index;
  logic [WFIFO_BITS:0]   fifo_count;
  logic [WFIFO_BITS-1:0] newest_index;
  logic [WFIFO_BITS-1:0] last_push_index;
  logic [255:0] first_data;
  logic [255:0] head_data;
  logic [8:0]   head_address;
  logic         phase;
  logic         pop;
  logic         close_on_push;
  logic         close_newest;
  logic         ready_now;

  always_comb begin
    first_data = accept_first ? write_data[0] : write_data[1];
    newest_index = push_index - WFIFO_BITS'(1);
    last_push_index = push_index + WFIFO_BITS'(push_count) - WFIFO_BITS'(1);
    head_address = fifo_address[pop_index];
    pop = fifo_count != '0 && head_address[0] == phase;
    close_on_push = record_push && push_count != 2'd0;
    close_newest = 1'b0;
    ready_now = 1'b0;
    if (record_push && push_count == 2'd0) begin
      if (fifo_count == '0 || (fifo_count == (WFIFO_BITS + 1)'(1) && pop)) begin
        ready_now = 1'b1;
      end else begin
        close_newest = 1'b1;
      end
    end
    for (int entry = 0; entry < WFIFO_DEPTH; entry++) begin
      fifo_second[entry] = push_count == 2'd2 && WFIFO_BITS'(entry) == push_index + WFIFO_BITS'(1);
      fifo_load[entry] = (push_count != 2'd0 && WFIFO_BITS'(entry) == push_index) | fifo_second[entry];
    end
  end

  for (genvar entry = 0; entry < WFIFO_DEPTH; entry++) begin : fifo_entry
    fhc_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (fifo_clock[entry])
    );

    logic [255:0] data;
    logic [8:0]   address;

    always_ff @(posedge fifo_clock[entry]) begin
      if (fifo_second[entry]) begin
        data <= write_data[1];
        address <= allocate_pointer[8:0] + 9'd1;
      end else begin
        data <= first_data;
        address <= allocate_pointer[8:0];
      end
    end

    assign fifo_data[entry] = data;
    assign fifo_address[entry] = address;

    // the close mark is set after the push when the end of a committed frame comes later than its last beat
    always_ff @(posedge clk) begin
      if (rst) begin
        fifo_closes[entry] <= 1'b0;
      end else if (fifo_load[entry]) begin
        fifo_closes[entry] <= close_on_push && WFIFO_BITS'(entry) == last_push_index;
      end else if (close_newest && WFIFO_BITS'(entry) == newest_index) begin
        fifo_closes[entry] <= 1'b1;
      end
    end
  end

  // head word through one-hot selects, one copy for each slice of 64 bits
  // The keep attribute stops synthesis from merging the copies back into one net of high fanout.
  for (genvar slice = 0; slice < HEAD_SLICES; slice++) begin : head_slice
    (* keep *) logic [WFIFO_DEPTH-1:0] pop_select;

    always_ff @(posedge clk) begin
      if (rst) begin
        pop_select <= WFIFO_DEPTH'(1);
      end else if (pop) begin
        pop_select <= {pop_select[WFIFO_DEPTH-2:0], pop_select[WFIFO_DEPTH-1]};
      end
    end

    always_comb begin
      head_data[SLICE_BITS * slice +: SLICE_BITS] = '0;
      for (int entry = 0; entry < WFIFO_DEPTH; entry++) begin
        head_data[SLICE_BITS * slice +: SLICE_BITS] = head_data[SLICE_BITS * slice +: SLICE_BITS]
                                                     | ({SLICE_BITS{pop_select[entry]}} & fifo_data[entry][SLICE_BITS * slice +: SLICE_BITS]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      push_index <= '0;
      pop_index <= '0;
      fifo_count <= '0;
      phase <= 1'b0;
    end else begin
      push_index <= push_index + WFIFO_BITS'(push_count);
      pop_index <= pop_index + WFIFO_BITS'(pop);
      fifo_count <= fifo_count + (WFIFO_BITS + 1)'(push_count) - (WFIFO_BITS + 1)'(pop);
      phase <= ~phase;
    end
  end

  // bank ports, writer on the phase bank and reader on the other
  logic         even_request;
  logic         odd_request;
  logic [7:0]   even_address;
  logic [7:0]   odd_address;
  logic [255:0] even_rdata;
  logic [255:0] odd_rdata;
  logic         read_fire;

  always_comb begin
    read_fire = read_request && read_pointer[0] == ~phase;
    if (phase) begin
      even_request = read_fire;
      even_address = read_pointer[8:1];
      odd_request = pop;
      odd_address = head_address[8:1];
    end else begin
      even_request = pop;
      even_address = head_address[8:1];
      odd_request = read_fire;
      odd_address = read_pointer[8:1];
    end
  end

  assign read_bank = ~phase;

  fhc_sram_256x128 u_even_lo (
    .clk   (clk),
    .req   (even_request),
    .write (~phase),
    .addr  (even_address),
    .wdata (head_data[127:0]),
    .rdata (even_rdata[127:0])
  );

  fhc_sram_256x128 u_even_hi (
    .clk   (clk),
    .req   (even_request),
    .write (~phase),
    .addr  (even_address),
    .wdata (head_data[255:128]),
    .rdata (even_rdata[255:128])
  );

  fhc_sram_256x128 u_odd_lo (
    .clk   (clk),
    .req   (odd_request),
    .write (phase),
    .addr  (odd_address),
    .wdata (head_data[127:0]),
    .rdata (odd_rdata[127:0])
  );

  fhc_sram_256x128 u_odd_hi (
    .clk   (clk),
    .req   (odd_request),
    .write (phase),
    .addr  (odd_address),
    .wdata (head_data[255:128]),
    .rdata (odd_rdata[255:128])
  );

  // the reader's bank of three cycles ago is the writer's bank now, because the phase alternates
  assign read_data = phase ? odd_rdata : even_rdata;

  // frame records
  typedef struct packed {
    logic [7:0]  beats;
    logic [4:0]  last_index;
    logic [15:0] message_size;
    logic        patch;
    logic        vlan;
  } record_t;

  record_t                 record_entry [RECORD_DEPTH];
  logic [RECORD_DEPTH-1:0] record_load;
  logic [RECORD_DEPTH-1:0] record_clock;
  logic [RECORD_BITS-1:0]  record_push_index;
  logic [RECORD_BITS-1:0]  record_pop_index;
  logic [RECORD_BITS:0]    record_count;
  logic [RECORD_BITS:0]    record_ready;
  logic [1:0]              ready_events;
  record_t                 record_new;
  record_t                 record_head;

  always_comb begin
    record_new.beats = 8'(total_beats - 9'd1);
    record_new.last_index = 5'(end_last_count - 6'd1);
    record_new.message_size = end_message_size;
    record_new.patch = end_patch;
    record_new.vlan = end_vlan;
    ready_events = {1'b0, ready_now} + {1'b0, pop & fifo_closes[pop_index]};
    for (int entry = 0; entry < RECORD_DEPTH; entry++) begin
      record_load[entry] = record_push && RECORD_BITS'(entry) == record_push_index;
    end
  end

  for (genvar entry = 0; entry < RECORD_DEPTH; entry++) begin : record_slot
    fhc_clock_gate u_gate (
      .clk         (clk),
      .enable      (record_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (record_clock[entry])
    );

    record_t held;

    always_ff @(posedge record_clock[entry]) begin
      held <= record_new;
    end

    assign record_entry[entry] = held;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_push_index <= '0;
      record_pop_index <= '0;
      record_count <= '0;
      record_ready <= '0;
    end else begin
      record_push_index <= record_push_index + RECORD_BITS'(record_push);
      record_pop_index <= record_pop_index + RECORD_BITS'(record_pop);
      record_count <= record_count + (RECORD_BITS + 1)'(record_push) - (RECORD_BITS + 1)'(record_pop);
      record_ready <= record_ready + (RECORD_BITS + 1)'(ready_events) - (RECORD_BITS + 1)'(record_pop);
    end
  end

  // no push into a full record fifo
  record_into_full: assert property (@(posedge clk) disable iff (rst)
                                     !record_push || record_count < (RECORD_BITS + 1)'(RECORD_DEPTH));

  assign record_head = record_entry[record_pop_index];
  assign record_valid = record_ready != '0;
  assign record_beats = record_head.beats;
  assign record_last_index = record_head.last_index;
  assign record_message_size = record_head.message_size;
  assign record_patch = record_head.patch;
  assign record_vlan = record_head.vlan;

  // engine hold and status
  logic [9:0] ring_used;

  assign ring_used = allocate_pointer - read_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_hold <= 1'b1;
      buffer_empty <= 1'b1;
    end else begin
      engine_hold <= fifo_count >= (WFIFO_BITS + 1)'(HOLD_FIFO_BEATS)
                   || ring_used > 10'(RING_BEATS - HOLD_FREE_BEATS)
                   || record_count > (RECORD_BITS + 1)'(RECORD_DEPTH - HOLD_FREE_RECORDS);
      buffer_empty <= record_count == '0
                    && fifo_count == '0
                    && frame_beats == 9'd0
                    && !frame_oversize
                    && egress_idle;
    end
  end

  // count events
  logic event_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit <= 1'b0;
      commit_pass <= 1'b0;
      discard <= 1'b0;
    end else begin
      commit <= commit_now;
      commit_pass <= commit_now & end_pass;
      discard <= end_valid && final_cause != CAUSE_NONE;
    end
  end

  fhc_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (end_valid),
    .test_enable (scan_en),
    .gated_clk   (event_clock)
  );

  always_ff @(posedge event_clock) begin
    discard_cause <= final_cause;
    commit_sections <= end_sections;
    commit_prbs <= end_prbs;
    commit_saturated <= end_saturated;
  end

endmodule
