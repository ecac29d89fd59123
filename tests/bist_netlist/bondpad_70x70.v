// Bond pad of the pad ring, a physical cell with no logic
module bondpad_70x70 (
    inout wire pad
);
endmodule
