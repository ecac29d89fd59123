// Reset during gamma and position table writes
`timescale 1ns / 1ps

`define GAMMA dut.u_core.u_gamma_0.u_sram
`define POSITION dut.u_core.u_position.u_sram
`define GAMMA_MEMORY `GAMMA.i_SRAM_1P_behavioral_bm_bist.memory
`define POSITION_MEMORY `POSITION.i_SRAM_1P_behavioral_bm_bist.memory

module reset_write_tb;

localparam real CORE_PERIOD = 8.333;
localparam [8:0] ENTRY = 9'h1FF;

reg core_clk = 1'b0;
reg pix_clk = 1'b0;
reg out_clk = 1'b0;
reg rst_n = 1'b0;
reg [23:0] pix_data = 24'd0;
reg pix_de = 1'b0;
reg pix_vsync = 1'b1;
wire [44:0] out_data;
wire out_valid;
wire out_clk_fwd;

comal_odc dut (
    .pix_data(pix_data),
    .pix_de(pix_de),
    .pix_vsync(pix_vsync),
    .pix_clk(pix_clk),
    .core_clk(core_clk),
    .out_clk(out_clk),
    .rst_n(rst_n),
    .test_mode(2'b00),
    .scan_en(1'b0),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_clk_fwd(out_clk_fwd)
);

always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
always #6.734 pix_clk = ~pix_clk;
always #5.0 out_clk = ~out_clk;

integer failures = 0;
integer trials = 0;
integer enabled_resets = 0;

// Macro inputs held since the last clock edge
reg        gamma_enable_held = 1'b0;
reg [8:0]  gamma_address_held;
reg [15:0] gamma_data_held;
reg        position_enable_held = 1'b0;
reg [8:0]  position_address_held;
reg [63:0] position_data_held;
reg [63:0] position_mask_held;

always @(posedge core_clk) begin
    #0.01;
    gamma_enable_held = `GAMMA.A_MEN;
    gamma_address_held = `GAMMA.A_ADDR;
    gamma_data_held = `GAMMA.A_DIN;
    position_enable_held = `POSITION.A_MEN;
    position_address_held = `POSITION.A_ADDR;
    position_data_held = `POSITION.A_DIN;
    position_mask_held = `POSITION.A_BM;
end

// A reset must leave address, data and mask alone while the enable is high
always @(negedge rst_n) begin
    #0.01;
    if (gamma_enable_held === 1'b1) begin
        enabled_resets = enabled_resets + 1;
        if (`GAMMA.A_ADDR !== gamma_address_held || `GAMMA.A_DIN !== gamma_data_held) begin
            failures = failures + 1;
            $display("FAIL at %0t: gamma 0 enable high, address %h to %h, data %h to %h as rst_n fell",
                $time, gamma_address_held, `GAMMA.A_ADDR, gamma_data_held, `GAMMA.A_DIN);
        end
    end
    if (position_enable_held === 1'b1) begin
        enabled_resets = enabled_resets + 1;
        if (`POSITION.A_ADDR !== position_address_held || `POSITION.A_DIN !== position_data_held
                || `POSITION.A_BM !== position_mask_held) begin
            failures = failures + 1;
            $display("FAIL at %0t: position enable high, address %h to %h, mask %h to %h as rst_n fell",
                $time, position_address_held, `POSITION.A_ADDR, position_mask_held, `POSITION.A_BM);
        end
    end
end

// Table contents before any write, and the entry after each clean write
reg [15:0] gamma_shadow [0:511];
reg [63:0] position_shadow [0:511];
reg [15:0] gamma_written [0:1];
reg [63:0] position_written [0:1];
integer index;

initial begin
    #1.0;
    for (index = 0; index < 512; index = index + 1) begin
        gamma_shadow[index] = $random;
        position_shadow[index] = {$random, $random};
        `GAMMA_MEMORY[index] = gamma_shadow[index];
        `POSITION_MEMORY[index] = position_shadow[index];
    end
end

// Pixel bus
task send_word(input [23:0] word);
    begin
        @(negedge pix_clk);
        pix_de = 1'b1;
        pix_data = word;
        @(negedge pix_clk);
        pix_de = 1'b0;
        pix_data = 24'd0;
    end
endtask

// One trial: reset, the sweep, then a write with rst_n falling at the offset
// from the core_clk edge that starts C1 (no reset for a negative offset)
task trial(input integer position, input integer set, input real offset);
    integer cycles;
    reg seen;
    begin
        rst_n = 1'b0;
        #60.0;
        rst_n = 1'b1;
        repeat (420) @(posedge pix_clk);

        if (position) begin
            send_word(24'h1403FF);
            send_word(set ? 24'h20A5C3 : 24'h203C5A);
            send_word(set ? 24'h200F0F : 24'h20F0F0);
        end
        else begin
            send_word(24'h1101FF);
            send_word(set ? 24'h20C3A5 : 24'h205A3C);
        end

        seen = 1'b0;
        for (cycles = 0; cycles < 64 && !seen; cycles = cycles + 1) begin
            @(posedge core_clk);
            #0.01;
            seen = position ? dut.u_core.position_write : dut.u_core.gamma_write[0];
        end
        if (!seen) begin
            failures = failures + 1;
            $display("FAIL: the %s write never reached C1", position ? "position" : "gamma");
        end
        else if (offset >= 0.0) begin
            #(offset - 0.01);
            rst_n = 1'b0;
        end
        repeat (6) @(posedge core_clk);
        #0.1;
        trials = trials + 1;
        check_tables(position, set, offset < 0.0);
    end
endtask

// Every other entry as before; the written entry old or new, never a mix
task check_tables(input integer position, input integer set, input clean);
    integer entry;
    reg [63:0] now;
    begin
        for (entry = 0; entry < 512; entry = entry + 1) begin
            if (`GAMMA_MEMORY[entry] !== gamma_shadow[entry] && !(position == 0 && entry == ENTRY)) begin
                failures = failures + 1;
                $display("FAIL at %0t: gamma 0 entry %h changed from %h to %h",
                    $time, entry, gamma_shadow[entry], `GAMMA_MEMORY[entry]);
            end
            if (`POSITION_MEMORY[entry] !== position_shadow[entry] && !(position != 0 && entry == ENTRY)) begin
                failures = failures + 1;
                $display("FAIL at %0t: position entry %h changed from %h to %h",
                    $time, entry, position_shadow[entry], `POSITION_MEMORY[entry]);
            end
        end

        if (position) begin
            now = `POSITION_MEMORY[ENTRY];
            if (clean)
                position_written[set] = now;
            else if (now !== position_shadow[ENTRY] && now !== position_written[set]) begin
                failures = failures + 1;
                $display("FAIL at %0t: position entry %h holds %h, neither %h nor %h",
                    $time, ENTRY, now, position_shadow[ENTRY], position_written[set]);
            end
            position_shadow[ENTRY] = now;
        end
        else begin
            now = `GAMMA_MEMORY[ENTRY];
            if (clean && now[15:0] !== (set ? 16'hC3A5 : 16'h5A3C)) begin
                failures = failures + 1;
                $display("FAIL at %0t: clean gamma write left %h", $time, now[15:0]);
            end
            if (clean)
                gamma_written[set] = now[15:0];
            else if (now[15:0] !== gamma_shadow[ENTRY] && now[15:0] !== gamma_written[set]) begin
                failures = failures + 1;
                $display("FAIL at %0t: gamma 0 entry %h holds %h, neither %h nor %h",
                    $time, ENTRY, now[15:0], gamma_shadow[ENTRY], gamma_written[set]);
            end
            gamma_shadow[ENTRY] = now[15:0];
        end
    end
endtask

// Reset phases across C1, C2 (enable high) and C3
real fractions [0:5];
integer table_index;
integer cycle;
integer step;
integer set;

initial begin
    fractions[0] = 0.05;
    fractions[1] = 0.25;
    fractions[2] = 0.5;
    fractions[3] = 0.75;
    fractions[4] = 0.95;
    fractions[5] = 0.99;
    #2.0;
    for (table_index = 0; table_index < 2; table_index = table_index + 1) begin
        trial(table_index, 0, -1.0);
        trial(table_index, 1, -1.0);
        set = 0;
        for (cycle = 0; cycle < 3; cycle = cycle + 1)
            for (step = 0; step < 6; step = step + 1) begin
                trial(table_index, set, (cycle + fractions[step]) * CORE_PERIOD);
                set = 1 - set;
            end
    end

    if (enabled_resets < 12)
        failures = failures + 1;
    if (failures != 0) begin
        $display("RESET-WRITE FAIL: %0d failures in %0d trials, %0d resets with a table enable high",
            failures, trials, enabled_resets);
        $fatal(1);
    end
    $display("RESET-WRITE PASS: %0d trials, %0d resets with a table enable high, no macro input moved",
        trials, enabled_resets);
    $finish;
end

endmodule
