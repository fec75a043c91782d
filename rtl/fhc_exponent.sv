module fhc_exponent
  import fhc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  token_valid,
  input  token_t                token,
  input  logic [LANES-1:0][4:0] nb,
  input  logic [LANES-1:0]      saturated,
  output logic [3:0]            block_exponent,
  output logic [4:0]            block_width,
  output logic                  lanes_valid,
  output token_t                lanes_token,
  output logic [4:0]            lanes_saturated,
  output logic                  lanes_empty
);

  // stage numbers match fhc_lane
  localparam int NB_STAGE = 2;
  localparam int MAXIMUM_STAGE = 3;
  localparam int COMPRESS_STAGE = PARTS + 3;
  localparam int LATENCY = PARTS + 5;

  function automatic logic [4:0] output_width(input logic method, input logic [4:0] width);
    logic [4:0] result;
    result = 5'd16;
    if (method && width != 5'd0) begin
      result = width;
    end
    return result;
  endfunction

  logic [LATENCY:1] stage_valid;
  logic [LATENCY:1] stage_clock;
  logic [LATENCY:1] stage_load;
  token_t           stage_token [1:LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      lanes_empty <= 1'b1;
    end else begin
      stage_valid <= {stage_valid[LATENCY-1:1], token_valid};
      lanes_empty <= ~token_valid & ~|stage_valid[LATENCY-1:1];
    end
  end

  assign stage_load = {stage_valid[LATENCY-1:1], token_valid};

  for (genvar stage = 1; stage <= LATENCY; stage++) begin : gate
    fhc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[stage])
    );
  end

  // token sideband
  for (genvar stage = 1; stage <= LATENCY; stage++) begin : sideband
    token_t previous;
    token_t held;

    if (stage == 1) begin : first
      assign previous = token;
    end else if (stage == COMPRESS_STAGE + 1) begin : exponent_insert
      always_comb begin
        previous = stage_token[stage-1];
        if (stage_token[stage-1].kind == TOKEN_PART) begin
          previous.exponent = block_exponent;
        end
      end
    end else begin : delay
      assign previous = stage_token[stage-1];
    end

    always_ff @(posedge stage_clock[stage]) begin
      held <= previous;
    end

    assign stage_token[stage] = held;
  end

  // running maximum over the parts, kept as a thermometer code
  logic [15:1] part_maximum;
  logic [15:1] running_maximum;
  logic        maximum_load;
  logic        maximum_clock;

  always_comb begin
    part_maximum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int level = 1; level < 16; level++) begin
        part_maximum[level] = part_maximum[level] | (nb[lane] > 5'(level));
      end
    end
  end

  assign maximum_load = stage_valid[NB_STAGE] & stage_token[NB_STAGE].kind == TOKEN_PART;

  fhc_clock_gate u_maximum_gate (
    .clk         (clk),
    .enable      (maximum_load),
    .test_enable (scan_en),
    .gated_clk   (maximum_clock)
  );

  always_ff @(posedge maximum_clock) begin
    if (stage_token[NB_STAGE].part == 2'd0) begin
      running_maximum <= part_maximum;
    end else begin
      running_maximum <= running_maximum | part_maximum;
    end
  end

  // block exponent once the last part is in
  logic [4:0] maximum_bits;
  logic [4:0] maximum_width;
  logic [3:0] exponent_next;
  logic       exponent_load;
  logic       exponent_clock;

  always_comb begin
    maximum_bits = 5'd1;
    for (int level = 1; level < 16; level++) begin
      if (running_maximum[level]) begin
        maximum_bits = 5'(level + 1);
      end
    end
    maximum_width = output_width(stage_token[MAXIMUM_STAGE].out_method, stage_token[MAXIMUM_STAGE].out_width);
    exponent_next = 4'd0;
    if (maximum_bits > maximum_width) begin
      exponent_next = 4'(maximum_bits - maximum_width);
    end
  end

  assign exponent_load = stage_valid[MAXIMUM_STAGE]
                       & stage_token[MAXIMUM_STAGE].kind == TOKEN_PART
                       & stage_token[MAXIMUM_STAGE].part == 2'(PARTS - 1);

  fhc_clock_gate u_exponent_gate (
    .clk         (clk),
    .enable      (exponent_load),
    .test_enable (scan_en),
    .gated_clk   (exponent_clock)
  );

  always_ff @(posedge exponent_clock) begin
    block_exponent <= exponent_next;
  end

  assign block_width = output_width(stage_token[COMPRESS_STAGE].out_method, stage_token[COMPRESS_STAGE].out_width);

  // saturated values of each part
  logic [4:0] saturated_count;

  always_comb begin
    saturated_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      saturated_count = saturated_count + {4'd0, saturated[lane]};
    end
    if (stage_token[LATENCY-1].kind != TOKEN_PART) begin
      saturated_count = '0;
    end
  end

  always_ff @(posedge stage_clock[LATENCY]) begin
    lanes_saturated <= saturated_count;
  end

  assign lanes_valid = stage_valid[LATENCY];
  assign lanes_token = stage_token[LATENCY];

endmodule
