`timescale 1ns/1ps

module fhc_tb;

  localparam int INPUT_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 16384;
  localparam int FRAME_DEPTH = 4096;
  localparam int STEP_DEPTH = 4096;
  localparam real PCLK_PERIOD = 10.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam int RESET_PCLK_CYCLES = 32;
  localparam int CLEAR_CYCLES = 256;
  localparam int RESET_SETTLE_CYCLES = 8;
  localparam int PROGRESS_LIMIT = 20000;
  localparam int SWEEP_STEPS = 14;
  localparam logic [23:0] ID_NAME = 24'h464843;
  localparam logic [13:0] ID_ADDRESS = 14'h2000;
  localparam logic [13:0] STATUS_ADDRESS = 14'h2004;
  localparam logic [15:0] FLAG_MEASURED = 16'h0001;

  localparam logic [7:0] STEP_END = 8'h00;
  localparam logic [7:0] STEP_TABLE = 8'h01;
  localparam logic [7:0] STEP_WRITE = 8'h02;
  localparam logic [7:0] STEP_READ = 8'h03;
  localparam logic [7:0] STEP_SEND = 8'h04;
  localparam logic [7:0] STEP_WAIT = 8'h05;
  localparam logic [7:0] STEP_DRAIN = 8'h06;
  localparam logic [7:0] STEP_SPECIAL = 8'h07;
  localparam logic [7:0] STEP_MODE = 8'h08;

  localparam int SPECIAL_FIGURES = 1;
  localparam int SPECIAL_CORE_RESET_MID = 2;
  localparam int SPECIAL_APB_RESET_MID = 3;
  localparam int SPECIAL_BOTH_RESET_MID = 4;
  localparam int SPECIAL_SWEEP_CORE = 5;
  localparam int SPECIAL_SWEEP_APB = 6;
  localparam int SPECIAL_SWEEP_BOTH = 7;
  localparam int SPECIAL_APB_RESET_IN_CLEAR = 8;
  localparam int SPECIAL_CORE_RESET_IN_CLEAR = 9;
  localparam int SPECIAL_STALL_STATUS = 10;
  localparam int SPECIAL_CORE_RESET_AFTER = 11;
  localparam int SPECIAL_RATE = 12;
  localparam int SPECIAL_HOLD_FRAMES = 13;
  localparam int SPECIAL_HOLD_CHECK = 14;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  logic [255:0] s_axis_tdata = '0;
  logic [31:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [13:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  fhc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // vectors
  logic [291:0] input_beats [INPUT_DEPTH];
  logic [291:0] expect_beats [EXPECT_DEPTH];
  logic [127:0] frame_records [FRAME_DEPTH];
  logic [127:0] steps [STEP_DEPTH];
  bit input_done [FRAME_DEPTH];
  bit output_done [FRAME_DEPTH];

  string test_name = "";
  string cases_folder = "tests/cases";
  int test_number = 0;
  real clk_period = 0.8888;
  real pclk_phase = -1.0;
  int errors = 0;
  string waiting_for = "the first reset";
  longint cycle = 0;
  longint last_progress = 0;
  bit judging = 1'b0;
  int unsigned random_state = 32'h1234_5678;

  // bench modes
  bit random_inputs = 1'b0;
  bit ingress_gaps = 1'b0;
  bit egress_random = 1'b0;
  bit egress_hold = 1'b0;
  bit egress_pattern = 1'b0;
  bit apb_abort = 1'b0;

  // ingress source state
  int unsigned send_queue [$];
  bit source_active = 1'b0;
  int source_frame = 0;
  int source_beat = 0;
  int source_beats = 0;
  int source_first = 0;
  longint last_ingress_accept = 0;
  bit frames_held = 1'b0;
  int release_delay = -1;
  int releases = 0;
  int releases_in_access = 0;

  // egress receiver state
  int unsigned expect_queue [$];
  bit receiving = 1'b0;
  int receive_beat = 0;
  int reset_cycles = 0;
  bit clear_pending = 1'b0;
  int release_cycles = 0;
  longint clear_done_cycle = 0;
  bit measure_started = 1'b0;
  longint measure_first = 0;
  longint measure_last = 0;
  longint measure_prbs = 0;
  int measure_frames = 0;
  int stall_left = 0;
  int ready_left = 0;
  int apb_reset_cycles = 0;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int part = 0; part < 8; part++) begin
      beat[32 * part +: 32] = random_word();
    end
    return beat;
  endfunction

  function automatic logic [255:0] byte_mask(input logic [31:0] keep);
    logic [255:0] mask;
    for (int lane = 0; lane < 32; lane++) begin
      mask[8 * lane +: 8] = {8{keep[lane]}};
    end
    return mask;
  endfunction

  function automatic bit frame_sent(input int frame);
    return frame_records[frame][47:32] != 0;
  endfunction

  task automatic report_error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("error: %s (at %0.1f ns, clk cycle %0d)", message, $realtime, cycle);
    end
  endtask

  task automatic fail_now(input string message);
    $display("error: %s (at %0.1f ns, clk cycle %0d)", message, $realtime, cycle);
    $display("BENCH FAIL %s", message);
    $finish;
  endtask

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) begin
      $display("clk period %0.4f ns", clk_period);
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // pclk starts at a phase of its own in every run, because the two clocks are asynchronous
  initial begin
    wait (pclk_phase >= 0.0);
    #(pclk_phase);
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // watchdogs
  always @(posedge clk) begin
    if (judging && cycle - last_progress > PROGRESS_LIMIT) begin
      fail_now({$sformatf("watchdog: no transfer on any port for %0d clk cycles while waiting for %s",
                          PROGRESS_LIMIT, waiting_for),
                $sformatf(" (s_axis_tready %b, m_axis_tvalid %b)", s_axis_tready, m_axis_tvalid)});
    end
  end

  initial begin
    #3000000;
    fail_now($sformatf("watchdog: run longer than 3 ms while waiting for %s", waiting_for));
  end

  // ingress source
  always @(posedge clk) begin
    logic [291:0] word;
    if (random_inputs) begin
      s_axis_tvalid <= random_word() % 2 == 0;
      s_axis_tdata <= random_beat();
      s_axis_tkeep <= random_word();
      s_axis_tlast <= random_word() % 2 == 0;
    end else if (!rst_n) begin
      // the source abandons its open frame on a core reset
      s_axis_tvalid <= 1'b0;
      source_active = 1'b0;
      send_queue.delete();
    end else begin
      if (s_axis_tvalid && s_axis_tready && source_active) begin
        last_progress = cycle;
        last_ingress_accept = cycle;
        if (source_beat == source_beats - 1) begin
          input_done[source_frame] = 1'b1;
          source_active = 1'b0;
        end else begin
          source_beat++;
        end
      end
      if (!(s_axis_tvalid && !s_axis_tready && source_active)) begin
        if (!source_active && send_queue.size() > 0 && !frames_held) begin
          source_frame = send_queue.pop_front();
          source_first = frame_records[source_frame][95:64];
          source_beats = frame_records[source_frame][63:48];
          source_beat = 0;
          source_active = 1'b1;
        end
        if (source_active && !(ingress_gaps && random_word() % 4 == 0)) begin
          word = input_beats[source_first + source_beat];
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= word[255:0];
          s_axis_tkeep <= word[287:256];
          s_axis_tlast <= word[288];
        end else begin
          s_axis_tvalid <= 1'b0;
          s_axis_tdata <= ingress_gaps ? random_beat() : '0;
          s_axis_tkeep <= ingress_gaps ? random_word() : '0;
          s_axis_tlast <= ingress_gaps ? random_word() % 2 == 0 : 1'b0;
        end
      end
    end
  end

  // egress flow control
  always @(posedge clk) begin
    if (random_inputs) begin
      m_axis_tready <= random_word() % 2 == 0;
    end else if (egress_hold) begin
      m_axis_tready <= 1'b0;
    end else if (egress_pattern) begin
      // stall and ready runs
      if (stall_left > 0) begin
        stall_left--;
        m_axis_tready <= 1'b0;
      end else if (ready_left > 0) begin
        ready_left--;
        m_axis_tready <= 1'b1;
      end else begin
        stall_left = random_word() % 8 == 0 ? 60 + random_word() % 400 : 1 + random_word() % 24;
        ready_left = 1 + random_word() % (1 + random_word() % 16);
        m_axis_tready <= 1'b0;
      end
    end else if (egress_random) begin
      if (stall_left > 0) begin
        stall_left--;
        m_axis_tready <= 1'b0;
      end else if (random_word() % 3000 == 0) begin
        stall_left = 400 + random_word() % 1600;
        m_axis_tready <= 1'b0;
      end else begin
        m_axis_tready <= random_word() % 3 != 0;
      end
    end else begin
      m_axis_tready <= 1'b1;
    end
  end

  // egress receiver
  always @(posedge clk) begin
    logic [291:0] word;
    logic [127:0] record;
    int frame;
    if (!rst_n) begin
      // review case: a core reset cuts an egress frame without tlast, so the receiver drops it
      if (judging) begin
        reset_cycles++;
        if (reset_cycles > RESET_SETTLE_CYCLES && (m_axis_tvalid || s_axis_tready)) begin
          report_error($sformatf("m_axis_tvalid %b, s_axis_tready %b while rst_n is low", m_axis_tvalid,
                                 s_axis_tready));
        end
        clear_pending = 1'b1;
      end
      release_cycles = 0;
      receiving = 1'b0;
      receive_beat = 0;
      expect_queue.delete();
    end else begin
      reset_cycles = 0;
      if (clear_pending) begin
        release_cycles++;
        if (s_axis_tready) begin
          if (release_cycles < CLEAR_CYCLES) begin
            report_error($sformatf("s_axis_tready rose %0d cycles after rst_n, before the table clear could end",
                                   release_cycles));
          end
          clear_pending = 1'b0;
          clear_done_cycle = cycle;
        end
      end
      if (judging && m_axis_tvalid && m_axis_tready) begin
        last_progress = cycle;
        if (expect_queue.size() == 0) begin
          report_error("egress beat with no frame expected");
        end else begin
          frame = expect_queue[0];
          record = frame_records[frame];
          if (receive_beat == 0 && (record[127:112] & FLAG_MEASURED) != 0) begin
            if (!measure_started) begin
              measure_first = cycle;
              measure_prbs = 0;
              measure_frames = 0;
            end else begin
              measure_prbs += record[111:96];
            end
            measure_frames++;
            measure_started = 1'b1;
            measure_last = cycle;
          end
          receiving = 1'b1;
          if (receive_beat < record[47:32]) begin
            word = expect_beats[record[31:0] + receive_beat];
            if (m_axis_tkeep != word[287:256] || m_axis_tlast != word[288] ||
                ((m_axis_tdata ^ word[255:0]) & byte_mask(word[287:256])) != '0) begin
              report_error($sformatf("frame %0d beat %0d: got keep %h last %b data %h, expected keep %h last %b data %h",
                                     frame, receive_beat, m_axis_tkeep, m_axis_tlast, m_axis_tdata,
                                     word[287:256], word[288], word[255:0]));
            end
          end else begin
            report_error($sformatf("frame %0d: beat %0d beyond its %0d beats", frame, receive_beat, record[47:32]));
          end
          receive_beat++;
          if (m_axis_tlast) begin
            if (receive_beat != record[47:32]) begin
              report_error($sformatf("frame %0d ended after %0d beats, expected %0d", frame, receive_beat,
                                     record[47:32]));
            end
            output_done[frame] = 1'b1;
            void'(expect_queue.pop_front());
            receiving = 1'b0;
            receive_beat = 0;
          end
        end
      end
    end
  end

  // no APB transfer while the APB side is in reset
  always @(posedge pclk) begin
    if (!presetn && judging) begin
      apb_reset_cycles++;
      if (apb_reset_cycles > 4 && apb_pready) begin
        report_error("apb_pready is high while presetn is low");
      end
    end else begin
      apb_reset_cycles = 0;
    end
  end

  // queued frames start a set number of clk cycles after the setup of the next access
  task automatic release_frames(input int delay);
    fork
      begin
        repeat (delay) @(posedge clk);
        releases++;
        if (apb_psel) begin
          releases_in_access++;
        end
        frames_held = 1'b0;
      end
    join_none
  endtask

  // apb master
  task automatic apb_transfer(input bit write, input logic [13:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit done,
                              output int wait_cycles);
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    if (release_delay >= 0) begin
      release_frames(release_delay);
      release_delay = -1;
    end
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_penable = 1'b1;
    done = 1'b0;
    wait_cycles = 0;
    read_data = '0;
    error = 1'b0;
    while (!done && !apb_abort) begin
      @(posedge pclk);
      if (apb_abort) begin
        break;
      end
      if (apb_pready) begin
        done = 1'b1;
        read_data = apb_prdata;
        error = apb_pslverr;
      end else begin
        wait_cycles++;
      end
    end
    #(DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    last_progress = cycle;
  endtask

  task automatic apb_write(input logic [13:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] read_data;
    bit error;
    bit done;
    int wait_cycles;
    apb_transfer(1'b1, address, data, read_data, error, done, wait_cycles);
    if (error != expect_error) begin
      report_error($sformatf("write %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [13:0] address, input logic [31:0] expected, input logic [31:0] mask,
                          input bit expect_error);
    logic [31:0] read_data;
    bit error;
    bit done;
    int wait_cycles;
    apb_transfer(1'b0, address, '0, read_data, error, done, wait_cycles);
    if (error != expect_error || ((read_data ^ expected) & mask) != '0) begin
      report_error($sformatf("read %h: data %h pslverr %b, expected %h (mask %h) pslverr %b", address, read_data,
                             error, expected, mask, expect_error));
    end
  endtask

  task automatic apb_read_entry(input logic [13:0] address, output logic [63:0] value);
    logic [31:0] read_data;
    bit error;
    bit done;
    int wait_cycles;
    apb_transfer(1'b0, address, '0, read_data, error, done, wait_cycles);
    value[31:0] = read_data;
    if (error) begin
      report_error($sformatf("read %h answered pslverr", address));
    end
    apb_transfer(1'b0, address + 14'd4, '0, read_data, error, done, wait_cycles);
    value[63:32] = read_data;
    if (error) begin
      report_error($sformatf("read %h answered pslverr", address + 14'd4));
    end
  endtask

  task automatic table_write(input logic [13:0] address, input logic [63:0] value);
    apb_write(address, value[31:0], 1'b0);
    apb_write(address + 14'd4, value[63:32], 1'b0);
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  // steps
  task automatic queue_frame(input int frame);
    input_done[frame] = 1'b0;
    output_done[frame] = 1'b0;
    send_queue.push_back(frame);
    if (frame_sent(frame)) begin
      expect_queue.push_back(frame);
    end
  endtask

  task automatic wait_frame(input int frame);
    waiting_for = $sformatf("frame %0d", frame);
    while (!(input_done[frame] && (!frame_sent(frame) || output_done[frame]))) begin
      @(posedge clk);
    end
  endtask

  task automatic drain();
    logic [31:0] read_data;
    bit error;
    bit done;
    int wait_cycles;
    waiting_for = "every frame sent to leave the egress";
    while (send_queue.size() != 0 || source_active || expect_queue.size() != 0) begin
      @(posedge clk);
    end
    wait_clk(1000);
    waiting_for = "STATUS to show an empty output buffer";
    for (int poll = 0; poll < 100; poll++) begin
      apb_transfer(1'b0, STATUS_ADDRESS, '0, read_data, error, done, wait_cycles);
      if (read_data[0] && !error) begin
        break;
      end
      if (poll == 99) begin
        report_error("STATUS never showed an empty output buffer after the traffic ended");
      end
    end
    wait_clk(64);
  endtask

  task automatic wait_clear();
    waiting_for = "the table clear to end";
    while (clear_pending) begin
      @(posedge clk);
    end
  endtask

  task automatic hold_reset(input bit core, input bit apb);
    if (core) begin
      rst_n = 1'b0;
    end
    if (apb) begin
      presetn = 1'b0;
      apb_abort = 1'b1;
    end
    #(RESET_PCLK_CYCLES * PCLK_PERIOD);
    if (core) begin
      rst_n = 1'b1;
    end
    if (apb) begin
      presetn = 1'b1;
    end
    last_progress = cycle;
  endtask

  // after a core reset an access answers pslverr until the APB side sees the reset end, then waits for the clear
  task automatic accesses_after_core_reset();
    logic [31:0] read_data;
    bit error;
    bit done;
    int wait_cycles;
    bit started_in_clear;
    bit waited = 1'b0;
    waiting_for = "register accesses after a core reset";
    apb_abort = 1'b0;
    do begin
      started_in_clear = clear_pending;
      apb_transfer(1'b0, ID_ADDRESS, '0, read_data, error, done, wait_cycles);
      if (!error) begin
        if (read_data[31:8] != ID_NAME) begin
          report_error($sformatf("ID read after a core reset returned %h", read_data));
        end
        if (started_in_clear) begin
          waited = 1'b1;
          if (clear_pending) begin
            report_error("a register access completed before the table clear ended");
          end
        end
      end else if (!started_in_clear) begin
        report_error("an access after the table clear answered pslverr");
      end
    end while (started_in_clear);
    if (!waited) begin
      report_error("no register access waited for the table clear");
    end
  endtask

  task automatic access_after_apb_reset();
    apb_abort = 1'b0;
    apb_read(ID_ADDRESS, {ID_NAME, 8'h00}, 32'hFFFF_FF00, 1'b0);
  endtask

  task automatic reset_in_traffic(input bit core, input bit apb);
    longint limit;
    logic [31:0] read_data;
    bit error;
    bit done;
    int wait_cycles;
    waiting_for = "a frame half accepted at the ingress while another leaves the egress";
    limit = cycle + 40000;
    while (!(source_active && 2 * source_beat >= source_beats && receiving)) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail_now("the reset point in traffic was not reached");
      end
    end
    #(clk_period * (random_word() % 100) / 100.0);
    waiting_for = "a reset in traffic";
    fork
      hold_reset(core, apb);
      if (core && !apb) begin
        // pslverr at once while the core is in reset
        repeat (12) @(posedge pclk);
        apb_transfer(1'b0, ID_ADDRESS, '0, read_data, error, done, wait_cycles);
        if (!error || wait_cycles > 2) begin
          report_error($sformatf("access in a core reset: pslverr %b after %0d wait cycles", error, wait_cycles));
        end
      end
    join
    if (core) begin
      accesses_after_core_reset();
      wait_clear();
    end else begin
      access_after_apb_reset();
    end
  endtask

  // sweep the reset edge over every cycle of a table write and of the handshake behind it
  task automatic reset_sweep(input bit core, input bit apb, input int flow_index);
    logic [13:0] address;
    logic [63:0] old_entry;
    logic [63:0] new_entry;
    logic [63:0] written;
    logic [31:0] read_data;
    bit error;
    bit done;
    int wait_cycles;
    real offset;
    address = 14'(8 * flow_index);
    apb_read_entry(address, old_entry);
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      waiting_for = $sformatf("reset sweep step %0d", step);
      written = {8'hC3, 8'(step), 16'h5AA5, 8'h3C, 8'(step), 16'hA55A};
      apb_write(address, written[31:0], 1'b0);
      offset = PCLK_PERIOD * (step + 0.1 + 0.8 * ((step * 7) % 10) / 10.0);
      fork
        apb_transfer(1'b1, address + 14'd4, written[63:32], read_data, error, done, wait_cycles);
        begin
          @(posedge pclk);
          #(offset);
          hold_reset(core, apb);
        end
      join
      if (core) begin
        accesses_after_core_reset();
        wait_clear();
        apb_read_entry(address, new_entry);
        if (new_entry != '0) begin
          report_error($sformatf("sweep step %0d: entry %h after a core reset, expected 0", step, new_entry));
        end
        wait_clk(100);
        apb_read_entry(address, new_entry);
        if (new_entry != '0) begin
          report_error($sformatf("sweep step %0d: a write cut by the reset landed after the clear (%h)", step, new_entry));
        end
      end else begin
        access_after_apb_reset();
        apb_read_entry(address, new_entry);
        if (new_entry != old_entry && new_entry != written) begin
          report_error($sformatf("sweep step %0d: entry %h, expected %h or %h", step, new_entry, old_entry, written));
        end
        old_entry = new_entry;
      end
    end
    wait_clk(100);
    apb_read_entry(address, new_entry);
    if (new_entry != old_entry && !core) begin
      report_error($sformatf("entry changed to %h after the sweep, expected %h", new_entry, old_entry));
    end
  endtask

  // review case: an access parked behind the table clear, then an APB reset alone
  task automatic apb_reset_in_clear(input int flow_index);
    logic [13:0] address;
    logic [63:0] first;
    logic [63:0] second;
    logic [31:0] read_data;
    bit error;
    bit done;
    int wait_cycles;
    address = 14'(8 * flow_index);
    waiting_for = "an APB reset during the table clear";
    hold_reset(1'b1, 1'b0);
    repeat (8) @(posedge pclk);
    if (!clear_pending) begin
      fail_now("the table clear ended within 8 pclk cycles of the core reset");
    end
    fork
      apb_transfer(1'b1, address + 14'd4, 32'h7E57_0001, read_data, error, done, wait_cycles);
      begin
        repeat (4) @(posedge pclk);
        if (!clear_pending) begin
          report_error("the table clear ended before the APB reset");
        end
        hold_reset(1'b0, 1'b1);
      end
    join
    if (done) begin
      report_error("an access completed while it should have waited for the table clear");
    end
    wait_clear();
    access_after_apb_reset();
    apb_read_entry(address, first);
    if (first[63:32] != 32'h0 && first[63:32] != 32'h7E57_0001) begin
      report_error($sformatf("entry %h after a cut write, expected the old or the written high word", first));
    end
    wait_clk(200);
    apb_read_entry(address, second);
    if (second != first) begin
      report_error($sformatf("entry changed from %h to %h after a cut write", first, second));
    end
  endtask

  task automatic core_reset_after(input int delay);
    waiting_for = $sformatf("a core reset %0d cycles into traffic", delay);
    wait_clk(delay);
    #(clk_period * (random_word() % 100) / 100.0);
    hold_reset(1'b1, 1'b0);
    accesses_after_core_reset();
    wait_clear();
  endtask

  task automatic core_reset_in_clear();
    waiting_for = "a core reset during the table clear";
    hold_reset(1'b1, 1'b0);
    wait_clk(100);
    if (!clear_pending) begin
      fail_now("the table clear ended within 100 cycles of the core reset");
    end
    hold_reset(1'b1, 1'b0);
    accesses_after_core_reset();
    wait_clear();
  endtask

  task automatic stall_status();
    logic [31:0] read_data;
    bit error;
    bit done;
    int wait_cycles;
    waiting_for = "the ingress to stop behind a held egress";
    egress_hold = 1'b1;
    while ((send_queue.size() != 0 || source_active) && cycle - last_ingress_accept < 2000) begin
      @(posedge clk);
    end
    wait_clk(500);
    apb_transfer(1'b0, STATUS_ADDRESS, '0, read_data, error, done, wait_cycles);
    if (error || read_data[0]) begin
      report_error($sformatf("STATUS %h pslverr %b with frames waiting behind a held egress", read_data, error));
    end
    egress_hold = 1'b0;
  endtask

  // throughput: cycles between the first beats of the first and last measured frames, over the PRBs of the
  // measured frames after the first; the bank phase at both ends leaves about two cycles of uncertainty
  task automatic figures();
    logic [31:0] read_data;
    bit error;
    bit done;
    int wait_cycles;
    longint prbs = 0;
    bit first = 1'b1;
    real cycles_per_prb;
    for (int frame = 0; frame < FRAME_DEPTH; frame++) begin
      if ((frame_records[frame][127:112] & FLAG_MEASURED) != 0) begin
        if (!first) begin
          prbs += frame_records[frame][111:96];
        end
        first = 1'b0;
      end
    end
    if (prbs == 0 || !measure_started) begin
      report_error("no measured frame left the egress");
      return;
    end
    // review case: 24 lanes cannot reach the throughput, so only 8 and 12 are built
    apb_transfer(1'b0, ID_ADDRESS, '0, read_data, error, done, wait_cycles);
    if (error || read_data[31:8] != ID_NAME || (read_data[7:0] != 8 && read_data[7:0] != 12)) begin
      report_error($sformatf("ID register %h pslverr %b", read_data, error));
    end
    cycles_per_prb = real'(measure_last - measure_first) / real'(prbs);
    $display("measured %0d PRBs over %0d cycles", prbs, measure_last - measure_first);
    $display("FIGURE cycles_per_prb %0.4f", cycles_per_prb);
    $display("FIGURE lanes %0d", read_data[7:0]);
  endtask

  // a group of back-to-back frames is held to 24 / LANES cycles a PRB, with 2 cycles in all for the bank phase
  task automatic frame_rate(input int group);
    logic [31:0] read_data;
    bit error;
    bit done;
    int wait_cycles;
    int lanes;
    longint cycles;
    real goal;
    bit met;
    string name;
    name = $sformatf("%c", 8'(97 + group));
    waiting_for = $sformatf("the rate of frame group %s", name);
    apb_transfer(1'b0, ID_ADDRESS, '0, read_data, error, done, wait_cycles);
    lanes = read_data[7:0];
    if (error || read_data[31:8] != ID_NAME || (lanes != 8 && lanes != 12)) begin
      report_error($sformatf("ID register %h pslverr %b", read_data, error));
      return;
    end
    if (!measure_started || measure_frames < 2 || measure_prbs == 0) begin
      report_error($sformatf("frame group %s: %0d measured frames left the egress", name, measure_frames));
      measure_started = 1'b0;
      return;
    end
    cycles = measure_last - measure_first;
    goal = 24.0 / real'(lanes);
    met = real'(cycles) <= goal * real'(measure_prbs) + 2.0;
    $display("frame rate %s: %0d frames, %0d PRBs over %0d cycles, %0.4f cycles a PRB, goal %0.4f at %0d lanes, %s",
             name, measure_frames, measure_prbs, cycles, real'(cycles) / real'(measure_prbs), goal,
             lanes, met ? "pass" : "fail");
    if (!met) begin
      report_error($sformatf("frame group %s missed %0.4f cycles a PRB", name, goal));
    end
    measure_started = 1'b0;
  endtask

  task automatic hold_frames(input int delay);
    if (frames_held || send_queue.size() != 0 || source_active) begin
      fail_now("frames are held while the source is still sending");
    end
    frames_held = 1'b1;
    release_delay = delay;
  endtask

  // every held group of frames must start while its access is still open, or it cannot meet the table hold
  task automatic hold_check(input int count);
    $display("held frames: %0d groups released, %0d of them inside their access", releases, releases_in_access);
    if (frames_held || releases != count || releases_in_access != count) begin
      report_error($sformatf("%0d of %0d held groups released inside their access", releases_in_access, count));
    end
  endtask

  task automatic special(input int code, input int argument);
    case (code)
      SPECIAL_FIGURES: figures();
      SPECIAL_CORE_RESET_MID: reset_in_traffic(1'b1, 1'b0);
      SPECIAL_APB_RESET_MID: reset_in_traffic(1'b0, 1'b1);
      SPECIAL_BOTH_RESET_MID: reset_in_traffic(1'b1, 1'b1);
      SPECIAL_SWEEP_CORE: reset_sweep(1'b1, 1'b0, argument);
      SPECIAL_SWEEP_APB: reset_sweep(1'b0, 1'b1, argument);
      SPECIAL_SWEEP_BOTH: reset_sweep(1'b1, 1'b1, argument);
      SPECIAL_APB_RESET_IN_CLEAR: apb_reset_in_clear(argument);
      SPECIAL_CORE_RESET_IN_CLEAR: core_reset_in_clear();
      SPECIAL_STALL_STATUS: stall_status();
      SPECIAL_CORE_RESET_AFTER: core_reset_after(argument);
      SPECIAL_RATE: frame_rate(argument);
      SPECIAL_HOLD_FRAMES: hold_frames(argument);
      SPECIAL_HOLD_CHECK: hold_check(argument);
      default: fail_now($sformatf("unknown special step %0d", code));
    endcase
  endtask

  task automatic run_steps();
    logic [127:0] step;
    logic [7:0] opcode;
    logic [23:0] a;
    logic [31:0] b;
    logic [63:0] c;
    for (int index = 0; index < STEP_DEPTH; index++) begin
      step = steps[index];
      opcode = step[127:120];
      a = step[119:96];
      b = step[95:64];
      c = step[63:0];
      case (opcode)
        STEP_END: return;
        STEP_TABLE: begin
          waiting_for = $sformatf("a table write to %h", a[13:0]);
          table_write(a[13:0], c);
        end
        STEP_WRITE: begin
          waiting_for = $sformatf("a write to %h", a[13:0]);
          apb_write(a[13:0], b, c[0]);
        end
        STEP_READ: begin
          waiting_for = $sformatf("a read of %h", a[13:0]);
          apb_read(a[13:0], b, c[31:0], c[32]);
        end
        STEP_SEND: begin
          for (int frame = int'(a); frame < int'(a) + int'(b); frame++) begin
            queue_frame(frame);
          end
        end
        STEP_WAIT: wait_frame(int'(a));
        STEP_DRAIN: drain();
        STEP_SPECIAL: special(int'(a), int'(b));
        STEP_MODE: begin
          ingress_gaps = a[0];
          egress_random = a[1];
          egress_pattern = a[2];
        end
        default: fail_now($sformatf("step %0d has the unknown opcode %h", index, opcode));
      endcase
    end
    fail_now("the step list has no end");
  endtask

  // random start, then both resets at their minimum length
  task automatic random_start();
    random_inputs = 1'b1;
    repeat (40) begin
      @(posedge pclk);
      #(DRIVE_DELAY);
      apb_psel = random_word() % 2 == 0;
      apb_penable = random_word() % 2 == 0;
      apb_pwrite = random_word() % 2 == 0;
      apb_paddr = 14'(random_word());
      apb_pwdata = random_word();
    end
    judging = 1'b1;
    last_progress = cycle;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (RESET_PCLK_CYCLES / 2) begin
      @(posedge pclk);
      #(DRIVE_DELAY);
      apb_psel = random_word() % 2 == 0;
      apb_penable = random_word() % 2 == 0;
      apb_paddr = 14'(random_word());
    end
    random_inputs = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #((RESET_PCLK_CYCLES / 2) * PCLK_PERIOD - 2.0 * DRIVE_DELAY);
    rst_n = 1'b1;
    presetn = 1'b1;
    accesses_after_core_reset();
    wait_clear();
  endtask

  initial begin
    string prefix;
    real phase;
    for (int frame = 0; frame < FRAME_DEPTH; frame++) begin
      input_done[frame] = 1'b0;
      output_done[frame] = 1'b0;
      frame_records[frame] = '0;
    end
    for (int index = 0; index < STEP_DEPTH; index++) begin
      steps[index] = '0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    case (test_name)
      "workload": test_number = 1;
      "backpressure": test_number = 2;
      "discards": test_number = 3;
      "saturation": test_number = 4;
      "tables": test_number = 5;
      "reset_core": test_number = 6;
      "reset_apb": test_number = 7;
      "reset_both": test_number = 8;
      "stag": test_number = 9;
      "truncated": test_number = 10;
      "frame_rate": test_number = 11;
      default: fail_now($sformatf("unknown test '%s'", test_name));
    endcase
    phase = 0.37 * PCLK_PERIOD * test_number;
    phase = phase - PCLK_PERIOD * $floor(phase / PCLK_PERIOD) + 0.05;
    if ($value$plusargs("pclk_phase_ns=%f", phase)) begin
      $display("pclk phase %0.3f ns", phase);
    end
    pclk_phase = phase;
    random_state = 32'h9E37_79B9 * test_number + 32'h7F4A_7C15;
    if ($value$plusargs("cases=%s", cases_folder)) begin
      $display("cases from %s", cases_folder);
    end
    prefix = {cases_folder, "/", test_name};
    $readmemh({prefix, ".input.hex"}, input_beats);
    $readmemh({prefix, ".expect.hex"}, expect_beats);
    $readmemh({prefix, ".frames.hex"}, frame_records);
    $readmemh({prefix, ".steps.hex"}, steps);
    if (steps[0][127:120] == STEP_END) begin
      fail_now("the step list is empty");
    end
    random_start();
    run_steps();
    wait_clk(100);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
