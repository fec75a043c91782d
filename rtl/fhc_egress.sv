module fhc_egress
  import fhc_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          record_valid,
  input  logic [7:0]    record_beats,
  input  logic [4:0]    record_last_index,
  input  logic [15:0]   record_message_size,
  input  logic          record_patch,
  input  logic          record_vlan,
  output logic          record_pop,
  input  logic          read_bank,
  output logic          read_request,
  output logic [9:0]    read_pointer,
  input  logic [255:0]  read_data,
  output logic          egress_idle,
  output logic [255:0]  m_axis_tdata,
  output logic [31:0]   m_axis_tkeep,
  output logic          m_axis_tlast,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready
);

  // a request in cycle t returns its beat in t+3, and the skid holds every beat that can be on its way
  localparam int READ_LATENCY = 3;
  localparam int SKID_DEPTH = 5;

  typedef struct packed {
    logic        first;
    logic        last;
    logic [4:0]  last_index;
    logic        patch;
    logic        vlan;
    logic [15:0] message_size;
  } request_t;

  // current frame
  logic        frame_active;
  logic [7:0]  beats_left;
  logic        frame_first;
  logic [4:0]  frame_last_index;
  logic [15:0] frame_message_size;
  logic        frame_patch;
  logic        frame_vlan;
  logic [2:0]  skid_count;
  logic [READ_LATENCY:1] flight_valid;
  logic [3:0]  flight_count;
  logic        credit;
  logic        last_request;
  logic        record_load;

  always_comb begin
    flight_count = '0;
    for (int stage = 1; stage <= READ_LATENCY; stage++) begin
      flight_count = flight_count + {3'd0, flight_valid[stage]};
    end
    credit = {1'b0, skid_count} + flight_count < 4'(SKID_DEPTH);
    read_request = frame_active && read_pointer[0] == read_bank && credit;
    last_request = read_request && beats_left == 8'd0;
    record_load = record_valid && (!frame_active || last_request);
  end

  assign record_pop = record_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_active <= 1'b0;
      read_pointer <= '0;
    end else begin
      if (read_request) begin
        if (last_request) begin
          read_pointer <= {read_pointer[9:1] + 9'd1, 1'b0};
        end else begin
          read_pointer <= read_pointer + 10'd1;
        end
      end
      if (record_load) begin
        frame_active <= 1'b1;
      end else if (last_request) begin
        frame_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_load) begin
      beats_left <= record_beats;
      frame_first <= 1'b1;
      frame_last_index <= record_last_index;
      frame_message_size <= record_message_size;
      frame_patch <= record_patch;
      frame_vlan <= record_vlan;
    end else if (read_request) begin
      beats_left <= beats_left - 8'd1;
      frame_first <= 1'b0;
    end
  end

  // reads in flight
  request_t flight [1:READ_LATENCY];
  request_t request_new;

  always_comb begin
    request_new.first = frame_first;
    request_new.last = beats_left == 8'd0;
    request_new.last_index = frame_last_index;
    request_new.patch = frame_patch;
    request_new.vlan = frame_vlan;
    request_new.message_size = frame_message_size;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[READ_LATENCY-1:1], read_request};
    end
  end

  always_ff @(posedge clk) begin
    flight[1] <= request_new;
    for (int stage = 2; stage <= READ_LATENCY; stage++) begin
      flight[stage] <= flight[stage-1];
    end
  end

  // payload size patch in beat 0
  logic [255:0] returned_data;
  request_t     returned;

  always_comb begin
    returned = flight[READ_LATENCY];
    returned_data = read_data;
    if (returned.first && returned.patch) begin
      if (returned.vlan) begin
        returned_data[20*8 +: 8] = returned.message_size[15:8];
        returned_data[21*8 +: 8] = returned.message_size[7:0];
      end else begin
        returned_data[16*8 +: 8] = returned.message_size[15:8];
        returned_data[17*8 +: 8] = returned.message_size[7:0];
      end
    end
  end

  // skid buffer
  logic [255:0] skid_data [SKID_DEPTH];
  logic         skid_last [SKID_DEPTH];
  logic [4:0]   skid_last_index [SKID_DEPTH];
  logic [SKID_DEPTH-1:0] skid_load;
  logic [SKID_DEPTH-1:0] skid_clock;
  logic [2:0]   skid_write_index;
  logic [2:0]   skid_read_index;
  logic         skid_push;

  assign skid_push = flight_valid[READ_LATENCY];

  always_comb begin
    for (int entry = 0; entry < SKID_DEPTH; entry++) begin
      skid_load[entry] = skid_push && skid_write_index == 3'(entry);
    end
  end

  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : skid_entry
    fhc_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (skid_clock[entry])
    );

    logic [255:0] data;
    logic         last;
    logic [4:0]   last_index;

    always_ff @(posedge skid_clock[entry]) begin
      data <= returned_data;
      last <= returned.last;
      last_index <= returned.last_index;
    end

    assign skid_data[entry] = data;
    assign skid_last[entry] = last;
    assign skid_last_index[entry] = last_index;
  end

  function automatic logic [2:0] next_index(input logic [2:0] index);
    return index == 3'(SKID_DEPTH - 1) ? 3'd0 : index + 3'd1;
  endfunction

  // m_axis_tready only selects between values prepared from registers, to keep two gate levels to the skid registers
  logic       skid_nonempty;
  logic       pop_when_ready;
  logic       pop_when_stalled;
  logic [2:0] count_when_ready;
  logic [2:0] count_when_stalled;
  logic [2:0] read_index_when_ready;
  logic [2:0] read_index_when_stalled;

  always_comb begin
    skid_nonempty = skid_count != 3'd0;
    pop_when_ready = skid_nonempty;
    pop_when_stalled = skid_nonempty & ~m_axis_tvalid;
    count_when_ready = skid_count + {2'd0, skid_push} - {2'd0, pop_when_ready};
    count_when_stalled = skid_count + {2'd0, skid_push} - {2'd0, pop_when_stalled};
    read_index_when_ready = pop_when_ready ? next_index(skid_read_index) : skid_read_index;
    read_index_when_stalled = pop_when_stalled ? next_index(skid_read_index) : skid_read_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write_index <= '0;
      skid_read_index <= '0;
      skid_count <= '0;
    end else begin
      if (skid_push) begin
        skid_write_index <= next_index(skid_write_index);
      end
      skid_count <= m_axis_tready ? count_when_ready : count_when_stalled;
      skid_read_index <= m_axis_tready ? read_index_when_ready : read_index_when_stalled;
    end
  end

  // output registers
  logic        output_load;
  logic        output_clock;
  logic [31:0] head_keep;

  assign output_load = m_axis_tready | ~m_axis_tvalid | rst;

  fhc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_comb begin
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      head_keep[byte_index] = !skid_last[skid_read_index] || 5'(byte_index) <= skid_last_index[skid_read_index];
    end
  end

  always_ff @(posedge output_clock) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= skid_nonempty;
    end
    m_axis_tdata <= skid_data[skid_read_index];
    m_axis_tkeep <= head_keep;
    m_axis_tlast <= skid_last[skid_read_index];
  end

  assign egress_idle = !frame_active && flight_valid == '0 && skid_count == 3'd0 && !m_axis_tvalid;

endmodule
