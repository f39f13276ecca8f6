`timescale 1ns/1ps

module macro_pin_checker #(
    parameter INDEX = 0
) (
    input             clk,
    input             men,
    input             bist_en,
    input             bist_men,
    output reg [31:0] errors,
    output reg [31:0] edges
);

    reg last_men;
    reg last_bist_en;
    reg last_bist_men;
    reg known;

    initial begin
        errors = 0;
        edges = 0;
        known = 1'b0;
    end

    // A_BIST_EN RULE
    // A_MEN and A_BIST_MEN must be low in the cycle before and the cycle
    // after every A_BIST_EN edge.
    always @(posedge clk) begin
        if (known && (bist_en === 1'b0 || bist_en === 1'b1) && bist_en !== last_bist_en) begin
            edges = edges + 1;
            assert (last_men === 1'b0 && last_bist_men === 1'b0 && men === 1'b0 && bist_men === 1'b0)
            else begin
                errors = errors + 1;
                $error("macro %0d: A_BIST_EN went %b at %0t with A_MEN %b->%b, A_BIST_MEN %b->%b", INDEX, bist_en, $time,
                       last_men, men, last_bist_men, bist_men);
            end
        end
        known = (bist_en === 1'b0 || bist_en === 1'b1);
        last_men = men;
        last_bist_en = bist_en;
        last_bist_men = bist_men;
    end

endmodule
