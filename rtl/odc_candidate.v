// Candidate drive A_w of one width over stages C11 and C12
`timescale 1ns / 1ps

module odc_candidate (
  input  wire               clk,
  input  wire               rst_n,
  input  wire signed [16:0] difference_c10,
  input  wire [15:0]        gain_c10,
  input  wire [15:0]        previous_c11,
  output reg  signed [21:0] drive_c12
);

  reg signed [24:0] high_c11;
  reg signed [24:0] low_c11;

  // C11: partial products on the gain halves
  wire signed [24:0] high = difference_c10 * $signed({1'b0, gain_c10[15:8]});
  wire signed [24:0] low = difference_c10 * $signed({1'b0, gain_c10[7:0]});

  // C12: full sum and floor shift. V_prev is added at bit 12 before the shift.
  // Its low 12 bits are zero, which leaves the floor of the shifted product
  // unchanged and lets the three operands share one carry-save adder.
  wire signed [33:0] high_term = {high_c11[24], high_c11, 8'd0};
  wire signed [33:0] low_term = {{9{low_c11[24]}}, low_c11};
  wire signed [33:0] previous_term = {6'd0, previous_c11, 12'd0};
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [33:0] sum = high_term + low_term + previous_term;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_c11 <= 25'sd0;
      low_c11 <= 25'sd0;
      drive_c12 <= 22'sd0;
    end else begin
      high_c11 <= high;
      low_c11 <= low;
      drive_c12 <= sum[33:12];
    end
  end

endmodule
