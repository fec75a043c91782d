module fhc_lane
  import fhc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        valid,
  input  logic [15:0] mantissa,
  input  logic        in_method,
  input  logic [4:0]  in_width,
  input  logic [3:0]  exponent_in,
  output logic [4:0]  nb,
  input  logic [3:0]  e,
  input  logic [4:0]  out_width,
  output logic [15:0] value,
  output logic        saturated
);

  // part 0 of a PRB waits here until the exponent of its last part is known
  localparam int COMPRESS_STAGE = PARTS + 3;
  localparam int LATENCY = PARTS + 5;

  logic [LATENCY-1:1] stage_valid;
  logic [LATENCY:1]   stage_clock;
  logic [LATENCY:1]   stage_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LATENCY-2:1], valid};
    end
  end

  assign stage_load = {stage_valid[LATENCY-1:1], valid};

  for (genvar stage = 1; stage <= LATENCY; stage++) begin : gate
    fhc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[stage])
    );
  end

  // sign extension and left shift
  logic [4:0]  input_width;
  logic [3:0]  input_shift;
  logic [3:0]  sign_index;
  logic        input_sign;
  logic [30:0] raw_shifted;
  logic [5:0]  fill_start;
  logic [30:0] fill;
  logic [30:0] extended;
  logic [3:0]  high_any;
  logic [3:0]  high_all;

  always_comb begin
    input_width = 5'd16;
    if (in_method && in_width != 5'd0) begin
      input_width = in_width;
    end
    input_shift = in_method ? exponent_in : 4'd0;
    sign_index = 4'(input_width - 5'd1);
    input_sign = mantissa[sign_index];
    raw_shifted = {15'd0, mantissa} << input_shift;
    fill_start = {1'b0, input_width} + {2'd0, input_shift};
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      fill[bit_index] = 6'(bit_index) >= fill_start;
    end
    extended = raw_shifted | ({31{input_sign}} & fill);
    for (int group = 0; group < 4; group++) begin
      high_any[group] = |extended[15 + 4 * group +: 4];
      high_all[group] = &extended[15 + 4 * group +: 4];
    end
  end

  // Bits 30:15 are reduced in groups of four here and finished in the next stage, to shorten the first stage.
  logic [15:0] expanded_value;
  logic [3:0]  expanded_any;
  logic [3:0]  expanded_all;
  logic        expanded_sign;
  logic        expanded_overflow;

  always_ff @(posedge stage_clock[1]) begin
    expanded_value <= extended[15:0];
    expanded_any <= high_any;
    expanded_all <= high_all;
    expanded_sign <= input_sign;
  end

  assign expanded_overflow = |expanded_any & ~&expanded_all;

  // saturation and significant bits
  function automatic logic [4:0] significant_bits(input logic [15:0] number);
    logic [14:0] folded;
    logic [4:0]  count;
    folded = number[14:0] ^ {15{number[15]}};
    count = 5'd1;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (folded[bit_index]) begin
        count = 5'(bit_index + 2);
      end
    end
    return count;
  endfunction

  logic [15:0] held_value [2:COMPRESS_STAGE];
  logic        held_saturated [2:COMPRESS_STAGE];
  logic [15:0] decoded_value;
  logic        decoded_saturated;

  always_ff @(posedge stage_clock[2]) begin
    if (expanded_overflow) begin
      decoded_value <= expanded_sign ? 16'h8000 : 16'h7fff;
      nb <= 5'd16;
    end else begin
      decoded_value <= expanded_value;
      nb <= significant_bits(expanded_value);
    end
    decoded_saturated <= expanded_overflow;
  end

  assign held_value[2] = decoded_value;
  assign held_saturated[2] = decoded_saturated;

  // wait for the block exponent
  for (genvar stage = 3; stage <= COMPRESS_STAGE; stage++) begin : hold
    logic [15:0] stage_value;
    logic        stage_saturated;

    always_ff @(posedge stage_clock[stage]) begin
      stage_value <= held_value[stage-1];
      stage_saturated <= held_saturated[stage-1];
    end

    assign held_value[stage] = stage_value;
    assign held_saturated[stage] = stage_saturated;
  end

  // arithmetic shift with the rounding bit
  logic signed [16:0] scaled;
  logic [15:0]        positive_limit;
  logic               round_bit;
  logic               round_overflow;

  always_comb begin
    scaled = $signed({held_value[COMPRESS_STAGE], 1'b0}) >>> e;
    round_bit = scaled[0];
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      positive_limit[bit_index] = 5'(bit_index + 1) < out_width;
    end
    round_overflow = round_bit && scaled[16:1] == positive_limit;
  end

  logic [15:0] shifted_value;
  logic        round_increment;
  logic [4:0]  shifted_width;

  // the saturated flag leaves one cycle ahead of the value, so that the part count is ready with it
  always_ff @(posedge stage_clock[COMPRESS_STAGE+1]) begin
    shifted_value <= scaled[16:1];
    round_increment <= round_bit & ~round_overflow;
    shifted_width <= out_width;
    saturated <= held_saturated[COMPRESS_STAGE] | round_overflow;
  end

  // rounding and width mask
  logic [15:0] rounded;
  logic [15:0] width_mask;

  always_comb begin
    rounded = shifted_value + {15'd0, round_increment};
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      width_mask[bit_index] = 5'(bit_index) < shifted_width;
    end
  end

  always_ff @(posedge stage_clock[LATENCY]) begin
    value <= rounded & width_mask;
  end

endmodule
