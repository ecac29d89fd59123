// Width choice of stage C13
`timescale 1ns / 1ps

module odc_width_select #(
  parameter NUM_WIDTHS = 3
) (
  input  wire [NUM_WIDTHS*22-1:0] drive,
  input  wire [NUM_WIDTHS*16-1:0] settle_fraction,
  input  wire [NUM_WIDTHS-1:0]    unreachable,
  input  wire                     negative,
  output reg  [2:0]               width,
  output reg  [15:0]              level,
  output reg  [15:0]              settle
);

  localparam [2:0] LONGEST = NUM_WIDTHS[2:0] - 3'd1;

  integer w;

  // range compares
  reg [NUM_WIDTHS-1:0] reachable;

  always @* begin
    for (w = 0; w < NUM_WIDTHS; w = w + 1)
      reachable[w] = !unreachable[w] && drive[w*22+16 +: 6] == 6'd0;
  end

  // Full scale at the longest width unless some width is reachable. The loop
  // runs from the longest width down, and the last reachable width that it
  // meets is the shortest one.
  always @* begin
    width = LONGEST;
    level = negative ? 16'h0000 : 16'hFFFF;
    settle = settle_fraction[LONGEST*16 +: 16];
    for (w = NUM_WIDTHS - 1; w >= 0; w = w - 1) begin
      if (reachable[w]) begin
        width = w[2:0];
        level = drive[w*22 +: 16];
        settle = settle_fraction[w*16 +: 16];
      end
    end
  end

endmodule
