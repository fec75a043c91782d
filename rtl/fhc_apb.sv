module fhc_apb (
  input  logic        pclk,
  input  logic        prst,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [13:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        req,
  output logic [13:0] req_address,
  output logic [31:0] req_wdata,
  output logic        req_write,
  input  logic        ack,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        core_in_reset
);

  typedef enum logic [1:0] {
    STATE_IDLE    = 2'd0,
    STATE_REQUEST = 2'd1,
    STATE_RESPOND = 2'd2,
    STATE_SETTLE  = 2'd3
  } state_e;

  state_e state;
  logic   select_seen;
  logic   enable_seen;
  logic   access_seen;
  logic   ack_seen;
  logic   core_reset_seen;

  // access phase, one cycle late
  always_ff @(posedge pclk) begin
    select_seen <= apb_psel;
    enable_seen <= apb_penable;
  end

  assign access_seen = select_seen & enable_seen;

  // Neither synchronizer is reset, so that an APB reset can never hide an ack or a core reset that
  // is still high on the other side.
  fhc_sync u_ack_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (ack),
    .q   (ack_seen)
  );

  fhc_sync u_core_reset_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (core_in_reset),
    .q   (core_reset_seen)
  );

  // handshake and response
  // The registered view of psel and penable lags by one cycle, so the cycle after pready is spent in
  // STATE_SETTLE to avoid taking the finished access for a new one.
  always_ff @(posedge pclk) begin
    if (prst) begin
      state <= STATE_IDLE;
      req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (access_seen && core_reset_seen) begin
            state <= STATE_RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end else if (access_seen && !ack_seen) begin
            state <= STATE_REQUEST;
            req <= 1'b1;
          end
        end
        STATE_REQUEST: begin
          if (ack_seen) begin
            state <= STATE_RESPOND;
            req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata <= response_rdata;
          end else if (core_reset_seen) begin
            state <= STATE_RESPOND;
            req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end
        end
        STATE_RESPOND: begin
          state <= STATE_SETTLE;
          apb_pready <= 1'b0;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // request fields follow the bus while idle and hold while req is high
  always_ff @(posedge pclk) begin
    if (state == STATE_IDLE) begin
      req_address <= apb_paddr;
      req_wdata <= apb_pwdata;
      req_write <= apb_pwrite;
    end
  end

endmodule
