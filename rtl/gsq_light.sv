// =============================================================================
// gsq_light.sv
// Lighting engine and color stage
// =============================================================================

module gsq_light #(
    parameter int LANES = 4
) (
    input  logic                            clk,
    input  logic                            reset_n,
    input  logic                            scan_en,
    input  logic [$clog2(16 / LANES) - 1:0] slot_phase,
    input  logic                            vertex_valid,
    input  logic [47:0]                     vertex_normal,
    input  logic [31:0]                     vertex_color,
    input  logic [143:0]                    normal_matrix,
    input  logic [47:0]                     light_direction,
    input  logic [23:0]                     light_color,
    input  logic [23:0]                     ambient_color,
    output logic                            color_valid,
    output logic [31:0]                     color_data
);

    localparam int PHASES = 16 / LANES;
    localparam int PHASE_BITS = $clog2(PHASES);

    // Slot schedule
    // An entry is {first, kind, index, column}. NORMAL multiplies element
    // (index, column) of the normal matrix by normal component column, DOT
    // multiplies n[index] by L[index], and TERM multiplies d by light color
    // channel index. First marks the first product of a sum.
    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] NORMAL = 2'd1;
    localparam logic [1:0] DOT = 2'd2;
    localparam logic [1:0] TERM = 2'd3;

    function automatic logic [6:0] slot(input int lane, input int phase);
        logic [6:0] entry;
        entry = {1'b0, IDLE, 2'd0, 2'd0};
        if (LANES == 4) begin
            if (lane < 3 && phase < 3) begin
                entry = {phase == 0, NORMAL, 2'(lane), 2'(phase)};
            end else if (lane < 3) begin
                entry = {1'b1, TERM, 2'(lane), 2'd0};
            end else if (phase > 0) begin
                entry = {phase == 1, DOT, 2'(phase - 1), 2'd0};
            end
        end else begin
            // lane * 8 + phase
            case (lane * 8 + phase)
                0:       entry = {1'b1, NORMAL, 2'd0, 2'd0};
                1:       entry = {1'b0, NORMAL, 2'd0, 2'd1};
                2:       entry = {1'b0, NORMAL, 2'd0, 2'd2};
                3:       entry = {1'b1, NORMAL, 2'd1, 2'd0};
                4:       entry = {1'b0, NORMAL, 2'd1, 2'd1};
                5:       entry = {1'b0, NORMAL, 2'd1, 2'd2};
                6:       entry = {1'b1, TERM,   2'd2, 2'd0};
                8:       entry = {1'b0, DOT,    2'd1, 2'd0};
                9:       entry = {1'b1, NORMAL, 2'd2, 2'd0};
                10:      entry = {1'b0, NORMAL, 2'd2, 2'd1};
                11:      entry = {1'b0, NORMAL, 2'd2, 2'd2};
                12:      entry = {1'b1, TERM,   2'd0, 2'd0};
                13:      entry = {1'b1, TERM,   2'd1, 2'd0};
                14:      entry = {1'b1, DOT,    2'd0, 2'd0};
                15:      entry = {1'b0, DOT,    2'd2, 2'd0};
                default: entry = {1'b0, IDLE,   2'd0, 2'd0};
            endcase
        end
        return entry;
    endfunction

    // Result register sources
    // Each result is taken from the accumulator of the lane that formed it,
    // in the phase in which the finished sum stands there. Lanes and phases
    // are listed for row or channel 2, 1 and 0.
    localparam logic [5:0] NORMAL_LANE      = (LANES == 4) ? {2'd2, 2'd1, 2'd0} : {2'd1, 2'd0, 2'd0};
    localparam logic [8:0] NORMAL_PHASE     = (LANES == 4) ? {3'd0, 3'd0, 3'd0} : {3'd5, 3'd7, 3'd4};
    localparam int         DOT_LANE         = (LANES == 4) ? 3 : 1;
    localparam int         DOT_PHASE        = (LANES == 4) ? 1 : 2;
    localparam logic [5:0] INTENSITY_LANE   = (LANES == 4) ? {2'd2, 2'd1, 2'd0} : {2'd0, 2'd1, 2'd1};
    localparam logic [8:0] INTENSITY_PHASE  = (LANES == 4) ? {3'd1, 3'd1, 3'd1} : {3'd0, 3'd7, 3'd6};

    // Output timing
    // The color stage runs in phase COLOR_PHASE and the color leaves in engine
    // cycle OUTPUT_CYCLE. The vertex color is carried to the color stage
    // through HOPS registers loaded in phase HOP_PHASE.
    localparam int COLOR_PHASE = (LANES == 4) ? 2 : 1;
    localparam int OUTPUT_CYCLE = (LANES == 4) ? 15 : 18;
    localparam int HOP_PHASE = PHASES - 1;
    localparam int HOPS = (LANES == 4) ? 3 : 2;

    // Engine phase
    // Engine cycle 0 of a vertex falls two cycles after its slot boundary, so
    // the engine phase trails slot_phase by two. It is registered one-hot on
    // the free-running clock, so that it is right in the cycle the gate opens.
    logic [PHASE_BITS-1:0] next_phase;
    logic [PHASES-1:0]     phase_q;

    assign next_phase = slot_phase - PHASE_BITS'(1);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            phase_q <= '0;
        end else begin
            phase_q <= PHASES'(1) << next_phase;
        end
    end

    // Engine clock gate
    logic [OUTPUT_CYCLE:1] valid_q;
    logic                  engine_busy;
    logic                  engine_clk;

    assign engine_busy = vertex_valid | (|valid_q);

    gsq_icg u_engine_gate (
        .clk         (clk),
        .enable      (engine_busy),
        .test_enable (scan_en),
        .gated_clk   (engine_clk)
    );

    // Vertex valid pipeline
    always_ff @(posedge engine_clk or negedge reset_n) begin
        if (!reset_n) begin
            valid_q <= '0;
        end else begin
            valid_q <= {valid_q[OUTPUT_CYCLE-1:1], vertex_valid};
        end
    end

    assign color_valid = valid_q[OUTPUT_CYCLE];

    // Per-vertex results
    logic [47:0] normal_q;
    logic [14:0] diffuse_q;
    logic [26:0] intensity_q;

    // Lanes
    logic [LANES*20-1:0] lane_sum;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [PHASES*16-1:0] choice_a;
        logic [PHASES*16-1:0] choice_b;
        logic [PHASES-1:0]    choice_first;
        logic [15:0]          operand_a;
        logic [15:0]          operand_b;
        logic                 first;

        // Operand select
        // The phase is one-hot, so the select is an AND-OR without priority.
        for (genvar p = 0; p < PHASES; p++) begin : g_phase
            localparam logic [6:0] ENTRY = slot(lane, p);
            localparam int INDEX = int'(ENTRY[3:2]);
            localparam int COLUMN = int'(ENTRY[1:0]);

            logic [15:0] candidate_a;
            logic [15:0] candidate_b;

            if (ENTRY[5:4] == NORMAL) begin : g_normal
                assign candidate_a = normal_matrix[(3 * INDEX + COLUMN) * 16 +: 16];
                assign candidate_b = vertex_normal[COLUMN * 16 +: 16];
            end else if (ENTRY[5:4] == DOT) begin : g_dot
                assign candidate_a = normal_q[INDEX * 16 +: 16];
                assign candidate_b = light_direction[INDEX * 16 +: 16];
            end else if (ENTRY[5:4] == TERM) begin : g_term
                assign candidate_a = {1'b0, diffuse_q};
                assign candidate_b = {8'd0, light_color[INDEX * 8 +: 8]};
            end else begin : g_idle
                assign candidate_a = '0;
                assign candidate_b = '0;
            end

            assign choice_a[p * 16 +: 16] = {16{phase_q[p]}} & candidate_a;
            assign choice_b[p * 16 +: 16] = {16{phase_q[p]}} & candidate_b;
            assign choice_first[p] = phase_q[p] & ENTRY[6];
        end

        always_comb begin
            operand_a = '0;
            operand_b = '0;
            for (int p = 0; p < PHASES; p++) begin
                operand_a |= choice_a[p * 16 +: 16];
                operand_b |= choice_b[p * 16 +: 16];
            end
        end

        assign first = |choice_first;

        gsq_light_lane u_lane (
            .clk       (engine_clk),
            .reset_n   (reset_n),
            .operand_a (operand_a),
            .operand_b (operand_b),
            .first     (first),
            .sum       (lane_sum[lane * 20 +: 20])
        );
    end

    // Transformed normal, saturated
    for (genvar row = 0; row < 3; row++) begin : g_normal
        localparam int SOURCE = int'(NORMAL_LANE[row * 2 +: 2]);
        localparam int LOAD_PHASE = int'(NORMAL_PHASE[row * 3 +: 3]);

        logic [19:0] source_sum;
        logic        in_range;
        logic [15:0] value_q;

        assign source_sum = lane_sum[SOURCE * 20 +: 20];
        assign in_range = (&source_sum[19:15]) | ~(|source_sum[19:15]);

        always_ff @(posedge engine_clk or negedge reset_n) begin
            if (!reset_n) begin
                value_q <= '0;
            end else if (phase_q[LOAD_PHASE]) begin
                value_q <= in_range ? source_sum[15:0] : {source_sum[19], {15{~source_sum[19]}}};
            end
        end

        assign normal_q[row * 16 +: 16] = value_q;
    end

    // Diffuse factor, clamped to 0 .. 32767
    logic [19:0] dot_sum;

    assign dot_sum = lane_sum[DOT_LANE * 20 +: 20];

    always_ff @(posedge engine_clk or negedge reset_n) begin
        if (!reset_n) begin
            diffuse_q <= '0;
        end else if (phase_q[DOT_PHASE]) begin
            if (dot_sum[19]) begin
                diffuse_q <= '0;
            end else if (|dot_sum[18:15]) begin
                diffuse_q <= '1;
            end else begin
                diffuse_q <= dot_sum[14:0];
            end
        end
    end

    // Intensity per channel, ambient plus light term, at most 256
    // The light term is at most 510, so bits 8:0 of the rounded product hold it.
    for (genvar channel = 0; channel < 3; channel++) begin : g_intensity
        localparam int SOURCE = int'(INTENSITY_LANE[channel * 2 +: 2]);
        localparam int LOAD_PHASE = int'(INTENSITY_PHASE[channel * 3 +: 3]);

        logic [9:0] total;
        logic [8:0] value_q;

        assign total = 10'(lane_sum[SOURCE * 20 +: 9]) + 10'(ambient_color[channel * 8 +: 8]);

        always_ff @(posedge engine_clk or negedge reset_n) begin
            if (!reset_n) begin
                value_q <= '0;
            end else if (phase_q[LOAD_PHASE]) begin
                value_q <= (total > 10'd256) ? 9'd256 : total[8:0];
            end
        end

        assign intensity_q[channel * 9 +: 9] = value_q;
    end

    // Vertex color delay registers
    logic [HOPS*32-1:0] color_hop_data;

    for (genvar hop = 0; hop < HOPS; hop++) begin : g_hop
        logic [31:0] hop_input;
        logic [31:0] data_q;

        if (hop == 0) begin : g_first
            assign hop_input = vertex_color;
        end else begin : g_next
            assign hop_input = color_hop_data[(hop - 1) * 32 +: 32];
        end

        always_ff @(posedge engine_clk or negedge reset_n) begin
            if (!reset_n) begin
                data_q <= '0;
            end else if (phase_q[HOP_PHASE]) begin
                data_q <= hop_input;
            end
        end

        assign color_hop_data[hop * 32 +: 32] = data_q;
    end

    // Color stage
    logic [31:0] vertex_color_late;
    logic [31:0] color_next;

    assign vertex_color_late = color_hop_data[(HOPS - 1) * 32 +: 32];

    // The product is at most 255 x 256 + 128, so it fits 16 bits.
    for (genvar channel = 0; channel < 3; channel++) begin : g_color
        logic [15:0] color_value;
        logic [8:0]  intensity;

        assign color_value = 16'(vertex_color_late[channel * 8 +: 8]);
        assign intensity = intensity_q[channel * 9 +: 9];
        assign color_next[channel * 8 +: 8] = 8'((color_value * 16'(intensity) + 16'd128) >> 8);
    end

    assign color_next[31:24] = vertex_color_late[31:24];

    always_ff @(posedge engine_clk or negedge reset_n) begin
        if (!reset_n) begin
            color_data <= '0;
        end else if (phase_q[COLOR_PHASE]) begin
            color_data <= color_next;
        end
    end

endmodule
