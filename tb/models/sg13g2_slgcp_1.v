// Clock gate model

// The kit's model of this cell carries timing checks that cost about half
// of the top bench's simulation time; this one keeps only its function.
module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);

    // Hold the enable while the clock is high
    reg enable;

    always_latch begin
        if (!CLK)
            enable = GATE | SCE;
    end

    assign GCLK = CLK & enable;

endmodule
