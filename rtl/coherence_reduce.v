// Right shift that keeps the top KEEP bits of a non-negative value.
module coherence_reduce #(
    parameter WIDTH = 30,
    parameter KEEP  = 16
) (
    input  [WIDTH-1:0] value,
    output [4:0]       amount
);

    integer bit_index;
    reg [5:0] length;

    always @(*) begin
        length = 6'd0;
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin
            if (value[bit_index]) begin
                length = bit_index[5:0] + 6'd1;
            end
        end
    end

    wire [5:0] excess = length - KEEP[5:0];

    assign amount = (length > KEEP[5:0]) ? excess[4:0] : 5'd0;

endmodule
