`timescale 1ns/1ps
module scan_shift;
  localparam int CHAINS = 16;
  localparam int HISTORY = 65536;
  localparam real HALF_PERIOD = 2.5;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire s_axis_tready;
  wire [255:0] m_axis_tdata;
  wire [31:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  fhc_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .s_axis_tdata(256'd0),
    .s_axis_tkeep(32'd0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(14'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [31:0] lengths [CHAINS];
  logic history [CHAINS][HISTORY];
  logic [31:0] state [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_edge [CHAINS];
  logic first_value [CHAINS];
  logic first_expected [CHAINS];
  int cycles;
  string length_file;
  logic expected;

  initial begin
    if (!$value$plusargs("lengths=%s", length_file) || !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "scan shift needs +lengths=FILE and +cycles=N");
    $readmemh(length_file, lengths);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] === 'x || lengths[chain] == 0 || lengths[chain] >= HISTORY)
        $fatal(1, "chain %0d has length %0d", chain, lengths[chain]);
      state[chain] = 32'h9e3779b9 ^ (32'h85ebca6b * (chain + 1));
      checked[chain] = 0;
      wrong[chain] = 0;
    end

    // scan_in changes at the falling edge and scan_out is sampled just before it
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        history[chain][edge_count % HISTORY] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #(HALF_PERIOD);
      clk = 1'b1;
      pclk = 1'b1;
      #(HALF_PERIOD);

      // After edge n the last stage holds the bit taken at edge n - L + 1, inverted once per stage.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= lengths[chain]) begin
          expected = history[chain][(edge_count - lengths[chain] + 1) % HISTORY] ^ lengths[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              first_edge[chain] = edge_count;
              first_value[chain] = scan_out[chain];
              first_expected[chain] = expected;
            end
            wrong[chain]++;
          end
        end
      end
      clk = 1'b0;
      pclk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] != 0)
        $display("chain %0d length %0d checked %0d mismatches %0d first cycle %0d got %b expected %b", chain,
                 lengths[chain], checked[chain], wrong[chain], first_edge[chain], first_value[chain],
                 first_expected[chain]);
      else
        $display("chain %0d length %0d checked %0d mismatches 0", chain, lengths[chain], checked[chain]);
    end
    $display("scan shift done after %0d cycles", cycles);
    $finish;
  end
endmodule
