module fhc_regs
  import fhc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        req,
  input  logic [13:0] req_address,
  input  logic [31:0] req_wdata,
  input  logic        req_write,
  output logic        ack,
  output logic [31:0] response_rdata,
  output logic        response_error,
  output logic        core_in_reset,

  input  logic        clear_busy,
  input  logic        table_ready,
  output logic        table_req,
  output logic        table_select,
  output logic [8:0]  table_index,
  output logic        table_write,
  output logic [63:0] table_wdata,
  input  logic        table_done,
  input  logic [63:0] table_rdata,

  input  logic        frames_in,
  input  logic        commit,
  input  logic        commit_pass,
  input  logic [15:0] commit_sections,
  input  logic [15:0] commit_prbs,
  input  logic [15:0] commit_saturated,
  input  logic        discard,
  input  cause_e      discard_cause,
  input  logic        buffer_empty
);

  localparam int COUNTERS         = 14;
  localparam int COUNT_FRAMES_IN  = 0;
  localparam int COUNT_FRAMES_OUT = 1;
  localparam int COUNT_PASSED     = 2;
  localparam int COUNT_SECTIONS   = 3;
  localparam int COUNT_PRBS       = 4;
  localparam int COUNT_SATURATED  = 5;
  localparam int COUNT_DISCARDS   = 6;

  localparam logic [23:0] ID_CODE = 24'h464843;

  typedef enum logic [1:0] {
    STATE_IDLE    = 2'd0,
    STATE_PENDING = 2'd1,
    STATE_TABLE   = 2'd2,
    STATE_ACK     = 2'd3
  } state_e;

  state_e      state;
  logic        req_seen;
  logic [13:0] access_address;
  logic [31:0] access_wdata;
  logic        access_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  fhc_sync u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (req),
    .q   (req_seen)
  );

  // address decode
  logic       is_flow;
  logic       is_section;
  logic       is_table;
  logic       is_high_word;
  logic       is_aligned;
  logic       is_register_page;
  logic [4:0] register_word;
  logic       register_mapped;
  logic       register_writable;
  logic       access_error;
  logic       staging_access;

  assign is_flow = access_address[13:11] == 3'b000;
  assign is_section = access_address[13:12] == 2'b01;
  assign is_table = is_flow | is_section;
  assign is_high_word = access_address[2];
  assign is_aligned = access_address[1:0] == 2'b00;
  assign is_register_page = access_address[13:7] == 7'b1000000;
  assign register_word = access_address[6:2];

  // words 0 to 2 are ID, STATUS and CONTROL, words 4 to 9 and 12 to 19 are counters
  always_comb begin
    case (register_word)
      5'd0, 5'd1, 5'd2: register_mapped = 1'b1;
      5'd4, 5'd5, 5'd6, 5'd7, 5'd8, 5'd9: register_mapped = 1'b1;
      5'd12, 5'd13, 5'd14, 5'd15, 5'd16, 5'd17, 5'd18, 5'd19: register_mapped = 1'b1;
      default: register_mapped = 1'b0;
    endcase
  end

  assign register_writable = register_word == 5'd2;
  assign access_error = !is_aligned
                      || (!is_table && !(is_register_page && register_mapped))
                      || (!is_table && access_write && !register_writable);
  assign staging_access = is_table && access_write && !is_high_word;

  // table port
  assign table_select = is_section;
  assign table_index = is_section ? access_address[11:3] : {1'b0, access_address[10:3]};
  assign table_write = access_write;

  // staging register
  logic        staging_load;
  logic        staging_clock;
  logic [31:0] staging;

  assign staging_load = state == STATE_PENDING && req_seen && !clear_busy && !access_error && staging_access;

  fhc_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_load | rst),
    .test_enable (scan_en),
    .gated_clk   (staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    if (rst) begin
      staging <= '0;
    end else begin
      staging <= access_wdata;
    end
  end

  assign table_wdata = {access_wdata, staging};

  // count events, registered at the edge of the unit
  logic [COUNTERS-1:0] count_event;
  logic [15:0]         sections_amount;
  logic [15:0]         prbs_amount;
  logic [15:0]         saturated_amount;
  logic                status_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_event <= '0;
      status_empty <= 1'b1;
    end else begin
      count_event[COUNT_FRAMES_IN] <= frames_in;
      count_event[COUNT_FRAMES_OUT] <= commit;
      count_event[COUNT_PASSED] <= commit & commit_pass;
      count_event[COUNT_SECTIONS] <= commit;
      count_event[COUNT_PRBS] <= commit;
      count_event[COUNT_SATURATED] <= commit;
      for (int cause = 1; cause <= 8; cause++) begin
        count_event[COUNT_DISCARDS + cause - 1] <= discard && discard_cause == cause_e'(cause);
      end
      status_empty <= buffer_empty;
    end
  end

  always_ff @(posedge clk) begin
    sections_amount <= commit_sections;
    prbs_amount <= commit_prbs;
    saturated_amount <= commit_saturated;
  end

  // counters
  logic                counters_clear;
  logic [31:0]         count_value [COUNTERS];

  for (genvar k = 0; k < COUNTERS; k++) begin : counter
    logic        gated_clock;
    logic [31:0] increment;
    logic [31:0] value;

    if (k == COUNT_SECTIONS) begin : sections
      assign increment = {16'd0, sections_amount};
    end else if (k == COUNT_PRBS) begin : prbs
      assign increment = {16'd0, prbs_amount};
    end else if (k == COUNT_SATURATED) begin : saturated
      assign increment = {16'd0, saturated_amount};
    end else begin : single
      assign increment = 32'd1;
    end

    fhc_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_event[k] | counters_clear | rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clock)
    );

    // a clear wins over an event in the same cycle
    always_ff @(posedge gated_clock) begin
      if (rst || counters_clear) begin
        value <= '0;
      end else begin
        value <= value + increment;
      end
    end

    assign count_value[k] = value;
  end

  // read data
  logic [31:0] register_rdata;

  always_comb begin
    case (register_word)
      5'd0: register_rdata = {ID_CODE, 8'(LANES)};
      5'd1: register_rdata = {31'd0, status_empty};
      5'd4: register_rdata = count_value[COUNT_FRAMES_IN];
      5'd5: register_rdata = count_value[COUNT_FRAMES_OUT];
      5'd6: register_rdata = count_value[COUNT_PASSED];
      5'd7: register_rdata = count_value[COUNT_SECTIONS];
      5'd8: register_rdata = count_value[COUNT_PRBS];
      5'd9: register_rdata = count_value[COUNT_SATURATED];
      5'd12: register_rdata = count_value[COUNT_DISCARDS];
      5'd13: register_rdata = count_value[COUNT_DISCARDS + 1];
      5'd14: register_rdata = count_value[COUNT_DISCARDS + 2];
      5'd15: register_rdata = count_value[COUNT_DISCARDS + 3];
      5'd16: register_rdata = count_value[COUNT_DISCARDS + 4];
      5'd17: register_rdata = count_value[COUNT_DISCARDS + 5];
      5'd18: register_rdata = count_value[COUNT_DISCARDS + 6];
      5'd19: register_rdata = count_value[COUNT_DISCARDS + 7];
      default: register_rdata = '0;
    endcase
  end

  // request handshake
  // A captured request waits while the table clear runs, and is dropped without an ack if req falls
  // before it is performed. Once table_req is raised it is held until table_ready and always completes.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      ack <= 1'b0;
      table_req <= 1'b0;
      counters_clear <= 1'b0;
    end else begin
      counters_clear <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (req_seen) begin
            state <= STATE_PENDING;
          end
        end
        STATE_PENDING: begin
          if (!req_seen) begin
            state <= STATE_IDLE;
          end else if (!clear_busy) begin
            if (access_error) begin
              state <= STATE_ACK;
              ack <= 1'b1;
              response_error <= 1'b1;
              response_rdata <= '0;
            end else if (!is_table) begin
              state <= STATE_ACK;
              ack <= 1'b1;
              response_error <= 1'b0;
              response_rdata <= access_write ? 32'd0 : register_rdata;
              counters_clear <= access_write & access_wdata[0];
            end else if (staging_access) begin
              state <= STATE_ACK;
              ack <= 1'b1;
              response_error <= 1'b0;
              response_rdata <= '0;
            end else begin
              state <= STATE_TABLE;
              table_req <= 1'b1;
            end
          end
        end
        STATE_TABLE: begin
          if (table_ready) begin
            table_req <= 1'b0;
          end
          if (table_done) begin
            response_error <= 1'b0;
            response_rdata <= access_write ? 32'd0 : (is_high_word ? table_rdata[63:32] : table_rdata[31:0]);
            if (req_seen) begin
              state <= STATE_ACK;
              ack <= 1'b1;
            end else begin
              state <= STATE_IDLE;
            end
          end
        end
        default: begin
          if (!req_seen) begin
            state <= STATE_IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // request fields, captured as req is first seen high
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && req_seen) begin
      access_address <= req_address;
      access_wdata <= req_wdata;
      access_write <= req_write;
    end
  end

endmodule
