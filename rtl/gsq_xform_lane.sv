// =============================================================================
// gsq_xform_lane.sv
// Transform 24 x 20-bit multiply-accumulate lane
// =============================================================================

module gsq_xform_lane #(
    parameter int LANES = 4
) (
    input  logic                         clk,
    input  logic                         reset_n,
    input  logic [16 / LANES - 1:0]      phase,
    input  logic [71:0]                  vertex_position,
    input  logic [4 / LANES * 84 - 1:0]  matrix_rows,
    output logic [4 / LANES * 24 - 1:0]  row_result
);

    localparam int PHASES = 16 / LANES;
    localparam int ROWS = 4 / LANES;
    localparam logic [19:0] ONE = 20'd4096;
    localparam logic [45:0] ROUNDING = 46'd2048;

    // Operand select
    // Phase p serves row p / 4 of this lane and column p % 4 of that row. The
    // phase is one-hot, so the select is an AND-OR without priority.
    logic [23:0] operand_position;
    logic [19:0] operand_matrix;
    logic        operand_first;

    always_comb begin
        operand_position = '0;
        operand_matrix = '0;
        operand_first = 1'b0;
        for (int p = 0; p < PHASES; p++) begin
            if (p % 4 == 3) begin
                operand_position |= {24{phase[p]}} & matrix_rows[(p / 4) * 84 + 60 +: 24];
                operand_matrix |= {20{phase[p]}} & ONE;
            end else begin
                operand_position |= {24{phase[p]}} & vertex_position[(p % 4) * 24 +: 24];
                operand_matrix |= {20{phase[p]}} & matrix_rows[(p / 4) * 84 + (p % 4) * 20 +: 20];
            end
            if (p % 4 == 0) begin
                operand_first |= phase[p];
            end
        end
    end

    // Stage 1 multiply, carry-save product
    logic [45:0] product_sum;
    logic [45:0] product_carry;
    logic [45:0] product_sum_q;
    logic [45:0] product_carry_q;
    logic        first_q;

    gsq_multiplier #(
        .A_WIDTH (24),
        .B_WIDTH (20),
        .WIDTH   (46)
    ) u_multiplier (
        .multiplicand (operand_position),
        .multiplier   (operand_matrix),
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
            first_q <= operand_first;
        end
    end

    // Stage 2 accumulate
    // The first product of a row is added to the rounding constant instead of
    // the accumulator, so the round stage needs no adder.
    logic [45:0] accumulator_base;
    logic [45:0] accumulator_q;

    assign accumulator_base = first_q ? ROUNDING : accumulator_q;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            accumulator_q <= '0;
        end else begin
            accumulator_q <= accumulator_base + product_sum_q + product_carry_q;
        end
    end

    // Round and saturate
    logic        in_range;
    logic [23:0] saturated;

    assign in_range = (&accumulator_q[45:35]) | ~(|accumulator_q[45:35]);
    assign saturated = in_range ? accumulator_q[35:12] : {accumulator_q[45], {23{~accumulator_q[45]}}};

    // Row result registers
    // The last product of row j is issued in phase 4j + 3, so the finished sum
    // stands in the accumulator two cycles later.
    for (genvar row = 0; row < ROWS; row++) begin : g_row
        localparam int LOAD_PHASE = (4 * row + 5) % PHASES;

        logic [23:0] result_q;

        always_ff @(posedge clk or negedge reset_n) begin
            if (!reset_n) begin
                result_q <= '0;
            end else if (phase[LOAD_PHASE]) begin
                result_q <= saturated;
            end
        end

        assign row_result[row * 24 +: 24] = result_q;
    end

endmodule
