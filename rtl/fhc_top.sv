module fhc_top
  import fhc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [13:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  // scan_in is left open until the chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // reset synchronizers
  logic core_reset;
  logic apb_reset;

  fhc_reset_sync u_core_reset_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .rst     (core_reset)
  );

  fhc_reset_sync u_apb_reset_sync (
    .clk     (pclk),
    .reset_n (presetn),
    .rst     (apb_reset)
  );

  // one reset copy per unit
  // The keep attribute stops synthesis from merging the copies back into one net of high fanout.
  logic             ingress_rst;
  logic             parser_rst;
  logic             lookup_rst;
  logic             unpacker_rst;
  logic [LANES-1:0] lane_rst;
  logic             exponent_rst;
  logic             packer_rst;
  logic             outbuf_rst;
  logic             egress_rst;
  logic             regs_rst;
  logic             apb_rst;

  (* keep *) always_ff @(posedge clk) ingress_rst <= core_reset;
  (* keep *) always_ff @(posedge clk) parser_rst <= core_reset;
  (* keep *) always_ff @(posedge clk) lookup_rst <= core_reset;
  (* keep *) always_ff @(posedge clk) unpacker_rst <= core_reset;
  (* keep *) always_ff @(posedge clk) exponent_rst <= core_reset;
  (* keep *) always_ff @(posedge clk) packer_rst <= core_reset;
  (* keep *) always_ff @(posedge clk) outbuf_rst <= core_reset;
  (* keep *) always_ff @(posedge clk) egress_rst <= core_reset;
  (* keep *) always_ff @(posedge clk) regs_rst <= core_reset;
  (* keep *) always_ff @(posedge pclk) apb_rst <= apb_reset;

  for (genvar k = 0; k < LANES; k++) begin : lane_reset
    (* keep *) always_ff @(posedge clk) lane_rst[k] <= core_reset;
  end

  // scan outputs hold zero until the chains are stitched
  always_ff @(posedge clk) begin
    scan_out <= '0;
  end

  // ingress
  logic                  clear_busy;
  logic                  frames_in;
  logic [PARSER_BEATS-1:0] parser_beat_valid;
  logic [1:0][255:0]     parser_beat_data;
  logic [PARSER_BEATS-1:0] parser_beat_last;
  logic [1:0][5:0]       parser_beat_count;
  logic [1:0][15:0]      parser_beat_frame_length;
  logic [1:0]            parser_beat_malformed;
  logic [PARSER_ADVANCE_BITS-1:0] parser_advance;
  logic [INGRESS_COUNT_BITS-1:0] parser_beats_ahead;
  logic                  incoming_first;
  logic [7:0]            incoming_index;
  logic [2:0]            head_beat_valid;
  logic [2:0][255:0]     head_beat_data;
  logic [2:0]            head_beat_last;
  logic [2:0][5:0]       head_beat_count;
  logic [2:0][15:0]      head_beat_frame_length;
  logic [2:0]            head_beat_malformed;
  logic [INGRESS_COUNT_BITS-1:0] head_count;
  logic [1:0]            head_pop;

  fhc_ingress u_ingress (
    .clk                      (clk),
    .rst                      (ingress_rst),
    .scan_en                  (scan_en),
    .s_axis_tdata             (s_axis_tdata),
    .s_axis_tkeep             (s_axis_tkeep),
    .s_axis_tlast             (s_axis_tlast),
    .s_axis_tvalid            (s_axis_tvalid),
    .s_axis_tready            (s_axis_tready),
    .clear_busy               (clear_busy),
    .frames_in                (frames_in),
    .parser_beat_valid        (parser_beat_valid),
    .parser_beat_data         (parser_beat_data),
    .parser_beat_last         (parser_beat_last),
    .parser_beat_count        (parser_beat_count),
    .parser_beat_frame_length (parser_beat_frame_length),
    .parser_beat_malformed    (parser_beat_malformed),
    .parser_advance           (parser_advance),
    .parser_beats_ahead       (parser_beats_ahead),
    .incoming_first           (incoming_first),
    .incoming_index           (incoming_index),
    .head_beat_valid          (head_beat_valid),
    .head_beat_data           (head_beat_data),
    .head_beat_last           (head_beat_last),
    .head_beat_count          (head_beat_count),
    .head_beat_frame_length   (head_beat_frame_length),
    .head_beat_malformed      (head_beat_malformed),
    .head_count               (head_count),
    .head_pop                 (head_pop)
  );

  // parser and lookup
  logic          flow_req;
  logic [7:0]    flow_index;
  logic [63:0]   flow_entry;
  logic          flow_valid;
  logic          flow_busy;
  logic          section_req;
  logic [8:0]    section_index;
  logic [63:0]   section_entry;
  logic          section_valid;
  logic          desc_valid;
  desc_t         desc;
  logic          desc_pop;
  logic          header_valid;
  frame_header_t header;
  logic          header_pop;

  fhc_parser u_parser (
    .clk                      (clk),
    .rst                      (parser_rst),
    .scan_en                  (scan_en),
    .parser_beat_valid        (parser_beat_valid),
    .parser_beat_data         (parser_beat_data),
    .parser_beat_last         (parser_beat_last),
    .parser_beat_count        (parser_beat_count),
    .parser_beat_frame_length (parser_beat_frame_length[0]),
    .incoming_first           (incoming_first),
    .incoming_index           (incoming_index),
    .parser_advance           (parser_advance),
    .flow_req                 (flow_req),
    .flow_index               (flow_index),
    .flow_read                (flow_entry),
    .flow_valid               (flow_valid),
    .flow_busy                (flow_busy),
    .section_req              (section_req),
    .section_index            (section_index),
    .section_entry            (section_entry),
    .section_valid            (section_valid),
    .desc_valid               (desc_valid),
    .desc                     (desc),
    .desc_pop                 (desc_pop),
    .header_valid             (header_valid),
    .header                   (header),
    .header_pop               (header_pop)
  );

  logic        table_req;
  logic        table_ready;
  logic        table_select;
  logic [8:0]  table_index;
  logic        table_write;
  logic [63:0] table_wdata;
  logic        table_done;
  logic [63:0] table_rdata;

  fhc_lookup u_lookup (
    .clk           (clk),
    .rst           (lookup_rst),
    .scan_en       (scan_en),
    .flow_req      (flow_req),
    .flow_index    (flow_index),
    .flow_entry    (flow_entry),
    .flow_valid    (flow_valid),
    .flow_busy     (flow_busy),
    .section_req   (section_req),
    .section_index (section_index),
    .section_entry (section_entry),
    .section_valid (section_valid),
    .table_req     (table_req),
    .table_ready   (table_ready),
    .table_select  (table_select),
    .table_index   (table_index),
    .table_write   (table_write),
    .table_wdata   (table_wdata),
    .table_done    (table_done),
    .table_rdata   (table_rdata),
    .clear_busy    (clear_busy)
  );

  // unpacker
  logic         token_valid;
  token_t       token;
  lane_values_t mantissa;
  logic         pass_valid;
  logic [255:0] pass_data;
  logic [5:0]   pass_count;
  logic         pass_last;
  cause_e       pass_cause;
  logic         lanes_empty;
  logic         engine_hold;

  fhc_unpacker u_unpacker (
    .clk                 (clk),
    .rst                 (unpacker_rst),
    .scan_en             (scan_en),
    .head_beat_valid     (head_beat_valid),
    .head_beat_data      (head_beat_data),
    .head_beat_last      (head_beat_last),
    .head_beat_count     (head_beat_count),
    .head_beat_length    (head_beat_frame_length),
    .head_beat_malformed (head_beat_malformed),
    .head_count          (head_count),
    .head_pop            (head_pop),
    .desc_valid          (desc_valid),
    .desc                (desc),
    .desc_pop            (desc_pop),
    .token_valid         (token_valid),
    .token               (token),
    .mantissa            (mantissa),
    .pass_valid          (pass_valid),
    .pass_data           (pass_data),
    .pass_count          (pass_count),
    .pass_last           (pass_last),
    .pass_cause          (pass_cause),
    .lanes_empty         (lanes_empty),
    .engine_hold         (engine_hold)
  );

  // lanes and block exponent
  logic [LANES-1:0][4:0] lane_nb;
  logic [LANES-1:0]      lane_saturated;
  logic [3:0]            block_exponent;
  logic [4:0]            block_width;
  lane_values_t          lanes_value;
  logic                  lanes_valid;
  token_t                lanes_token;
  logic [4:0]            lanes_saturated;

  for (genvar k = 0; k < LANES; k++) begin : lane
    fhc_lane u_lane (
      .clk         (clk),
      .rst         (lane_rst[k]),
      .scan_en     (scan_en),
      .valid       (token_valid),
      .mantissa    (mantissa[k]),
      .in_method   (token.in_method),
      .in_width    (token.in_width),
      .exponent_in (token.exponent),
      .nb          (lane_nb[k]),
      .e           (block_exponent),
      .out_width   (block_width),
      .value       (lanes_value[k]),
      .saturated   (lane_saturated[k])
    );
  end

  fhc_exponent u_exponent (
    .clk             (clk),
    .rst             (exponent_rst),
    .scan_en         (scan_en),
    .token_valid     (token_valid),
    .token           (token),
    .nb              (lane_nb),
    .saturated       (lane_saturated),
    .block_exponent  (block_exponent),
    .block_width     (block_width),
    .lanes_valid     (lanes_valid),
    .lanes_token     (lanes_token),
    .lanes_saturated (lanes_saturated),
    .lanes_empty     (lanes_empty)
  );

  // packer
  logic [1:0]        write_valid;
  logic [1:0][255:0] write_data;
  logic              end_valid;
  cause_e            end_cause;
  logic [5:0]        end_last_count;
  logic [15:0]       end_message_size;
  logic              end_patch;
  logic              end_vlan;
  logic              end_pass;
  logic [15:0]       end_sections;
  logic [15:0]       end_prbs;
  logic [15:0]       end_saturated;

  fhc_packer u_packer (
    .clk              (clk),
    .rst              (packer_rst),
    .scan_en          (scan_en),
    .lanes_valid      (lanes_valid),
    .lanes_token      (lanes_token),
    .lanes_value      (lanes_value),
    .lanes_saturated  (lanes_saturated),
    .header_valid     (header_valid),
    .header           (header),
    .header_pop       (header_pop),
    .pass_valid       (pass_valid),
    .pass_data        (pass_data),
    .pass_count       (pass_count),
    .pass_last        (pass_last),
    .pass_cause       (pass_cause),
    .write_valid      (write_valid),
    .write_data       (write_data),
    .end_valid        (end_valid),
    .end_cause        (end_cause),
    .end_last_count   (end_last_count),
    .end_message_size (end_message_size),
    .end_patch        (end_patch),
    .end_vlan         (end_vlan),
    .end_pass         (end_pass),
    .end_sections     (end_sections),
    .end_prbs         (end_prbs),
    .end_saturated    (end_saturated)
  );

  // output buffer and egress
  logic         commit;
  logic         commit_pass;
  logic [15:0]  commit_sections;
  logic [15:0]  commit_prbs;
  logic [15:0]  commit_saturated;
  logic         discard;
  cause_e       discard_cause;
  logic         buffer_empty;
  logic         record_valid;
  logic [7:0]   record_beats;
  logic [4:0]   record_last_index;
  logic [15:0]  record_message_size;
  logic         record_patch;
  logic         record_vlan;
  logic         record_pop;
  logic         read_bank;
  logic         read_request;
  logic [9:0]   read_pointer;
  logic [255:0] read_data;
  logic         egress_idle;

  fhc_outbuf u_outbuf (
    .clk                 (clk),
    .rst                 (outbuf_rst),
    .scan_en             (scan_en),
    .write_valid         (write_valid),
    .write_data          (write_data),
    .end_valid           (end_valid),
    .end_cause           (end_cause),
    .end_last_count      (end_last_count),
    .end_message_size    (end_message_size),
    .end_patch           (end_patch),
    .end_vlan            (end_vlan),
    .end_pass            (end_pass),
    .end_sections        (end_sections),
    .end_prbs            (end_prbs),
    .end_saturated       (end_saturated),
    .engine_hold         (engine_hold),
    .commit              (commit),
    .commit_pass         (commit_pass),
    .commit_sections     (commit_sections),
    .commit_prbs         (commit_prbs),
    .commit_saturated    (commit_saturated),
    .discard             (discard),
    .discard_cause       (discard_cause),
    .buffer_empty        (buffer_empty),
    .record_valid        (record_valid),
    .record_beats        (record_beats),
    .record_last_index   (record_last_index),
    .record_message_size (record_message_size),
    .record_patch        (record_patch),
    .record_vlan         (record_vlan),
    .record_pop          (record_pop),
    .read_bank           (read_bank),
    .read_request        (read_request),
    .read_pointer        (read_pointer),
    .read_data           (read_data),
    .egress_idle         (egress_idle)
  );

  fhc_egress u_egress (
    .clk                 (clk),
    .rst                 (egress_rst),
    .scan_en             (scan_en),
    .record_valid        (record_valid),
    .record_beats        (record_beats),
    .record_last_index   (record_last_index),
    .record_message_size (record_message_size),
    .record_patch        (record_patch),
    .record_vlan         (record_vlan),
    .record_pop          (record_pop),
    .read_bank           (read_bank),
    .read_request        (read_request),
    .read_pointer        (read_pointer),
    .read_data           (read_data),
    .egress_idle         (egress_idle),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tkeep        (m_axis_tkeep),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready)
  );

  // register access
  logic        req;
  logic [13:0] req_address;
  logic [31:0] req_wdata;
  logic        req_write;
  logic        ack;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        core_in_reset;

  fhc_regs u_regs (
    .clk              (clk),
    .rst              (regs_rst),
    .scan_en          (scan_en),
    .req              (req),
    .req_address      (req_address),
    .req_wdata        (req_wdata),
    .req_write        (req_write),
    .ack              (ack),
    .response_rdata   (response_rdata),
    .response_error   (response_error),
    .core_in_reset    (core_in_reset),
    .clear_busy       (clear_busy),
    .table_ready      (table_ready),
    .table_req        (table_req),
    .table_select     (table_select),
    .table_index      (table_index),
    .table_write      (table_write),
    .table_wdata      (table_wdata),
    .table_done       (table_done),
    .table_rdata      (table_rdata),
    .frames_in        (frames_in),
    .commit           (commit),
    .commit_pass      (commit_pass),
    .commit_sections  (commit_sections),
    .commit_prbs      (commit_prbs),
    .commit_saturated (commit_saturated),
    .discard          (discard),
    .discard_cause    (discard_cause),
    .buffer_empty     (buffer_empty)
  );

  fhc_apb u_apb (
    .pclk           (pclk),
    .prst           (apb_rst),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .req            (req),
    .req_address    (req_address),
    .req_wdata      (req_wdata),
    .req_write      (req_write),
    .ack            (ack),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .core_in_reset  (core_in_reset)
  );

endmodule
