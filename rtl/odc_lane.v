`timescale 1ns / 1ps

// One lane of the core pipeline from C4 to C15. We take the pixel's column
// voltage from the state word, wait for the coefficient unit, evaluate every
// candidate width over C11 and C12, keep the shortest reachable one in C13 and
// write back the voltage that the sent drive reaches over C14 and C15. State
// fills and the state sweep share the port B registers with the write-back.

module odc_lane #(
  parameter NUM_WIDTHS = 3
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     test_enable,
  input  wire                     valid_c3,
  input  wire                     fill_c3,
  input  wire [9:0]               column_c3,
  input  wire [15:0]              fill_voltage_c3,
  input  wire [15:0]              gamma_q,
  input  wire [31:0]              state_q,
  input  wire [NUM_WIDTHS*16-1:0] settle_fraction_c10,
  input  wire [NUM_WIDTHS*16-1:0] gain_c10,
  input  wire [NUM_WIDTHS-1:0]    unreachable_c10,
  input  wire                     sweep_write,
  input  wire [8:0]               sweep_address,
  input  wire [15:0]              sweep_voltage,
  output reg  [14:0]              lane_word_c13,
  output reg                      lane_word_valid_c13,
  output reg                      state_write_c15,
  output reg  [8:0]               state_address_c15,
  output reg  [31:0]              state_data_c15,
  output reg  [31:0]              state_mask_c15,
  output wire                     busy
);

  // C4 to C10 delay line while the coefficients are formed
  localparam WAIT = 7;

  reg [WAIT*16-1:0] previous_line;
  reg [WAIT*17-1:0] difference_line;
  reg [WAIT*10-1:0] column_line;
  reg [WAIT-1:0]    pixel_line;
  reg [WAIT-1:0]    fill_line;

  wire [15:0]        previous_c10 = previous_line[(WAIT-1)*16 +: 16];
  wire signed [16:0] difference_c10 = difference_line[(WAIT-1)*17 +: 17];
  wire [9:0]         column_c10 = column_line[(WAIT-1)*10 +: 10];
  wire               pixel_c10 = pixel_line[WAIT-1];
  wire               fill_c10 = fill_line[WAIT-1];

  reg [NUM_WIDTHS*16-1:0] settle_c11;
  reg [NUM_WIDTHS-1:0]    unreachable_c11;
  reg                     negative_c11;
  reg [15:0]              previous_c11;
  reg [9:0]               column_c11;
  reg                     pixel_c11;
  reg                     fill_c11;

  wire [NUM_WIDTHS*22-1:0] drive_c12;
  reg [NUM_WIDTHS*16-1:0]  settle_c12;
  reg [NUM_WIDTHS-1:0]     unreachable_c12;
  reg                      negative_c12;
  reg [15:0]               previous_c12;
  reg [9:0]                column_c12;
  reg                      pixel_c12;
  reg                      fill_c12;

  reg [15:0] settle_c13;
  reg [15:0] previous_c13;
  reg [9:0]  column_c13;
  reg        fill_c13;

  reg signed [24:0] reach_high_c14;
  reg signed [24:0] reach_low_c14;
  reg [15:0]        previous_c14;
  reg [9:0]         column_c14;
  reg               pixel_c14;
  reg               fill_c14;

  // token in C4 to C15
  assign busy = valid_c3 | fill_c3 |
                (|pixel_line) | (|fill_line) |
                pixel_c11 | fill_c11 |
                pixel_c12 | fill_c12 |
                lane_word_valid_c13 | fill_c13 |
                pixel_c14 | fill_c14;

  // clock gate
  wire gated_clk;

  // The clock also runs for one cycle after a port B write so that
  // state_write_c15 falls again, and in reset so that every register sees a
  // clock edge under reset.
  wire active = busy | sweep_write | state_write_c15 | ~rst_n;

  odc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // C4: column voltage and target difference
  wire [15:0] state_half = column_c3[0] ? state_q[31:16] : state_q[15:0];
  wire [16:0] difference = {1'b0, gamma_q} - {1'b0, state_half};

  // A fill carries its voltage in the V_prev slot down to port B.
  wire [15:0] previous = fill_c3 ? fill_voltage_c3 : state_half;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_line <= {WAIT*16{1'b0}};
      difference_line <= {WAIT*17{1'b0}};
      column_line <= {WAIT*10{1'b0}};
      pixel_line <= {WAIT{1'b0}};
      fill_line <= {WAIT{1'b0}};
    end else begin
      previous_line <= {previous_line[(WAIT-1)*16-1:0], previous};
      difference_line <= {difference_line[(WAIT-1)*17-1:0], difference};
      column_line <= {column_line[(WAIT-1)*10-1:0], column_c3};
      pixel_line <= {pixel_line[WAIT-2:0], valid_c3};
      fill_line <= {fill_line[WAIT-2:0], fill_c3};
    end
  end

  // C11 and C12: candidate drives
  genvar g;
  generate
    for (g = 0; g < NUM_WIDTHS; g = g + 1) begin : g_candidate
      odc_candidate u_candidate (
        .clk           (gated_clk),
        .rst_n         (rst_n),
        .difference_c10(difference_c10),
        .gain_c10      (gain_c10[g*16 +: 16]),
        .previous_c11  (previous_c11),
        .drive_c12     (drive_c12[g*22 +: 22])
      );
    end
  endgenerate

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_c11 <= {NUM_WIDTHS*16{1'b0}};
      unreachable_c11 <= {NUM_WIDTHS{1'b0}};
      negative_c11 <= 1'b0;
      previous_c11 <= 16'd0;
      column_c11 <= 10'd0;
      pixel_c11 <= 1'b0;
      fill_c11 <= 1'b0;
      settle_c12 <= {NUM_WIDTHS*16{1'b0}};
      unreachable_c12 <= {NUM_WIDTHS{1'b0}};
      negative_c12 <= 1'b0;
      previous_c12 <= 16'd0;
      column_c12 <= 10'd0;
      pixel_c12 <= 1'b0;
      fill_c12 <= 1'b0;
    end else begin
      settle_c11 <= settle_fraction_c10;
      unreachable_c11 <= unreachable_c10;
      negative_c11 <= difference_c10[16];
      previous_c11 <= previous_c10;
      column_c11 <= column_c10;
      pixel_c11 <= pixel_c10;
      fill_c11 <= fill_c10;

      settle_c12 <= settle_c11;
      unreachable_c12 <= unreachable_c11;
      negative_c12 <= negative_c11;
      previous_c12 <= previous_c11;
      column_c12 <= column_c11;
      pixel_c12 <= pixel_c11;
      fill_c12 <= fill_c11;
    end
  end

  // C13: width choice
  wire [2:0]  width;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [15:0] level;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [15:0] settle;

  odc_width_select #(
    .NUM_WIDTHS (NUM_WIDTHS)
  ) u_width_select (
    .drive           (drive_c12),
    .settle_fraction (settle_c12),
    .unreachable     (unreachable_c12),
    .negative        (negative_c12),
    .width           (width),
    .level           (level),
    .settle          (settle)
  );

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_word_c13 <= 15'd0;
      lane_word_valid_c13 <= 1'b0;
      settle_c13 <= 16'd0;
      previous_c13 <= 16'd0;
      column_c13 <= 10'd0;
      fill_c13 <= 1'b0;
    end else begin
      lane_word_c13 <= {level[15:4], width};
      lane_word_valid_c13 <= pixel_c12;
      settle_c13 <= settle;
      previous_c13 <= previous_c12;
      column_c13 <= column_c12;
      fill_c13 <= fill_c12;
    end
  end

  // C14: V_sent and the write-back partial products on the halves of s_c
  wire [15:0]        sent = {lane_word_c13[14:3], 4'b1000};
  wire signed [16:0] sent_difference = $signed({1'b0, sent} - {1'b0, previous_c13});
  wire signed [24:0] reach_high = sent_difference * $signed({1'b0, settle_c13[15:8]});
  wire signed [24:0] reach_low = sent_difference * $signed({1'b0, settle_c13[7:0]});

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      reach_high_c14 <= 25'sd0;
      reach_low_c14 <= 25'sd0;
      previous_c14 <= 16'd0;
      column_c14 <= 10'd0;
      pixel_c14 <= 1'b0;
      fill_c14 <= 1'b0;
    end else begin
      reach_high_c14 <= reach_high;
      reach_low_c14 <= reach_low;
      previous_c14 <= previous_c13;
      column_c14 <= column_c13;
      pixel_c14 <= lane_word_valid_c13;
      fill_c14 <= fill_c13;
    end
  end

  // C15: reached voltage and port B. V_prev enters at bit 16 ahead of the
  // shift, as in the candidates. The reached voltage lies between V_prev and
  // V_sent, so bits 31 to 16 of the sum hold all of it.
  wire signed [33:0] reach_high_term = {reach_high_c14[24], reach_high_c14, 8'd0};
  wire signed [33:0] reach_low_term = {{9{reach_low_c14[24]}}, reach_low_c14};
  wire signed [33:0] reach_previous_term = {2'd0, previous_c14, 16'd0};
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [33:0] reach_sum = reach_high_term + reach_low_term + reach_previous_term;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [15:0] reached = reach_sum[31:16];
  wire [15:0] written = fill_c14 ? previous_c14 : reached;
  wire        write_back = pixel_c14 | fill_c14;
  wire [31:0] write_mask = column_c14[0] ? 32'hFFFF0000 : 32'h0000FFFF;

  // The sweep only comes with the pipeline empty, and it wins if both ever
  // meet.
  wire        port_write = sweep_write | write_back;
  wire [8:0]  port_address = sweep_write ? sweep_address : write_back ? column_c14[9:1] : 9'd0;
  wire [31:0] port_data = sweep_write ? {sweep_voltage, sweep_voltage} : write_back ? {written, written} : 32'd0;
  wire [31:0] port_mask = sweep_write ? 32'hFFFFFFFF : write_back ? write_mask : 32'd0;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_write_c15 <= 1'b0;
      state_address_c15 <= 9'd0;
      state_data_c15 <= 32'd0;
      state_mask_c15 <= 32'd0;
    end else begin
      state_write_c15 <= port_write;
      state_address_c15 <= port_address;
      state_data_c15 <= port_data;
      state_mask_c15 <= port_mask;
    end
  end

endmodule
