`timescale 1ns/1ps
module reset_x;
  localparam real CLK_HALF = 0.4444;
  localparam real PCLK_HALF = 5.0;
  localparam int RESET_PCLK_CYCLES = 32;
  localparam int CORE_RESET_CYCLES = 5;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CLEAR_LIMIT_CYCLES = 400;
  localparam int ACCESS_LIMIT_CYCLES = 8;
  localparam int TAIL_PCLK_CYCLES = 32;
  localparam int SHOWN = 10;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [13:0] apb_paddr = '0;
  wire s_axis_tready;
  wire [255:0] m_axis_tdata;
  wire [31:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [15:0] scan_out;

  fhc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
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
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // pclk starts a quarter period late, so the two clocks have no common edge in this run
  always #(CLK_HALF) clk = ~clk;
  initial begin
    #(PCLK_HALF / 2);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  logic released = 1'b0;
  logic finished = 1'b0;
  int core_cycles = 0;
  int apb_cycles = 0;
  int core_checked = 0;
  int apb_checked = 0;
  int unknown = 0;
  int wrong_in_reset = 0;
  int ready_cycle = -1;
  int core_since_release = 0;

  task automatic report(input string kind, input string name, input logic value);
    if (unknown + wrong_in_reset < SHOWN)
      $display("%s %s = %b at %0.3f ns", kind, name, value, $realtime);
  endtask

  // Only the outputs with a reset value in the interface are checked. The data outputs may be unknown while their
  // qualifier is low, and scan_out carries the last flop of its chain, which need not have a reset.

  // core outputs, sampled at the falling edge
  always @(negedge clk) begin
    if (!finished) begin
      core_cycles++;
      if (released)
        core_since_release++;
      if (released || core_cycles >= CORE_RESET_CYCLES) begin
        core_checked++;
        if ($isunknown(s_axis_tready)) begin
          report("unknown", "s_axis_tready", s_axis_tready);
          unknown++;
        end
        if ($isunknown(m_axis_tvalid)) begin
          report("unknown", "m_axis_tvalid", m_axis_tvalid);
          unknown++;
        end
        if (!released && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
          report("in reset", "s_axis_tready", s_axis_tready);
          report("in reset", "m_axis_tvalid", m_axis_tvalid);
          wrong_in_reset++;
        end
        if (released && ready_cycle < 0 && s_axis_tready === 1'b1)
          ready_cycle = core_since_release;
      end
    end
  end

  // register interface outputs, sampled at the falling edge
  always @(negedge pclk) begin
    if (!finished) begin
      apb_cycles++;
      if (released || apb_cycles >= APB_RESET_CYCLES) begin
        apb_checked++;
        if ($isunknown(apb_pready)) begin
          report("unknown", "apb_pready", apb_pready);
          unknown++;
        end
        if ($isunknown(apb_pslverr)) begin
          report("unknown", "apb_pslverr", apb_pslverr);
          unknown++;
        end
        if (!released && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)) begin
          report("in reset", "apb_pready", apb_pready);
          report("in reset", "apb_pslverr", apb_pslverr);
          wrong_in_reset++;
        end
      end
    end
  end

  logic [31:0] id_data = 'x;
  logic id_error = 1'bx;
  int id_cycles = -1;

  // both resets held for exactly the minimum, released between clock edges
  initial begin
    #(RESET_PCLK_CYCLES * 2 * PCLK_HALF);
    rst_n = 1'b1;
    presetn = 1'b1;
    released = 1'b1;

    // the table clear must end before the read, or the access would wait for it
    fork
      wait (ready_cycle >= 0);
      repeat (CLEAR_LIMIT_CYCLES) @(posedge clk);
    join_any
    disable fork;

    // ID read
    if (ready_cycle >= 0) begin
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_paddr = 14'h2000;
      @(negedge pclk);
      apb_penable = 1'b1;
      for (int cycle = 2; cycle <= ACCESS_LIMIT_CYCLES && id_cycles < 0; cycle++) begin
        @(posedge pclk);
        if (apb_pready === 1'b1) begin
          id_cycles = cycle;
          id_data = apb_prdata;
          id_error = apb_pslverr;
        end
      end
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_paddr = '0;
    end
    repeat (TAIL_PCLK_CYCLES) @(posedge pclk);

    finished = 1'b1;
    $display("reset_x core %0d cycles checked, apb %0d cycles checked, unknown %0d, wrong in reset %0d", core_checked,
             apb_checked, unknown, wrong_in_reset);
    $display("reset_x tready after %0d cycles, id %h error %b after %0d cycles", ready_cycle, id_data, id_error,
             id_cycles);
    $display("reset_x done at %0.1f ns", $realtime);
    $finish;
  end
endmodule
