// Memory BIST run of comal_odc, RTL or netlist, with an optional stuck-at bit in one SRAM
`timescale 1ns / 100fs

module bist_tb;

    localparam real CORE_PERIOD = 8.333;
    localparam real PIX_PERIOD = 13.468;
    localparam real OUT_PERIOD = 10.0;
    localparam BIST_CYCLES = 4 * 10 * 512;
    localparam MAX_CYCLES = BIST_CYCLES + 2048;
    localparam HOLD_CYCLES = 64;

    reg  [23:0] pix_data = 24'd0;
    reg         pix_de = 1'b0;
    reg         pix_vsync = 1'b0;
    reg         pix_clk = 1'b0;
    reg         core_clk = 1'b0;
    reg         out_clk = 1'b0;
    reg         rst_n = 1'b0;
    reg  [1:0]  test_mode = 2'b10;
    reg         scan_en = 1'b0;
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

    // Clocks
    // pix_clk and out_clk run at their own rates, so the root multiplexers
    // must pass core_clk for out_clk_fwd to follow it.
    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
    always #(PIX_PERIOD / 2) pix_clk = ~pix_clk;
    always #(OUT_PERIOD / 2) out_clk = ~out_clk;

    // SRAM arrays
`ifdef NETLIST
`define GAMMA_0  dut.\u_core.u_gamma_0.u_sram .i_SRAM_1P_behavioral_bm_bist.memory
`define GAMMA_1  dut.\u_core.u_gamma_1.u_sram .i_SRAM_1P_behavioral_bm_bist.memory
`define GAMMA_2  dut.\u_core.u_gamma_2.u_sram .i_SRAM_1P_behavioral_bm_bist.memory
`define STATE_0  dut.\u_core.u_state_0.u_sram .i_SRAM_2P_behavioral_bm_bist.mem_arr
`define STATE_1  dut.\u_core.u_state_1.u_sram .i_SRAM_2P_behavioral_bm_bist.mem_arr
`define STATE_2  dut.\u_core.u_state_2.u_sram .i_SRAM_2P_behavioral_bm_bist.mem_arr
`define POSITION dut.\u_core.u_position.u_sram .i_SRAM_1P_behavioral_bm_bist.memory
`define GAMMA_0_CLOCK  dut.\u_core.u_gamma_0.u_sram .A_BIST_CLK
`define GAMMA_1_CLOCK  dut.\u_core.u_gamma_1.u_sram .A_BIST_CLK
`define GAMMA_2_CLOCK  dut.\u_core.u_gamma_2.u_sram .A_BIST_CLK
`define STATE_0_CLOCK  dut.\u_core.u_state_0.u_sram .A_BIST_CLK
`define STATE_1_CLOCK  dut.\u_core.u_state_1.u_sram .A_BIST_CLK
`define STATE_2_CLOCK  dut.\u_core.u_state_2.u_sram .A_BIST_CLK
`define POSITION_CLOCK dut.\u_core.u_position.u_sram .A_BIST_CLK
`else
`define GAMMA_0  dut.u_core.u_gamma_0.u_sram.i_SRAM_1P_behavioral_bm_bist.memory
`define GAMMA_1  dut.u_core.u_gamma_1.u_sram.i_SRAM_1P_behavioral_bm_bist.memory
`define GAMMA_2  dut.u_core.u_gamma_2.u_sram.i_SRAM_1P_behavioral_bm_bist.memory
`define STATE_0  dut.u_core.u_state_0.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr
`define STATE_1  dut.u_core.u_state_1.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr
`define STATE_2  dut.u_core.u_state_2.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr
`define POSITION dut.u_core.u_position.u_sram.i_SRAM_1P_behavioral_bm_bist.memory
`define GAMMA_0_CLOCK  dut.u_core.u_gamma_0.u_sram.A_BIST_CLK
`define GAMMA_1_CLOCK  dut.u_core.u_gamma_1.u_sram.A_BIST_CLK
`define GAMMA_2_CLOCK  dut.u_core.u_gamma_2.u_sram.A_BIST_CLK
`define STATE_0_CLOCK  dut.u_core.u_state_0.u_sram.A_BIST_CLK
`define STATE_1_CLOCK  dut.u_core.u_state_1.u_sram.A_BIST_CLK
`define STATE_2_CLOCK  dut.u_core.u_state_2.u_sram.A_BIST_CLK
`define POSITION_CLOCK dut.u_core.u_position.u_sram.A_BIST_CLK
`endif

    // Stuck-at bit
    // +fault=N names the SRAM by its fail bit out_data[2 + N] (0 to 2 gamma,
    // 3 to 5 state, 6 position). An array word cannot be forced, so the bit is
    // written back a quarter period after every edge on that SRAM's own clock
    // pin, once the macro's write of that edge is done. With routed delays the
    // pin's edge comes a clock tree latency after core_clk.
    integer fault_sram = -1;
    integer fault_word = 300;
    integer fault_bit = 5;
    reg     fault_value = 1'b1;

    initial begin
        if ($value$plusargs("fault=%d", fault_sram)) begin
            if ($value$plusargs("fault_word=%d", fault_word)) ;
            if ($value$plusargs("fault_bit=%d", fault_bit)) ;
            if ($value$plusargs("fault_value=%b", fault_value)) ;
        end
    end

    wire [6:0] sram_clocks = {`POSITION_CLOCK, `STATE_2_CLOCK, `STATE_1_CLOCK, `STATE_0_CLOCK,
                              `GAMMA_2_CLOCK, `GAMMA_1_CLOCK, `GAMMA_0_CLOCK};
    wire fault_clock = (fault_sram >= 0 && fault_sram < 7) ? sram_clocks[fault_sram] : 1'b0;

    always @(posedge fault_clock) begin
        #(CORE_PERIOD / 4);
        case (fault_sram)
            0: `GAMMA_0[fault_word][fault_bit] = fault_value;
            1: `GAMMA_1[fault_word][fault_bit] = fault_value;
            2: `GAMMA_2[fault_word][fault_bit] = fault_value;
            3: `STATE_0[fault_word][fault_bit] = fault_value;
            4: `STATE_1[fault_word][fault_bit] = fault_value;
            5: `STATE_2[fault_word][fault_bit] = fault_value;
            6: `POSITION[fault_word][fault_bit] = fault_value;
            default: ;
        endcase
    end

    // Flop and latch output delays
    // With zero delays a flop behind more clock buffers than its neighbour
    // takes the neighbour's new bit, so every flop and latch gets 0.1 ns from
    // its clock to Q by SDF, one call per instance.
`ifdef FLOP_DELAYS
    initial begin
`include "flop_delays.vh"
    end
`endif

    // Routed delays
    // tests/bist_netlist/run.sh writes one SDF call per instance from the
    // final layout's SDF at one corner.
`ifdef SDF_DELAYS
    initial begin
`include "sdf_delays.vh"
    end
`endif

    // Forwarded clock against core_clk
    integer core_edges = 0;
    integer forwarded_edges = 0;
    always @(posedge core_clk) if (rst_n) core_edges = core_edges + 1;
    always @(posedge out_clk_fwd) if (rst_n) forwarded_edges = forwarded_edges + 1;

    // Forwarded clock latency
    // The beat registers launch on the falling edge and the receiver takes
    // each beat on a rising edge of out_clk_fwd, so the status is read there,
    // as the tester reads it. With routed delays out_clk_fwd rises up to about
    // a period after core_clk (pads, clock tree and the bist tap on the
    // forwarded leaf), so each rise is counted as the core_clk rise one
    // latency earlier. core_clk first rises at half a period, and the latency
    // is taken from the first rise of out_clk_fwd from 0 to 1.
    realtime forward_latency = -1.0;
    reg forward_level = 1'bx;
    always @(out_clk_fwd) begin
        if (forward_level === 1'b0 && out_clk_fwd === 1'b1 && forward_latency < 0.0) begin
            forward_latency = $realtime - CORE_PERIOD / 2;
            if (forward_latency < 1.0e-6 && forward_latency > -1.0e-6)
                forward_latency = 0.0;
        end
        forward_level = out_clk_fwd;
    end

    // Status on out_data[8:0]: done, pass, fail bits of gamma 0 to position
    reg [8:0] status;
    integer cycles;
    realtime released;
    integer wrong;
    integer index;
    string reason;
    string failing;

    function string sram_name(input integer sram);
        case (sram)
            0: sram_name = "gamma_0";
            1: sram_name = "gamma_1";
            2: sram_name = "gamma_2";
            3: sram_name = "state_0";
            4: sram_name = "state_1";
            5: sram_name = "state_2";
            6: sram_name = "position";
            default: sram_name = "none";
        endcase
    endfunction

    task report;
        begin
            failing = "";
            for (index = 0; index < 7; index = index + 1)
                if (status[2 + index] !== 1'b0)
                    failing = {failing, " ", sram_name(index)};
            if (failing == "")
                failing = " none";
            $display("bist status: done %b pass %b fail %b cycles %0d forwarded %0d of %0d",
                     status[0], status[1], status[8:2], cycles, forwarded_edges, core_edges);
            $display("bist failing:%0s", failing);
            $display("forward latency: %0.3f ns", forward_latency);
        end
    endtask

    initial begin
        reason = "";
        status = 9'd0;
        cycles = 0;
        wrong = 0;
        #1.0;
        if (fault_sram >= 0)
            $display("fault: %0s word %0d bit %0d stuck at %b", sram_name(fault_sram), fault_word, fault_bit, fault_value);

        #(6 * CORE_PERIOD);
        rst_n = 1'b1;
        released = $realtime;
        if (forward_latency < 0.0)
            reason = "no rise of out_clk_fwd during reset";

        // Wait for done
        while (status[0] !== 1'b1 && cycles < MAX_CYCLES && reason == "") begin
            @(posedge out_clk_fwd);
            if ($realtime - forward_latency > released) begin
                cycles = cycles + 1;
                status = out_data[8:0];
                if ((^status) === 1'bx)
                    reason = "status unknown";
                else if (status[1] && !status[0])
                    reason = "pass before done";
            end
        end
        if (reason == "" && status[0] !== 1'b1)
            reason = "no done";
        else if (reason == "" && cycles < BIST_CYCLES)
            reason = "done too early";

        // Status must hold after done
        repeat (HOLD_CYCLES) begin
            @(posedge out_clk_fwd);
            if (out_data[8:0] !== status)
                wrong = wrong + 1;
        end
        if (reason == "" && wrong != 0)
            reason = "status changed after done";
        if (reason == "" && (forwarded_edges < core_edges - 2 || forwarded_edges > core_edges))
            reason = "out_clk_fwd does not follow core_clk";

        report;
        if (reason == "" && status[1] === 1'b1 && status[8:2] === 7'd0)
            $display("BIST PASS");
        else if (reason == "")
            $display("BIST FAIL: fail bits set");
        else
            $display("BIST FAIL: %0s", reason);
        $finish;
    end

endmodule
