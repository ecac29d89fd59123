`timescale 1ns / 1ps

// The coefficient unit forms the settled fraction s_w, the gain g_w and the
// unreachable flag of every candidate width for the pixel in flight, and the
// three lanes share it. We pick the pixel's position record, scale its rate by
// the row band's multiplier, turn each width time into an exponent and
// interpolate the settling tables. Each of the three products is split over
// two stages (C4 and C5, C6 and C7, C9 and C10), and C10 holds one copy of the
// result per lane, next to the lane that reads it.

module odc_coeff_unit #(
  parameter NUM_WIDTHS = 3
) (
  input  wire                         clk,
  input  wire                         rst_n,
  input  wire                         test_enable,
  input  wire                         valid_c3,
  input  wire                         odd_c3,
  input  wire [11:0]                  rate_multiplier_c3,
  input  wire [63:0]                  position_q,
  input  wire [NUM_WIDTHS*16-1:0]     width_time,
  output wire [3*NUM_WIDTHS*16-1:0]   settle_fraction_c10,
  output wire [3*NUM_WIDTHS*16-1:0]   gain_c10,
  output wire [3*NUM_WIDTHS-1:0]      unreachable_c10
);

  localparam LANES = 3;

  integer lane;

  reg valid_c4;
  reg valid_c5;
  reg valid_c6;
  reg valid_c7;
  reg valid_c8;
  reg valid_c9;

  reg [21:0]              even_rate_high_c4;
  reg [21:0]              even_rate_low_c4;
  reg [21:0]              odd_rate_high_c4;
  reg [21:0]              odd_rate_low_c4;
  reg                     odd_c4;
  reg [NUM_WIDTHS*16-1:0] even_time_c4;
  reg [NUM_WIDTHS*16-1:0] odd_time_c4;
  reg [15:0]              rate_c5;
  reg [NUM_WIDTHS*16-1:0] time_c5;
  reg [NUM_WIDTHS*24-1:0] exponent_high_c6;
  reg [NUM_WIDTHS*24-1:0] exponent_low_c6;
  reg [NUM_WIDTHS*16-1:0] exponent_c7;
  reg [NUM_WIDTHS-1:0]    unreachable_c8;
  reg [NUM_WIDTHS*13-1:0] fraction_c8;
  reg [NUM_WIDTHS*16-1:0] settle_base_c8;
  reg [NUM_WIDTHS*13-1:0] settle_step_c8;
  reg [NUM_WIDTHS*16-1:0] gain_base_c8;
  reg [NUM_WIDTHS*15-1:0] gain_step_c8;
  reg [NUM_WIDTHS-1:0]    unreachable_c9;
  reg [NUM_WIDTHS*22-1:0] settle_high_c9;
  reg [NUM_WIDTHS*20-1:0] settle_low_c9;
  reg [NUM_WIDTHS*22-1:0] gain_high_c9;
  reg [NUM_WIDTHS*22-1:0] gain_low_c9;

  reg [LANES*NUM_WIDTHS*16-1:0] settle_copy_c10;
  reg [LANES*NUM_WIDTHS*16-1:0] gain_copy_c10;
  reg [LANES*NUM_WIDTHS-1:0]    unreachable_copy_c10;

  assign settle_fraction_c10 = settle_copy_c10;
  assign gain_c10 = gain_copy_c10;
  assign unreachable_c10 = unreachable_copy_c10;

  // clock gate
  wire gated_clk;
  // Open in reset too, so every register sees a clock edge under reset.
  wire active = valid_c3 | valid_c4 | valid_c5 | valid_c6 | valid_c7 | valid_c8 | valid_c9 | ~rst_n;

  odc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // C4: rate partial products
  // Both records of the entry are scaled and the pixel's result is picked in
  // C5, because the select ahead of the multiplier missed C4 once routed. The
  // multiplier splits into m[11:6] and m[5:0].
  wire [5:0]  multiplier_high = rate_multiplier_c3[11:6];
  wire [5:0]  multiplier_low = rate_multiplier_c3[5:0];
  wire [21:0] even_rate_high = position_q[31:16] * multiplier_high;
  wire [21:0] even_rate_low = position_q[31:16] * multiplier_low;
  wire [21:0] odd_rate_high = position_q[63:48] * multiplier_high;
  wire [21:0] odd_rate_low = position_q[63:48] * multiplier_low;

  // C4: effective times of both records
  // The record select waits for C5 here too, because the select ahead of the
  // subtraction left C4 with 0.13 ns at the slow corner after the trees.
  wire [NUM_WIDTHS*16-1:0] even_time;
  wire [NUM_WIDTHS*16-1:0] odd_time;

  genvar g;
  generate
    for (g = 0; g < NUM_WIDTHS; g = g + 1) begin : g_time
      wire [16:0] even_remaining = {1'b0, width_time[g*16 +: 16]} - {1'b0, position_q[15:0]};
      wire [16:0] odd_remaining = {1'b0, width_time[g*16 +: 16]} - {1'b0, position_q[47:32]};
      assign even_time[g*16 +: 16] = even_remaining[16] ? 16'd0 : even_remaining[15:0];
      assign odd_time[g*16 +: 16] = odd_remaining[16] ? 16'd0 : odd_remaining[15:0];
    end
  endgenerate

  // C5: rate sums, saturation and record select
  /* verilator lint_off UNUSEDSIGNAL */
  wire [27:0] even_product = {even_rate_high_c4, 6'd0} + {6'd0, even_rate_low_c4};
  wire [27:0] odd_product = {odd_rate_high_c4, 6'd0} + {6'd0, odd_rate_low_c4};
  /* verilator lint_on UNUSEDSIGNAL */
  wire [15:0] even_scaled = (even_product[27:24] != 4'd0) ? 16'hFFFF : even_product[23:8];
  wire [15:0] odd_scaled = (odd_product[27:24] != 4'd0) ? 16'hFFFF : odd_product[23:8];
  wire [15:0] rate_scaled = odd_c4 ? odd_scaled : even_scaled;

  // C6: exponent partial products on the halves of r
  wire [NUM_WIDTHS*24-1:0] exponent_high;
  wire [NUM_WIDTHS*24-1:0] exponent_low;

  generate
    for (g = 0; g < NUM_WIDTHS; g = g + 1) begin : g_exponent_partial
      assign exponent_high[g*24 +: 24] = time_c5[g*16 +: 16] * rate_c5[15:8];
      assign exponent_low[g*24 +: 24] = time_c5[g*16 +: 16] * rate_c5[7:0];
    end
  endgenerate

  // C7: exponent sums and saturation
  wire [NUM_WIDTHS*16-1:0] exponent;

  generate
    for (g = 0; g < NUM_WIDTHS; g = g + 1) begin : g_exponent
      /* verilator lint_off UNUSEDSIGNAL */
      wire [31:0] product = {exponent_high_c6[g*24 +: 24], 8'd0} + {8'd0, exponent_low_c6[g*24 +: 24]};
      /* verilator lint_on UNUSEDSIGNAL */
      assign exponent[g*16 +: 16] = (product[31:28] != 4'd0) ? 16'hFFFF : product[27:12];
    end
  endgenerate

  // C8: segment, fraction and table values
  wire [NUM_WIDTHS-1:0]    table_unreachable;
  wire [NUM_WIDTHS*13-1:0] table_fraction;
  wire [NUM_WIDTHS*16-1:0] table_settle_base;
  wire [NUM_WIDTHS*13-1:0] table_settle_step;
  wire [NUM_WIDTHS*16-1:0] table_gain_base;
  wire [NUM_WIDTHS*15-1:0] table_gain_step;

  generate
    for (g = 0; g < NUM_WIDTHS; g = g + 1) begin : g_table
      odc_settle_table u_settle_table (
        .exponent    (exponent_c7[g*16 +: 16]),
        .unreachable (table_unreachable[g]),
        .fraction    (table_fraction[g*13 +: 13]),
        .settle_base (table_settle_base[g*16 +: 16]),
        .settle_step (table_settle_step[g*13 +: 13]),
        .gain_base   (table_gain_base[g*16 +: 16]),
        .gain_step   (table_gain_step[g*15 +: 15])
      );
    end
  endgenerate

  // C9: partial products. The fraction splits into f[12:7] and f[6:0], and
  // the base joins the high product at bit 6, which is bit 13 of the full sum.
  // A high sum is 64 times a point between two table values, so it is never
  // negative and stays below 2^22.
  wire [NUM_WIDTHS*22-1:0] settle_high;
  wire [NUM_WIDTHS*20-1:0] settle_low;
  wire [NUM_WIDTHS*22-1:0] gain_high;
  wire [NUM_WIDTHS*22-1:0] gain_low;

  generate
    for (g = 0; g < NUM_WIDTHS; g = g + 1) begin : g_partial
      wire [5:0]         fraction_high = fraction_c8[g*13+7 +: 6];
      wire [6:0]         fraction_low = fraction_c8[g*13 +: 7];
      wire [12:0]        settle_step = settle_step_c8[g*13 +: 13];
      wire signed [14:0] gain_step = gain_step_c8[g*15 +: 15];

      assign settle_high[g*22 +: 22] = {settle_base_c8[g*16 +: 16], 6'd0} + settle_step * fraction_high;
      assign settle_low[g*20 +: 20] = settle_step * fraction_low;

      /* verilator lint_off UNUSEDSIGNAL */
      wire signed [22:0] gain_high_sum = $signed({1'b0, gain_base_c8[g*16 +: 16], 6'd0}) + gain_step * $signed({1'b0, fraction_high});
      /* verilator lint_on UNUSEDSIGNAL */
      assign gain_high[g*22 +: 22] = gain_high_sum[21:0];
      assign gain_low[g*22 +: 22] = gain_step * $signed({1'b0, fraction_low});
    end
  endgenerate

  // C10: full sums, floor shift and unreachable values. Each sum ends between
  // two table points and stays below 2^29.
  wire [NUM_WIDTHS*16-1:0] settle_interpolated;
  wire [NUM_WIDTHS*16-1:0] gain_interpolated;

  generate
    for (g = 0; g < NUM_WIDTHS; g = g + 1) begin : g_interpolate
      wire [21:0] gain_low_part = gain_low_c9[g*22 +: 22];
      /* verilator lint_off UNUSEDSIGNAL */
      wire [28:0] settle_sum = {settle_high_c9[g*22 +: 22], 7'd0} + {9'd0, settle_low_c9[g*20 +: 20]};
      wire [29:0] gain_sum = {1'b0, gain_high_c9[g*22 +: 22], 7'd0} + {{8{gain_low_part[21]}}, gain_low_part};
      /* verilator lint_on UNUSEDSIGNAL */
      assign settle_interpolated[g*16 +: 16] = unreachable_c9[g] ? 16'd0 : settle_sum[28:13];
      assign gain_interpolated[g*16 +: 16] = unreachable_c9[g] ? 16'hFFFF : gain_sum[28:13];
    end
  endgenerate

  // token
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_c4 <= 1'b0;
      valid_c5 <= 1'b0;
      valid_c6 <= 1'b0;
      valid_c7 <= 1'b0;
      valid_c8 <= 1'b0;
      valid_c9 <= 1'b0;
    end else begin
      valid_c4 <= valid_c3;
      valid_c5 <= valid_c4;
      valid_c6 <= valid_c5;
      valid_c7 <= valid_c6;
      valid_c8 <= valid_c7;
      valid_c9 <= valid_c8;
    end
  end

  // C4 to C9 registers
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_rate_high_c4 <= 22'd0;
      even_rate_low_c4 <= 22'd0;
      odd_rate_high_c4 <= 22'd0;
      odd_rate_low_c4 <= 22'd0;
      odd_c4 <= 1'b0;
      even_time_c4 <= {NUM_WIDTHS*16{1'b0}};
      odd_time_c4 <= {NUM_WIDTHS*16{1'b0}};
      rate_c5 <= 16'd0;
      time_c5 <= {NUM_WIDTHS*16{1'b0}};
      exponent_high_c6 <= {NUM_WIDTHS*24{1'b0}};
      exponent_low_c6 <= {NUM_WIDTHS*24{1'b0}};
      exponent_c7 <= {NUM_WIDTHS*16{1'b0}};
      unreachable_c8 <= {NUM_WIDTHS{1'b0}};
      fraction_c8 <= {NUM_WIDTHS*13{1'b0}};
      settle_base_c8 <= {NUM_WIDTHS*16{1'b0}};
      settle_step_c8 <= {NUM_WIDTHS*13{1'b0}};
      gain_base_c8 <= {NUM_WIDTHS*16{1'b0}};
      gain_step_c8 <= {NUM_WIDTHS*15{1'b0}};
      unreachable_c9 <= {NUM_WIDTHS{1'b0}};
      settle_high_c9 <= {NUM_WIDTHS*22{1'b0}};
      settle_low_c9 <= {NUM_WIDTHS*20{1'b0}};
      gain_high_c9 <= {NUM_WIDTHS*22{1'b0}};
      gain_low_c9 <= {NUM_WIDTHS*22{1'b0}};
    end else begin
      even_rate_high_c4 <= even_rate_high;
      even_rate_low_c4 <= even_rate_low;
      odd_rate_high_c4 <= odd_rate_high;
      odd_rate_low_c4 <= odd_rate_low;
      odd_c4 <= odd_c3;
      even_time_c4 <= even_time;
      odd_time_c4 <= odd_time;

      rate_c5 <= rate_scaled;
      time_c5 <= odd_c4 ? odd_time_c4 : even_time_c4;

      exponent_high_c6 <= exponent_high;
      exponent_low_c6 <= exponent_low;

      exponent_c7 <= exponent;

      unreachable_c8 <= table_unreachable;
      fraction_c8 <= table_fraction;
      settle_base_c8 <= table_settle_base;
      settle_step_c8 <= table_settle_step;
      gain_base_c8 <= table_gain_base;
      gain_step_c8 <= table_gain_step;

      unreachable_c9 <= unreachable_c8;
      settle_high_c9 <= settle_high;
      settle_low_c9 <= settle_low;
      gain_high_c9 <= gain_high;
      gain_low_c9 <= gain_low;
    end
  end

  // C10: one copy per lane. Each copy is placed next to its own lane, and the
  // keep on the block stops synthesis from merging the three copies.
  (* keep *)
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_copy_c10 <= {LANES*NUM_WIDTHS*16{1'b0}};
      gain_copy_c10 <= {LANES*NUM_WIDTHS*16{1'b0}};
      unreachable_copy_c10 <= {LANES*NUM_WIDTHS{1'b0}};
    end else begin
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        settle_copy_c10[lane*NUM_WIDTHS*16 +: NUM_WIDTHS*16] <= settle_interpolated;
        gain_copy_c10[lane*NUM_WIDTHS*16 +: NUM_WIDTHS*16] <= gain_interpolated;
        unreachable_copy_c10[lane*NUM_WIDTHS +: NUM_WIDTHS] <= unreachable_c9;
      end
    end
  end

endmodule
