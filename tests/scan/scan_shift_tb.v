// Scan shift testbench for the comal_odc netlist
`timescale 1ns / 10ps

module scan_shift_tb;

    localparam CHAINS = 8;
    localparam PERIOD = 50.0;
    localparam MAX_CYCLES = 4096;
    localparam APPLY = 5.0;
    localparam STROBE = 1.0;

    reg  [23:0] pix_data = 24'd0;
    reg         pix_de = 1'b0;
    reg         pix_vsync = 1'b0;
    reg         pix_clk = 1'b0;
    reg         core_clk = 1'b0;
    reg         out_clk = 1'b0;
    reg         rst_n = 1'b0;
    reg  [1:0]  test_mode = 2'b01;
    reg         scan_en = 1'b1;
    wire [44:0] out_data;
    wire        out_valid;
    wire        out_clk_fwd;

    comal_odc dut (
        .pix_data   (pix_data),
        .pix_de     (pix_de),
        .pix_vsync  (pix_vsync),
        .pix_clk    (pix_clk),
        .core_clk   (core_clk),
        .out_clk    (out_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .out_data   (out_data),
        .out_valid  (out_valid),
        .out_clk_fwd(out_clk_fwd)
    );

    integer length [0:CHAINS-1];
    integer intact [0:CHAINS-1];
    integer wrong [0:CHAINS-1];
    reg [7:0]  sent [0:MAX_CYCLES-1];
    reg [15:0] lfsr [0:CHAINS-1];
    integer given;
    integer pattern_bits;
    integer longest;
    integer cycle;
    integer chain;
    integer failed;
    reg [7:0] seen;
    reg [8*16-1:0] name;

    // Chain lengths in flops, from the stitching record
    initial begin
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $sformat(name, "length%0d=%%d", chain);
            if (!$value$plusargs(name, given)) begin
                $display("scan shift: no length given for chain %0d", chain);
                $finish;
            end
            length[chain] = given;
            if (length[chain] > longest)
                longest = length[chain];
            intact[chain] = 0;
            wrong[chain] = 0;
            lfsr[chain] = 16'hace1 ^ (16'h1357 * (chain + 1));
        end
        if (!$value$plusargs("bits=%d", pattern_bits))
            pattern_bits = 128;
        if (longest + pattern_bits > MAX_CYCLES) begin
            $display("scan shift: %0d cycles exceed the bench's %0d", longest + pattern_bits, MAX_CYCLES);
            $finish;
        end
    end

    // Shift
    // As on the tester, each pattern bit is applied 5 ns after a rising edge of
    // core_clk and the chain outputs are read 1 ns before the next one. The
    // chain ends sample on the falling edge, so a read there would race them.
    // A bit sent in cycle c must leave chain i in cycle c + length.
    always #(PERIOD / 2) core_clk = ~core_clk;

    initial begin
        #(PERIOD / 4) rst_n = 1'b1;
        @(posedge core_clk);
        #(APPLY);
        failed = 0;
        for (cycle = 0; cycle < longest + pattern_bits; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                sent[cycle][chain] = lfsr[chain][0];
                lfsr[chain] = {1'b0, lfsr[chain][15:1]} ^ (lfsr[chain][0] ? 16'hb400 : 16'h0000);
            end
            pix_data[7:0] = sent[cycle];
            #(PERIOD - APPLY - STROBE);
            seen = out_data[7:0];
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain] && cycle < length[chain] + pattern_bits) begin
                    if (seen[chain] === sent[cycle - length[chain]][chain])
                        intact[chain] = intact[chain] + 1;
                    else begin
                        if (wrong[chain] < 4)
                            $display("chain %0d: cycle %0d read %b, sent %b in cycle %0d", chain, cycle,
                                     seen[chain], sent[cycle - length[chain]][chain], cycle - length[chain]);
                        wrong[chain] = wrong[chain] + 1;
                    end
                end
            end
            #(STROBE + APPLY);
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("chain %0d: %0d flops, %0d of %0d bits intact", chain, length[chain],
                     intact[chain], pattern_bits);
            if (intact[chain] != pattern_bits)
                failed = failed + 1;
        end
        if (failed == 0)
            $display("scan shift: PASS");
        else
            $display("scan shift: FAIL, %0d chains broken", failed);
        $finish;
    end

endmodule
