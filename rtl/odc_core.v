`timescale 1ns / 1ps

// Core domain. Each word taken from the input FIFO is decoded in C1 into a
// configuration write or a pixel token, which addresses the gamma, state and
// position SRAMs and then runs through the coefficient unit and the three lanes to
// the output FIFO. After reset, and after every INIT_VOLTAGE write, the input is
// held while the pipeline drains and the state SRAMs are swept to INIT_VOLTAGE.
module odc_core #(
    parameter NUM_WIDTHS = 3
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        bist_mode,
    input  wire        in_empty,
    input  wire [26:0] in_data,
    output wire        in_read,
    input  wire        out_full,
    output wire        out_write,
    output wire [44:0] out_word,
    input  wire        out_ready,
    output wire        core_ready,
    output wire [8:0]  bist_status
);

// Configuration outputs
wire [10:0]              line_length;
wire                     column_offset;
wire                     frame_term;
wire                     frame_term_pending;
wire [15:0]              init_voltage;
wire [15*11-1:0]         band_boundary;
wire [16*12-1:0]         rate_mult;
wire [NUM_WIDTHS*16-1:0] width_time;
wire                     sweep_start;
wire [2:0]               gamma_write;
wire [8:0]               gamma_address;
wire [15:0]              gamma_data;
wire                     position_write;
wire [8:0]               position_address;
wire                     position_odd;
wire [31:0]              position_record;
wire [2:0]               fill_write;
wire [9:0]               fill_address;
wire [15:0]              fill_voltage;

// Sweep control
reg        draining;
reg        sweeping;
reg        running;
reg        ready;
reg [8:0]  sweep_address;

// C0: input FIFO read register
reg        valid_c0;
reg [26:0] word_c0;

// A triggering INIT_VOLTAGE word in C0 holds the read at once, so the next word
// stays in the FIFO until the sweep ends.
assign in_read = !in_empty && running && !sweep_start;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        valid_c0 <= 1'b0;
        word_c0 <= 27'd0;
    end
    else begin
        valid_c0 <= in_read;
        if (in_read)
            word_c0 <= in_data;
    end
end

// C1: word decode
wire config_c0 = valid_c0 && word_c0[26];
wire pixel_c0 = valid_c0 && !word_c0[26];
wire frame_start = pixel_c0 && word_c0[25];
wire line_start = pixel_c0 && (word_c0[24] || word_c0[25]);

odc_config #(
    .NUM_WIDTHS (NUM_WIDTHS)
) u_config (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .config_valid       (config_c0),
    .config_data        (word_c0[23:0]),
    .frame_start        (frame_start),
    .line_length        (line_length),
    .column_offset      (column_offset),
    .frame_term         (frame_term),
    .frame_term_pending (frame_term_pending),
    .init_voltage       (init_voltage),
    .band_boundary      (band_boundary),
    .rate_mult          (rate_mult),
    .width_time         (width_time),
    .sweep_start        (sweep_start),
    .gamma_write        (gamma_write),
    .gamma_address      (gamma_address),
    .gamma_data         (gamma_data),
    .position_write     (position_write),
    .position_address   (position_address),
    .position_odd       (position_odd),
    .position_record    (position_record),
    .fill_write         (fill_write),
    .fill_address       (fill_address),
    .fill_voltage       (fill_voltage)
);

// C1: column count and line-length check
reg  [10:0] next_column;
wire [10:0] column = line_start ? 11'd0 : next_column;
wire        length_open = line_length == 11'd0 || line_length > 11'd1024;
wire [10:0] line_limit = length_open ? 11'd1024 : line_length;
wire        pixel_kept = pixel_c0 && column < line_limit;

// The count stops at 1024, which no line length lets through.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        next_column <= 11'd0;
    else if (pixel_c0 && !column[10])
        next_column <= column + 11'd1;
    else if (pixel_c0)
        next_column <= column;
end

// C1: line count and row band
reg  [10:0] line_count;
wire [10:0] line_step = (&line_count) ? line_count : line_count + 11'd1;
wire [10:0] line = frame_start ? 11'd0 : line_start ? line_step : line_count;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        line_count <= 11'd0;
    else if (pixel_c0)
        line_count <= line;
end

// The comparator results are registered at the end of C1 and counted in C2,
// which keeps the adder tree out of the line select and compare path.
wire [14:0] above;

genvar boundary;
generate
    for (boundary = 0; boundary < 15; boundary = boundary + 1) begin : band_compare
        assign above[boundary] = line >= band_boundary[boundary*11 +: 11];
    end
endgenerate

// C1: frame term and lane polarity
reg  frame;
wire frame_now = frame_start ? (frame_term_pending ? frame_term : !frame) : frame;
wire parity = column_offset ^ column[0] ^ frame_now;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        frame <= 1'b1;
    else if (frame_start)
        frame <= frame_now;
end

wire [2:0] polarity = {parity, !parity, parity};

// C1: SRAM address and write registers
reg [2:0]  gamma_enable_c1;
reg [2:0]  gamma_write_c1;
reg [8:0]  gamma_address_0_c1;
reg [8:0]  gamma_address_1_c1;
reg [8:0]  gamma_address_2_c1;
reg [15:0] gamma_data_c1;
reg        position_enable_c1;
reg        position_write_c1;
reg [8:0]  position_address_c1;
reg [31:0] position_data_c1;
reg [1:0]  position_mask_c1;
reg        state_read_c1;
reg [8:0]  state_address_c1;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        gamma_enable_c1 <= 3'd0;
        gamma_write_c1 <= 3'd0;
        position_enable_c1 <= 1'b0;
        position_write_c1 <= 1'b0;
        state_read_c1 <= 1'b0;
        state_address_c1 <= 9'd0;
    end
    else begin
        gamma_enable_c1 <= {3{pixel_kept}} | gamma_write;
        gamma_write_c1 <= gamma_write;
        position_enable_c1 <= pixel_kept || position_write;
        position_write_c1 <= position_write;
        state_read_c1 <= pixel_kept;
        state_address_c1 <= column[9:1];
    end
end

// Gamma and position address, data and mask
// No reset here. A reset during a table write then clears only the enables,
// and the macro writes the whole word at its own address or drops it.
always @(posedge clk) begin
    gamma_address_0_c1 <= gamma_write[0] ? gamma_address : {polarity[0], word_c0[7:0]};
    gamma_address_1_c1 <= gamma_write[1] ? gamma_address : {polarity[1], word_c0[15:8]};
    gamma_address_2_c1 <= gamma_write[2] ? gamma_address : {polarity[2], word_c0[23:16]};
    gamma_data_c1 <= gamma_data;
    position_address_c1 <= position_write ? position_address : column[9:1];
    position_data_c1 <= position_record;
    position_mask_c1 <= {position_odd, !position_odd};
end

// Token pipeline C1 to C3
reg        valid_c1;
reg [2:0]  fill_c1;
reg [9:0]  column_c1;
reg [14:0] above_c1;
reg [15:0] fill_voltage_c1;
reg        valid_c2;
reg [2:0]  fill_c2;
reg [9:0]  column_c2;
reg [3:0]  band_c2;
reg [15:0] fill_voltage_c2;
reg        valid_c3;
reg [2:0]  fill_c3;
reg [9:0]  column_c3;
reg [11:0] rate_multiplier_c3;
reg [15:0] fill_voltage_c3;

// C2: row band count
// The band's rate multiplier is selected here, a stage ahead of the rate
// product, because the select and the product together miss C4 once routed.
reg [3:0] band;
integer bit_index;

always @(*) begin
    band = 4'd0;
    for (bit_index = 0; bit_index < 15; bit_index = bit_index + 1)
        band = band + {3'd0, above_c1[bit_index]};
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        valid_c1 <= 1'b0;
        fill_c1 <= 3'd0;
        column_c1 <= 10'd0;
        above_c1 <= 15'd0;
        fill_voltage_c1 <= 16'd0;
        valid_c2 <= 1'b0;
        fill_c2 <= 3'd0;
        column_c2 <= 10'd0;
        band_c2 <= 4'd0;
        fill_voltage_c2 <= 16'd0;
        valid_c3 <= 1'b0;
        fill_c3 <= 3'd0;
        column_c3 <= 10'd0;
        rate_multiplier_c3 <= 12'd0;
        fill_voltage_c3 <= 16'd0;
    end
    else begin
        valid_c1 <= pixel_kept;
        fill_c1 <= fill_write;
        column_c1 <= config_c0 ? fill_address : column[9:0];
        above_c1 <= above;
        fill_voltage_c1 <= fill_voltage;
        valid_c2 <= valid_c1;
        fill_c2 <= fill_c1;
        column_c2 <= column_c1;
        band_c2 <= band;
        fill_voltage_c2 <= fill_voltage_c1;
        valid_c3 <= valid_c2;
        fill_c3 <= fill_c2;
        column_c3 <= column_c2;
        rate_multiplier_c3 <= rate_mult[band_c2*12 +: 12];
        fill_voltage_c3 <= fill_voltage_c2;
    end
end

// Memories
wire        a_bist_men;
wire        a_bist_wen;
wire        a_bist_ren;
wire        b_bist_men;
wire        b_bist_wen;
wire        b_bist_ren;
wire [8:0]  bist_address;
wire [63:0] bist_write_data;
wire [63:0] bist_mask;

wire [15:0] gamma_0_q;
wire [15:0] gamma_1_q;
wire [15:0] gamma_2_q;
wire [31:0] state_0_q;
wire [31:0] state_1_q;
wire [31:0] state_2_q;
wire [31:0] state_0_b_q;
wire [31:0] state_1_b_q;
wire [31:0] state_2_b_q;
wire [63:0] position_q;

wire        state_write_0_c15;
wire        state_write_1_c15;
wire        state_write_2_c15;
wire [8:0]  state_address_0_c15;
wire [8:0]  state_address_1_c15;
wire [8:0]  state_address_2_c15;
wire [31:0] state_data_0_c15;
wire [31:0] state_data_1_c15;
wire [31:0] state_data_2_c15;
wire [31:0] state_mask_0_c15;
wire [31:0] state_mask_1_c15;
wire [31:0] state_mask_2_c15;

odc_sram_sp512x16 u_gamma_0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_enable     (bist_mode),
    .enable          (gamma_enable_c1[0]),
    .write           (gamma_write_c1[0]),
    .address         (gamma_address_0_c1),
    .write_data      (gamma_data_c1),
    .bist_men        (a_bist_men),
    .bist_wen        (a_bist_wen),
    .bist_ren        (a_bist_ren),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data[15:0]),
    .bist_mask       (bist_mask[15:0]),
    .read_q          (gamma_0_q)
);

odc_sram_sp512x16 u_gamma_1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_enable     (bist_mode),
    .enable          (gamma_enable_c1[1]),
    .write           (gamma_write_c1[1]),
    .address         (gamma_address_1_c1),
    .write_data      (gamma_data_c1),
    .bist_men        (a_bist_men),
    .bist_wen        (a_bist_wen),
    .bist_ren        (a_bist_ren),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data[15:0]),
    .bist_mask       (bist_mask[15:0]),
    .read_q          (gamma_1_q)
);

odc_sram_sp512x16 u_gamma_2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_enable     (bist_mode),
    .enable          (gamma_enable_c1[2]),
    .write           (gamma_write_c1[2]),
    .address         (gamma_address_2_c1),
    .write_data      (gamma_data_c1),
    .bist_men        (a_bist_men),
    .bist_wen        (a_bist_wen),
    .bist_ren        (a_bist_ren),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data[15:0]),
    .bist_mask       (bist_mask[15:0]),
    .read_q          (gamma_2_q)
);

odc_sram_sp512x64 u_position (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_enable     (bist_mode),
    .enable          (position_enable_c1),
    .write           (position_write_c1),
    .address         (position_address_c1),
    .write_data      ({position_data_c1, position_data_c1}),
    .write_mask      ({{32{position_mask_c1[1]}}, {32{position_mask_c1[0]}}}),
    .bist_men        (a_bist_men),
    .bist_wen        (a_bist_wen),
    .bist_ren        (a_bist_ren),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .bist_mask       (bist_mask),
    .read_q          (position_q)
);

odc_sram_tp512x32 u_state_0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .bist_enable       (bist_mode),
    .read_enable       (state_read_c1),
    .read_address      (state_address_c1),
    .write_enable      (state_write_0_c15),
    .write_address     (state_address_0_c15),
    .write_data        (state_data_0_c15),
    .write_mask        (state_mask_0_c15),
    .a_bist_men        (a_bist_men),
    .a_bist_wen        (a_bist_wen),
    .a_bist_ren        (a_bist_ren),
    .a_bist_address    (bist_address),
    .a_bist_write_data (bist_write_data[31:0]),
    .a_bist_mask       (bist_mask[31:0]),
    .b_bist_men        (b_bist_men),
    .b_bist_wen        (b_bist_wen),
    .b_bist_ren        (b_bist_ren),
    .b_bist_address    (bist_address),
    .b_bist_write_data (bist_write_data[31:0]),
    .b_bist_mask       (bist_mask[31:0]),
    .read_q            (state_0_q),
    .b_read_q          (state_0_b_q)
);

odc_sram_tp512x32 u_state_1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .bist_enable       (bist_mode),
    .read_enable       (state_read_c1),
    .read_address      (state_address_c1),
    .write_enable      (state_write_1_c15),
    .write_address     (state_address_1_c15),
    .write_data        (state_data_1_c15),
    .write_mask        (state_mask_1_c15),
    .a_bist_men        (a_bist_men),
    .a_bist_wen        (a_bist_wen),
    .a_bist_ren        (a_bist_ren),
    .a_bist_address    (bist_address),
    .a_bist_write_data (bist_write_data[31:0]),
    .a_bist_mask       (bist_mask[31:0]),
    .b_bist_men        (b_bist_men),
    .b_bist_wen        (b_bist_wen),
    .b_bist_ren        (b_bist_ren),
    .b_bist_address    (bist_address),
    .b_bist_write_data (bist_write_data[31:0]),
    .b_bist_mask       (bist_mask[31:0]),
    .read_q            (state_1_q),
    .b_read_q          (state_1_b_q)
);

odc_sram_tp512x32 u_state_2 (
    .clk               (clk),
    .rst_n             (rst_n),
    .bist_enable       (bist_mode),
    .read_enable       (state_read_c1),
    .read_address      (state_address_c1),
    .write_enable      (state_write_2_c15),
    .write_address     (state_address_2_c15),
    .write_data        (state_data_2_c15),
    .write_mask        (state_mask_2_c15),
    .a_bist_men        (a_bist_men),
    .a_bist_wen        (a_bist_wen),
    .a_bist_ren        (a_bist_ren),
    .a_bist_address    (bist_address),
    .a_bist_write_data (bist_write_data[31:0]),
    .a_bist_mask       (bist_mask[31:0]),
    .b_bist_men        (b_bist_men),
    .b_bist_wen        (b_bist_wen),
    .b_bist_ren        (b_bist_ren),
    .b_bist_address    (bist_address),
    .b_bist_write_data (bist_write_data[31:0]),
    .b_bist_mask       (bist_mask[31:0]),
    .read_q            (state_2_q),
    .b_read_q          (state_2_b_q)
);

// Coefficients
wire [3*NUM_WIDTHS*16-1:0] settle_fraction_c10;
wire [3*NUM_WIDTHS*16-1:0] gain_c10;
wire [3*NUM_WIDTHS-1:0]    unreachable_c10;

odc_coeff_unit #(
    .NUM_WIDTHS (NUM_WIDTHS)
) u_coeff (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (test_enable),
    .valid_c3            (valid_c3),
    .odd_c3              (column_c3[0]),
    .rate_multiplier_c3  (rate_multiplier_c3),
    .position_q          (position_q),
    .width_time          (width_time),
    .settle_fraction_c10 (settle_fraction_c10),
    .gain_c10            (gain_c10),
    .unreachable_c10     (unreachable_c10)
);

// Lanes
localparam SLICE = NUM_WIDTHS * 16;

wire [14:0] lane_word_0_c13;
wire [14:0] lane_word_1_c13;
wire [14:0] lane_word_2_c13;
wire [2:0]  lane_word_valid_c13;
wire [2:0]  lane_busy;

odc_lane #(
    .NUM_WIDTHS (NUM_WIDTHS)
) u_lane_0 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (test_enable),
    .valid_c3            (valid_c3),
    .fill_c3             (fill_c3[0]),
    .column_c3           (column_c3),
    .fill_voltage_c3     (fill_voltage_c3),
    .gamma_q             (gamma_0_q),
    .state_q             (state_0_q),
    .settle_fraction_c10 (settle_fraction_c10[0*SLICE +: SLICE]),
    .gain_c10            (gain_c10[0*SLICE +: SLICE]),
    .unreachable_c10     (unreachable_c10[0*NUM_WIDTHS +: NUM_WIDTHS]),
    .sweep_write         (sweeping),
    .sweep_address       (sweep_address),
    .sweep_voltage       (init_voltage),
    .lane_word_c13       (lane_word_0_c13),
    .lane_word_valid_c13 (lane_word_valid_c13[0]),
    .state_write_c15     (state_write_0_c15),
    .state_address_c15   (state_address_0_c15),
    .state_data_c15      (state_data_0_c15),
    .state_mask_c15      (state_mask_0_c15),
    .busy                (lane_busy[0])
);

odc_lane #(
    .NUM_WIDTHS (NUM_WIDTHS)
) u_lane_1 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (test_enable),
    .valid_c3            (valid_c3),
    .fill_c3             (fill_c3[1]),
    .column_c3           (column_c3),
    .fill_voltage_c3     (fill_voltage_c3),
    .gamma_q             (gamma_1_q),
    .state_q             (state_1_q),
    .settle_fraction_c10 (settle_fraction_c10[1*SLICE +: SLICE]),
    .gain_c10            (gain_c10[1*SLICE +: SLICE]),
    .unreachable_c10     (unreachable_c10[1*NUM_WIDTHS +: NUM_WIDTHS]),
    .sweep_write         (sweeping),
    .sweep_address       (sweep_address),
    .sweep_voltage       (init_voltage),
    .lane_word_c13       (lane_word_1_c13),
    .lane_word_valid_c13 (lane_word_valid_c13[1]),
    .state_write_c15     (state_write_1_c15),
    .state_address_c15   (state_address_1_c15),
    .state_data_c15      (state_data_1_c15),
    .state_mask_c15      (state_mask_1_c15),
    .busy                (lane_busy[1])
);

odc_lane #(
    .NUM_WIDTHS (NUM_WIDTHS)
) u_lane_2 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (test_enable),
    .valid_c3            (valid_c3),
    .fill_c3             (fill_c3[2]),
    .column_c3           (column_c3),
    .fill_voltage_c3     (fill_voltage_c3),
    .gamma_q             (gamma_2_q),
    .state_q             (state_2_q),
    .settle_fraction_c10 (settle_fraction_c10[2*SLICE +: SLICE]),
    .gain_c10            (gain_c10[2*SLICE +: SLICE]),
    .unreachable_c10     (unreachable_c10[2*NUM_WIDTHS +: NUM_WIDTHS]),
    .sweep_write         (sweeping),
    .sweep_address       (sweep_address),
    .sweep_voltage       (init_voltage),
    .lane_word_c13       (lane_word_2_c13),
    .lane_word_valid_c13 (lane_word_valid_c13[2]),
    .state_write_c15     (state_write_2_c15),
    .state_address_c15   (state_address_2_c15),
    .state_data_c15      (state_data_2_c15),
    .state_mask_c15      (state_mask_2_c15),
    .busy                (lane_busy[2])
);

// C14: output FIFO write
assign out_write = (&lane_word_valid_c13) && out_ready && !out_full;
assign out_word = {lane_word_2_c13, lane_word_1_c13, lane_word_0_c13};

// State sweep
wire in_flight = valid_c1 || valid_c2 || valid_c3 || (|fill_c1) || (|fill_c2) || (|fill_c3);
wire drained = !in_flight && !(|lane_busy);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        draining <= 1'b1;
        sweeping <= 1'b0;
        running <= 1'b0;
        ready <= 1'b0;
        sweep_address <= 9'd0;
    end
    else begin
        if (draining && drained) begin
            draining <= 1'b0;
            sweeping <= 1'b1;
        end

        if (sweeping)
            sweep_address <= sweep_address + 9'd1;

        // The input stays closed in bist mode, where the macros only see their BIST ports.
        if (sweeping && (&sweep_address)) begin
            sweeping <= 1'b0;
            running <= !bist_mode;
            ready <= 1'b1;
        end

        if (sweep_start) begin
            running <= 1'b0;
            draining <= 1'b1;
        end
    end
end

assign core_ready = ready;

// Memory BIST
wire [6:0] bist_fail;
wire       bist_pass;
wire       bist_done;

odc_mbist u_mbist (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .bist_mode       (bist_mode),
    .a_men           (a_bist_men),
    .a_wen           (a_bist_wen),
    .a_ren           (a_bist_ren),
    .b_men           (b_bist_men),
    .b_wen           (b_bist_wen),
    .b_ren           (b_bist_ren),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .bist_mask       (bist_mask),
    .gamma_0_q       (gamma_0_q),
    .gamma_1_q       (gamma_1_q),
    .gamma_2_q       (gamma_2_q),
    .state_0_q       (state_0_q),
    .state_1_q       (state_1_q),
    .state_2_q       (state_2_q),
    .state_0_b_q     (state_0_b_q),
    .state_1_b_q     (state_1_b_q),
    .state_2_b_q     (state_2_b_q),
    .position_q      (position_q),
    .fail            (bist_fail),
    .pass            (bist_pass),
    .done            (bist_done)
);

assign bist_status = {bist_fail, bist_pass, bist_done};

endmodule
