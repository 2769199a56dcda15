// Simulation model of the ICGx1_ASAP7_75t_R clock gate
//
// Add this file to own testbenches only. The sign-off bench and gate-level
// runs build their own model of every kit cell, so it is never listed with
// the design or the top-level bench sources.

module ICGx1_ASAP7_75t_R (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic enable_latch;

    // open the latch while the clock is low
    always_latch begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
