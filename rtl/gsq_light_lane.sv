// =============================================================================
// gsq_light_lane.sv
// Lighting 16 x 16-bit multiply-accumulate lane
// =============================================================================

module gsq_light_lane (
    input  logic        clk,
    input  logic        reset_n,
    input  logic [15:0] operand_a,
    input  logic [15:0] operand_b,
    input  logic        first,
    output logic [19:0] sum
);

    localparam logic [33:0] ROUNDING = 34'd8192;

    // Stage 1 multiply, carry-save product
    logic [33:0] product_sum;
    logic [33:0] product_carry;
    logic [33:0] product_sum_q;
    logic [33:0] product_carry_q;
    logic        first_q;

    gsq_multiplier #(
        .A_WIDTH (16),
        .B_WIDTH (16),
        .WIDTH   (34)
    ) u_multiplier (
        .multiplicand (operand_a),
        .multiplier   (operand_b),
        .sum          (product_sum),
        .carry        (product_carry)
    );

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            product_sum_q <= '0;
            product_carry_q <= '0;
            first_q <= 1'b0;
        end else begin
            product_sum_q <= product_sum;
            product_carry_q <= product_carry;
            first_q <= first;
        end
    end

    // Stage 2 accumulate
    // Every sum of this lane is rounded at bit 14, so the first product of a
    // sum is added to the rounding constant instead of the accumulator.
    logic [33:0] accumulator_base;
    logic [33:0] accumulator_q;

    assign accumulator_base = first_q ? ROUNDING : accumulator_q;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            accumulator_q <= '0;
        end else begin
            accumulator_q <= accumulator_base + product_sum_q + product_carry_q;
        end
    end

    assign sum = accumulator_q[33:14];

endmodule
