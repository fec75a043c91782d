module fhc_sram_256x64 (
  input  logic        clk,
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        req_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic        read_done;
  logic [63:0] macro_rdata;

  // input registers beside the macro
  always_ff @(posedge clk) begin
    req_q <= req;
    write_q <= write;
    addr_q <= addr;
    wdata_q <= wdata;
    read_done <= req_q & ~write_q;
  end

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (req_q),
    .we_in   (write_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (macro_rdata)
  );

  // the macro output is valid only in the cycle after a read
  always_ff @(posedge clk) begin
    if (read_done) begin
      rdata <= macro_rdata;
    end
  end

endmodule
