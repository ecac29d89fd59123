// Clock inverter for registers on the falling edge
`timescale 1ns / 1ps

module odc_clock_invert (
    input  wire clk,
    output wire inverted_clk
);

    sg13g2_inv_2 u_inverter (
        .A(clk),
        .Y(inverted_clk)
    );

endmodule
