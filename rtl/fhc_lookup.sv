module fhc_lookup (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        flow_req,
  input  logic [7:0]  flow_index,
  output logic [63:0] flow_entry,
  output logic        flow_valid,
  output logic        flow_busy,

  input  logic        section_req,
  input  logic [8:0]  section_index,
  output logic [63:0] section_entry,
  output logic        section_valid,

  input  logic        table_req,
  input  logic        table_select,
  input  logic [8:0]  table_index,
  input  logic        table_write,
  input  logic [63:0] table_wdata,
  output logic        table_ready,
  output logic        table_done,
  output logic [63:0] table_rdata,

  output logic        clear_busy
);

  logic [7:0]  clear_address;

  logic        access_pending;
  logic        access_busy;
  logic        access_select;
  logic [8:0]  access_index;
  logic        access_write;
  logic [63:0] access_wdata;
  logic        access_clock;
  logic        access_capture;

  logic        section_bank0_req;
  logic        section_bank1_req;
  logic        access_to_flow;
  logic        access_to_bank0;
  logic        access_to_bank1;
  logic        access_grant;

  logic        flow_ram_req;
  logic        flow_ram_write;
  logic [7:0]  flow_ram_addr;
  logic [63:0] flow_ram_wdata;
  logic [63:0] flow_ram_rdata;
  logic        bank0_req;
  logic        bank0_write;
  logic [7:0]  bank0_addr;
  logic [63:0] bank0_wdata;
  logic [63:0] bank0_rdata;
  logic        bank1_req;
  logic        bank1_write;
  logic [7:0]  bank1_addr;
  logic [63:0] bank1_wdata;
  logic [63:0] bank1_rdata;

  logic [2:0]  flow_delay;
  logic [2:0]  section_delay;
  logic [2:0]  section_bank_delay;
  logic [2:0]  access_delay;

  // clear engine
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_busy <= 1'b1;
      clear_address <= '0;
    end else if (clear_busy) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hFF) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // register access capture
  assign table_ready = ~clear_busy & ~access_busy;
  assign access_capture = table_req & table_ready;

  fhc_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_capture),
    .test_enable (scan_en),
    .gated_clk   (access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_select <= table_select;
    access_index <= table_index;
    access_write <= table_write;
    access_wdata <= table_wdata;
  end

  // A section lookup wins its bank, and the parser never asks the same bank in two consecutive cycles. A register
  // access wins the flow table, whose lookups wait in the parser.
  assign flow_busy = clear_busy | access_to_flow;
  assign section_bank0_req = section_req & ~section_index[0];
  assign section_bank1_req = section_req & section_index[0];
  assign access_to_flow = access_pending & ~access_select;
  assign access_to_bank0 = access_pending & access_select & ~access_index[0];
  assign access_to_bank1 = access_pending & access_select & access_index[0];
  assign access_grant = (access_to_flow & ~flow_req)
                      | (access_to_bank0 & ~section_bank0_req)
                      | (access_to_bank1 & ~section_bank1_req);

  always_ff @(posedge clk) begin
    if (rst) begin
      access_pending <= 1'b0;
      access_busy <= 1'b0;
    end else begin
      if (access_capture) begin
        access_pending <= 1'b1;
        access_busy <= 1'b1;
      end else if (access_grant) begin
        access_pending <= 1'b0;
      end
      if (table_done) begin
        access_busy <= 1'b0;
      end
    end
  end

  // macro port selection
  always_comb begin
    flow_ram_req = 1'b0;
    flow_ram_write = 1'b0;
    flow_ram_addr = access_index[7:0];
    flow_ram_wdata = access_wdata;
    if (clear_busy) begin
      flow_ram_req = 1'b1;
      flow_ram_write = 1'b1;
      flow_ram_addr = clear_address;
      flow_ram_wdata = '0;
    end else if (flow_req) begin
      flow_ram_req = 1'b1;
      flow_ram_addr = flow_index;
    end else if (access_to_flow) begin
      flow_ram_req = 1'b1;
      flow_ram_write = access_write;
    end
  end

  always_comb begin
    bank0_req = 1'b0;
    bank0_write = 1'b0;
    bank0_addr = access_index[8:1];
    bank0_wdata = access_wdata;
    if (clear_busy) begin
      bank0_req = 1'b1;
      bank0_write = 1'b1;
      bank0_addr = clear_address;
      bank0_wdata = '0;
    end else if (section_bank0_req) begin
      bank0_req = 1'b1;
      bank0_addr = section_index[8:1];
    end else if (access_to_bank0) begin
      bank0_req = 1'b1;
      bank0_write = access_write;
    end
  end

  always_comb begin
    bank1_req = 1'b0;
    bank1_write = 1'b0;
    bank1_addr = access_index[8:1];
    bank1_wdata = access_wdata;
    if (clear_busy) begin
      bank1_req = 1'b1;
      bank1_write = 1'b1;
      bank1_addr = clear_address;
      bank1_wdata = '0;
    end else if (section_bank1_req) begin
      bank1_req = 1'b1;
      bank1_addr = section_index[8:1];
    end else if (access_to_bank1) begin
      bank1_req = 1'b1;
      bank1_write = access_write;
    end
  end

  fhc_sram_256x64 u_flow_ram (
    .clk   (clk),
    .req   (flow_ram_req),
    .write (flow_ram_write),
    .addr  (flow_ram_addr),
    .wdata (flow_ram_wdata),
    .rdata (flow_ram_rdata)
  );

  fhc_sram_256x64 u_section_ram0 (
    .clk   (clk),
    .req   (bank0_req),
    .write (bank0_write),
    .addr  (bank0_addr),
    .wdata (bank0_wdata),
    .rdata (bank0_rdata)
  );

  fhc_sram_256x64 u_section_ram1 (
    .clk   (clk),
    .req   (bank1_req),
    .write (bank1_write),
    .addr  (bank1_addr),
    .wdata (bank1_wdata),
    .rdata (bank1_rdata)
  );

  // entries three cycles after the request
  always_ff @(posedge clk) begin
    if (rst) begin
      flow_delay <= '0;
      section_delay <= '0;
      access_delay <= '0;
    end else begin
      flow_delay <= {flow_delay[1:0], flow_req & ~clear_busy};
      section_delay <= {section_delay[1:0], section_req & ~clear_busy};
      access_delay <= {access_delay[1:0], access_grant & ~clear_busy};
    end
  end

  always_ff @(posedge clk) begin
    section_bank_delay <= {section_bank_delay[1:0], section_index[0]};
  end

  assign flow_valid = flow_delay[2];
  assign flow_entry = flow_ram_rdata;
  assign section_valid = section_delay[2];
  assign section_entry = section_bank_delay[2] ? bank1_rdata : bank0_rdata;
  assign table_done = access_delay[2];

  always_comb begin
    if (!access_select) begin
      table_rdata = flow_ram_rdata;
    end else if (access_index[0]) begin
      table_rdata = bank1_rdata;
    end else begin
      table_rdata = bank0_rdata;
    end
  end

endmodule
