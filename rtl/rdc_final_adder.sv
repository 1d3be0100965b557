// Parallel-prefix adder for the metric recursion of the final detector.
module rdc_final_adder (
    input  logic [13:0] a,
    input  logic [13:0] b,
    output logic [13:0] sum
);

    // CARRY TREE
    // Sklansky prefix tree of four levels, written out so that synthesis
    // keeps the depth of the add-compare-select loop low.
    localparam int WIDTH = 14;
    localparam int LEVELS = 4;

    logic [WIDTH-1:0] generate_bits [LEVELS+1];
    logic [WIDTH-1:0] propagate_bits [LEVELS+1];

    always_comb begin
        generate_bits[0] = a & b;
        propagate_bits[0] = a ^ b;
        for (int level = 1; level <= LEVELS; level++) begin
            for (int i = 0; i < WIDTH; i++) begin
                int span;
                int source;
                span = 1 << (level - 1);
                source = (i / span) * span - 1;
                if ((i / span) % 2 == 1) begin
                    generate_bits[level][i] = generate_bits[level-1][i] | (propagate_bits[level-1][i] & generate_bits[level-1][source]);
                    propagate_bits[level][i] = propagate_bits[level-1][i] & propagate_bits[level-1][source];
                end else begin
                    generate_bits[level][i] = generate_bits[level-1][i];
                    propagate_bits[level][i] = propagate_bits[level-1][i];
                end
            end
        end
    end

    // SUM
    assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
