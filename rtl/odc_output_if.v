`timescale 1ns / 1ps

// Output domain. The output FIFO is popped on every rising edge of clk at which
// it holds a word, and each word becomes one beat with out_valid high, while
// out_data keeps its last value between beats. The beat registers run on the
// inverted clock, so they take the word that the next rising edge pops and
// launch it half a cycle ahead of the out_clk_fwd edge that captures it. In
// bist mode the low nine bits carry the BIST status instead, taken straight
// from the core registers because the output tree then runs on core_clk.
module odc_output_if (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        bist_mode,
    input  wire [8:0]  bist_status,
    input  wire        fifo_empty,
    input  wire [44:0] fifo_data,
    output wire        fifo_read,
    output wire [44:0] out_data,
    output wire        out_valid,
    output wire        out_ready
);

    reg [44:0] out_data_q;
    reg        out_valid_q;
    reg        out_ready_q;
    wire [45:0] beat_clk;

    assign fifo_read = !fifo_empty;

    // Beat registers
    // The FIFO's empty flag and read word change only at rising edges, so at
    // the falling edge between two of them they show the word that the next
    // rising edge pops. Every register has an inverter of its own, which is
    // placed beside it and takes its place as a leaf of the out_clk tree. A
    // shared inverter would need a tree of its own across the whole pad ring.
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 46; bit_index = bit_index + 1) begin : g_beat_clock
            odc_clock_invert u_invert (
                .clk         (clk),
                .inverted_clk(beat_clk[bit_index])
            );
        end

        for (bit_index = 9; bit_index < 45; bit_index = bit_index + 1) begin : g_data
            always @(posedge beat_clk[bit_index] or negedge rst_n) begin
                if (!rst_n) begin
                    out_data_q[bit_index] <= 1'b0;
                end else if (!fifo_empty) begin
                    out_data_q[bit_index] <= fifo_data[bit_index];
                end
            end
        end

        for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin : g_status
            always @(posedge beat_clk[bit_index] or negedge rst_n) begin
                if (!rst_n) begin
                    out_data_q[bit_index] <= 1'b0;
                end else if (bist_mode) begin
                    out_data_q[bit_index] <= bist_status[bit_index];
                end else if (!fifo_empty) begin
                    out_data_q[bit_index] <= fifo_data[bit_index];
                end
            end
        end
    endgenerate

    always @(posedge beat_clk[45] or negedge rst_n) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
        end else begin
            out_valid_q <= !fifo_empty;
        end
    end

    // Ready flag for the core
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_ready_q <= 1'b0;
        end else begin
            out_ready_q <= 1'b1;
        end
    end

    assign out_data = out_data_q;
    assign out_valid = out_valid_q;
    assign out_ready = out_ready_q;

endmodule
