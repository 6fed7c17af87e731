// =============================================================================
// gsq_multiplier.sv
// Signed Booth multiplier with carry-save result
// =============================================================================

module gsq_multiplier #(
    parameter int A_WIDTH = 24,
    parameter int B_WIDTH = 20,
    parameter int WIDTH = 46
) (
    input  logic [A_WIDTH-1:0] multiplicand,
    input  logic [B_WIDTH-1:0] multiplier,
    output logic [WIDTH-1:0]   sum,
    output logic [WIDTH-1:0]   carry
);

    // The product is sum + carry modulo 2**WIDTH. Leaving the final carry
    // propagation to the accumulator stage keeps the multiply stage short.
    // Every row is sign-extended to WIDTH, so WIDTH may exceed A_WIDTH +
    // B_WIDTH and the result still adds correctly into a wider accumulator.
    localparam int DIGITS = B_WIDTH / 2;
    localparam int ROWS = DIGITS + 1;

    function automatic int rows_at(input int level);
        int count;
        count = ROWS;
        for (int step = 0; step < level; step++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    function automatic int level_count();
        int level;
        level = 0;
        while (rows_at(level) > 2) begin
            level++;
        end
        return level;
    endfunction

    localparam int LEVELS = level_count();

    // Radix-4 Booth rows
    // Row k holds digit k times the multiplicand, inverted when the digit is
    // negative. The +1 of each negative digit goes into the last row.
    logic [ROWS*WIDTH-1:0] rows;
    logic [WIDTH-1:0]      corrections;
    logic [B_WIDTH:0]      extended;

    assign extended = {multiplier, 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
        logic             single;
        logic             double;
        logic             negative;
        logic [A_WIDTH:0] magnitude;
        logic [WIDTH-1:0] row;

        assign single = extended[2 * digit + 1] ^ extended[2 * digit];
        assign double = (extended[2 * digit + 2] ^ extended[2 * digit + 1]) & ~single;
        assign negative = extended[2 * digit + 2];

        assign magnitude = ({(A_WIDTH + 1){single}} & {multiplicand[A_WIDTH-1], multiplicand})
                         | ({(A_WIDTH + 1){double}} & {multiplicand, 1'b0});

        assign row = WIDTH'($signed(magnitude)) ^ {WIDTH{negative}};
        assign rows[digit * WIDTH +: WIDTH] = row << (2 * digit);
        assign corrections[2 * digit +: 2] = {1'b0, negative};
    end

    if (WIDTH > 2 * DIGITS) begin : g_correction_top
        assign corrections[WIDTH-1:2*DIGITS] = '0;
    end

    assign rows[DIGITS * WIDTH +: WIDTH] = corrections;

    // Carry-save tree
    // Each level adds groups of three rows in full adders and passes the
    // rows left over to the next level.
    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
        localparam int COUNT = rows_at(level);

        logic [COUNT*WIDTH-1:0] level_rows;

        if (level == 0) begin : g_booth
            assign level_rows = rows;
        end else begin : g_adders
            localparam int ABOVE = rows_at(level - 1);
            localparam int GROUPS = ABOVE / 3;

            logic [ABOVE*WIDTH-1:0] above;

            assign above = g_level[level - 1].level_rows;

            for (genvar group = 0; group < GROUPS; group++) begin : g_group
                logic [WIDTH-1:0] first;
                logic [WIDTH-1:0] second;
                logic [WIDTH-1:0] third;
                logic [WIDTH-2:0] majority;

                assign first = above[(3 * group) * WIDTH +: WIDTH];
                assign second = above[(3 * group + 1) * WIDTH +: WIDTH];
                assign third = above[(3 * group + 2) * WIDTH +: WIDTH];
                assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0])
                                | (first[WIDTH-2:0] & third[WIDTH-2:0])
                                | (second[WIDTH-2:0] & third[WIDTH-2:0]);

                assign level_rows[(2 * group) * WIDTH +: WIDTH] = first ^ second ^ third;
                assign level_rows[(2 * group + 1) * WIDTH +: WIDTH] = {majority, 1'b0};
            end

            for (genvar rest = 3 * GROUPS; rest < ABOVE; rest++) begin : g_rest
                assign level_rows[(rest - GROUPS) * WIDTH +: WIDTH] = above[rest * WIDTH +: WIDTH];
            end
        end
    end

    assign sum = g_level[LEVELS].level_rows[0 +: WIDTH];
    assign carry = g_level[LEVELS].level_rows[WIDTH +: WIDTH];

endmodule
