// Emission lane

module rsb_lane
  import rsb_segment_table::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [31:10] in_phase,
  input  logic [31:0]  in_sample,

  // Sampled five and seven cycles after in_valid, with the stage 6 and stage 8 registers.
  input  logic [12:0]  coefficient,
  input  logic [31:0]  prefix,

  output logic         out_valid,
  output logic [31:0]  out_sample
);

  localparam int DEPTH = 9;

  // saturate to 16 bits
  function automatic logic signed [15:0] clip16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -18'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // saturate to the symmetric unit range
  function automatic logic signed [14:0] clip_unit(input logic signed [15:0] value);
    if (value > 16'sd16383) begin
      return 15'sd16383;
    end
    if (value < -16'sd16383) begin
      return -15'sd16383;
    end
    return value[14:0];
  endfunction

  // track stage valids
  logic [DEPTH:1] valid;
  logic [DEPTH:1] stage_enable;
  logic [DEPTH:1] stage_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[DEPTH-1:1], in_valid};
    end
  end

  // gate idle stages
  assign stage_enable = {valid[DEPTH-1:1], in_valid};

  for (genvar stage = 1; stage <= DEPTH; stage++) begin : g_gate
    rsb_clock_gate u_gate (
      .clk     (clk),
      .enable  (stage_enable[stage]),
      .test_en (scan_en),
      .gclk    (stage_clk[stage])
    );
  end

  // fold the phase
  logic [2:0]         octant;
  logic [28:10]       folded;
  logic [4:0]         segment;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;

  assign octant = in_phase[31:29];
  assign folded = octant[0] ? ~in_phase[28:10] : in_phase[28:10];
  assign segment = folded[28:24];
  assign sample_i = in_sample[31:16];
  assign sample_q = in_sample[15:0];

  // turn the sample by the quadrant
  // The quadrant is applied to the sample instead of to sine and cosine, which
  // keeps a negation out of the Taylor stages. A turned sample needs 17 bits
  // because -32768 can be negated.
  logic signed [16:0] quadrant_i;
  logic signed [16:0] quadrant_q;

  always_comb begin
    case (octant[2:1])
      2'd0: begin
        quadrant_i = 17'(sample_i);
        quadrant_q = 17'(sample_q);
      end
      2'd1: begin
        quadrant_i = -17'(sample_q);
        quadrant_q = 17'(sample_i);
      end
      2'd2: begin
        quadrant_i = -17'(sample_i);
        quadrant_q = -17'(sample_q);
      end
      default: begin
        quadrant_i = 17'(sample_q);
        quadrant_q = -17'(sample_i);
      end
    endcase
  end

  // look up the slopes
  logic                    lookup_swap;
  logic [4:0]              lookup_segment;
  logic signed [13:0]      lookup_offset;
  logic [SLOPE_WIDTH-1:0]  lookup_ksin;
  logic [SLOPE_WIDTH-1:0]  lookup_kcos;
  logic signed [16:0]      lookup_i;
  logic signed [16:0]      lookup_q;

  always_ff @(posedge stage_clk[1]) begin
    lookup_swap <= octant[0];
    lookup_segment <= segment;
    lookup_offset <= {~folded[23], folded[22:10]};
    lookup_ksin <= KSIN[segment];
    lookup_kcos <= KCOS[segment];
    lookup_i <= quadrant_i;
    lookup_q <= quadrant_q;
  end

  // multiply slopes by offset halves
  logic signed [6:0] offset_high;
  logic signed [7:0] offset_low;

  assign offset_high = lookup_offset[13:7];
  assign offset_low = $signed({1'b0, lookup_offset[6:0]});

  logic                      taylor_swap;
  logic signed [15:0]        taylor_sin_high;
  logic signed [16:0]        taylor_sin_low;
  logic signed [15:0]        taylor_cos_high;
  logic signed [16:0]        taylor_cos_low;
  logic [MIDPOINT_WIDTH-1:0] taylor_sin0;
  logic [MIDPOINT_WIDTH-1:0] taylor_cos0;
  logic signed [16:0]        taylor_i;
  logic signed [16:0]        taylor_q;

  always_ff @(posedge stage_clk[2]) begin
    taylor_swap <= lookup_swap;
    taylor_sin_high <= offset_high * $signed({1'b0, lookup_kcos});
    taylor_sin_low <= offset_low * $signed({1'b0, lookup_kcos});
    taylor_cos_high <= offset_high * $signed({1'b0, lookup_ksin});
    taylor_cos_low <= offset_low * $signed({1'b0, lookup_ksin});
    taylor_sin0 <= SIN0[lookup_segment];
    taylor_cos0 <= COS0[lookup_segment];
    taylor_i <= lookup_i;
    taylor_q <= lookup_q;
  end

  // add midpoints and round
  // The midpoint and the rounding constant share one addend. The cosine takes
  // 2^13 - 1 because it subtracts the slope term, and COS0 - rnd(K d, 14)
  // equals (COS0 2^14 + 2^13 - 1 - K d) >>> 14.
  logic signed [15:0] octant_sin_sum;
  logic signed [15:0] octant_cos_sum;
  logic [13:0]        unused_sin_fraction;
  logic [13:0]        unused_cos_fraction;
  logic signed [14:0] octant_sin;
  logic signed [14:0] octant_cos;

  assign {octant_sin_sum, unused_sin_fraction} = $signed({2'b0, taylor_sin0, 14'h2000}) + 30'($signed({taylor_sin_high, 7'b0})) + 30'(taylor_sin_low);
  assign {octant_cos_sum, unused_cos_fraction} = $signed({2'b0, taylor_cos0, 14'h1fff}) - 30'($signed({taylor_cos_high, 7'b0})) - 30'(taylor_cos_low);
  assign octant_sin = clip_unit(octant_sin_sum);
  assign octant_cos = clip_unit(octant_cos_sum);

  // swap into rotation factors
  logic signed [14:0] factor_real;
  logic signed [14:0] factor_imag;
  logic signed [16:0] factor_i;
  logic signed [16:0] factor_q;

  always_ff @(posedge stage_clk[3]) begin
    factor_real <= taylor_swap ? octant_sin : octant_cos;
    factor_imag <= taylor_swap ? octant_cos : octant_sin;
    factor_i <= taylor_i;
    factor_q <= taylor_q;
  end

  // slice the factors
  logic signed [4:0] real_top;
  logic signed [5:0] real_middle;
  logic signed [5:0] real_bottom;
  logic signed [4:0] imag_top;
  logic signed [5:0] imag_middle;
  logic signed [5:0] imag_bottom;

  assign real_top = factor_real[14:10];
  assign real_middle = $signed({1'b0, factor_real[9:5]});
  assign real_bottom = $signed({1'b0, factor_real[4:0]});
  assign imag_top = factor_imag[14:10];
  assign imag_middle = $signed({1'b0, factor_imag[9:5]});
  assign imag_bottom = $signed({1'b0, factor_imag[4:0]});

  // multiply the slices
  logic signed [20:0] product_i_real_top;
  logic signed [20:0] product_i_real_middle;
  logic signed [20:0] product_i_real_bottom;
  logic signed [20:0] product_q_imag_top;
  logic signed [20:0] product_q_imag_middle;
  logic signed [20:0] product_q_imag_bottom;
  logic signed [20:0] product_i_imag_top;
  logic signed [20:0] product_i_imag_middle;
  logic signed [20:0] product_i_imag_bottom;
  logic signed [20:0] product_q_real_top;
  logic signed [20:0] product_q_real_middle;
  logic signed [20:0] product_q_real_bottom;

  always_ff @(posedge stage_clk[4]) begin
    product_i_real_top <= real_top * factor_i;
    product_i_real_middle <= real_middle * factor_i;
    product_i_real_bottom <= real_bottom * factor_i;
    product_q_imag_top <= imag_top * factor_q;
    product_q_imag_middle <= imag_middle * factor_q;
    product_q_imag_bottom <= imag_bottom * factor_q;
    product_i_imag_top <= imag_top * factor_i;
    product_i_imag_middle <= imag_middle * factor_i;
    product_i_imag_bottom <= imag_bottom * factor_i;
    product_q_real_top <= real_top * factor_q;
    product_q_real_middle <= real_middle * factor_q;
    product_q_real_bottom <= real_bottom * factor_q;
  end

  // add the slice products
  logic signed [26:0] partial_real_high;
  logic signed [21:0] partial_real_low;
  logic signed [26:0] partial_imag_high;
  logic signed [21:0] partial_imag_low;

  always_ff @(posedge stage_clk[5]) begin
    partial_real_high <= (27'($signed({product_i_real_top, 5'b0})) - 27'($signed({product_q_imag_top, 5'b0}))) + (27'(product_i_real_middle) - 27'(product_q_imag_middle));
    partial_real_low <= 22'(product_i_real_bottom) - 22'(product_q_imag_bottom) + 22'sd8192;
    partial_imag_high <= (27'($signed({product_i_imag_top, 5'b0})) + 27'($signed({product_q_real_top, 5'b0}))) + (27'(product_i_imag_middle) + 27'(product_q_real_middle));
    partial_imag_low <= 22'(product_i_imag_bottom) + 22'(product_q_real_bottom) + 22'sd8192;
  end

  // round and saturate the rotation
  logic signed [17:0] real_rounded;
  logic signed [17:0] imag_rounded;
  logic [13:0]        unused_real_fraction;
  logic [13:0]        unused_imag_fraction;

  assign {real_rounded, unused_real_fraction} = $signed({partial_real_high, 5'b0}) + 32'(partial_real_low);
  assign {imag_rounded, unused_imag_fraction} = $signed({partial_imag_high, 5'b0}) + 32'(partial_imag_low);

  logic signed [15:0] rotated_i;
  logic signed [15:0] rotated_q;
  logic [12:0]        rotated_coefficient;

  always_ff @(posedge stage_clk[6]) begin
    rotated_i <= clip16(real_rounded);
    rotated_q <= clip16(imag_rounded);
    rotated_coefficient <= coefficient;
  end

  // slice the coefficient
  logic signed [3:0] coefficient_top;
  logic signed [5:0] coefficient_middle;
  logic signed [5:0] coefficient_bottom;

  assign coefficient_top = $signed({1'b0, rotated_coefficient[12:10]});
  assign coefficient_middle = $signed({1'b0, rotated_coefficient[9:5]});
  assign coefficient_bottom = $signed({1'b0, rotated_coefficient[4:0]});

  // weight the slices
  logic signed [18:0] weight_i_top;
  logic signed [20:0] weight_i_middle;
  logic signed [20:0] weight_i_bottom;
  logic signed [18:0] weight_q_top;
  logic signed [20:0] weight_q_middle;
  logic signed [20:0] weight_q_bottom;

  always_ff @(posedge stage_clk[7]) begin
    weight_i_top <= coefficient_top * rotated_i;
    weight_i_middle <= coefficient_middle * rotated_i;
    weight_i_bottom <= coefficient_bottom * rotated_i + 21'sd2048;
    weight_q_top <= coefficient_top * rotated_q;
    weight_q_middle <= coefficient_middle * rotated_q;
    weight_q_bottom <= coefficient_bottom * rotated_q + 21'sd2048;
  end

  // round and saturate the window
  logic signed [16:0] window_i_rounded;
  logic signed [16:0] window_q_rounded;
  logic [11:0]        unused_window_i_fraction;
  logic [11:0]        unused_window_q_fraction;

  assign {window_i_rounded, unused_window_i_fraction} = $signed({weight_i_top, 10'b0}) + 29'($signed({weight_i_middle, 5'b0})) + 29'(weight_i_bottom);
  assign {window_q_rounded, unused_window_q_fraction} = $signed({weight_q_top, 10'b0}) + 29'($signed({weight_q_middle, 5'b0})) + 29'(weight_q_bottom);

  logic signed [15:0] windowed_i;
  logic signed [15:0] windowed_q;
  logic signed [15:0] prefix_i;
  logic signed [15:0] prefix_q;

  always_ff @(posedge stage_clk[8]) begin
    windowed_i <= clip16(18'(window_i_rounded));
    windowed_q <= clip16(18'(window_q_rounded));
    prefix_i <= prefix[31:16];
    prefix_q <= prefix[15:0];
  end

  // add the windowed prefix
  logic signed [16:0] overlap_i;
  logic signed [16:0] overlap_q;

  assign overlap_i = 17'(windowed_i) + 17'(prefix_i);
  assign overlap_q = 17'(windowed_q) + 17'(prefix_q);

  logic signed [15:0] out_i;
  logic signed [15:0] out_q;

  always_ff @(posedge stage_clk[9]) begin
    out_i <= clip16(18'(overlap_i));
    out_q <= clip16(18'(overlap_q));
  end

  assign out_valid = valid[DEPTH];
  assign out_sample = {out_i, out_q};

endmodule
