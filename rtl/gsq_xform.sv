// =============================================================================
// gsq_xform.sv
// Transform engine, clip coordinates from the MVP
// =============================================================================

module gsq_xform #(
    parameter int LANES = 4
) (
    input  logic                           clk,
    input  logic                           reset_n,
    input  logic                           scan_en,
    input  logic [$clog2(16 / LANES) - 1:0] slot_phase,
    input  logic                           vertex_valid,
    input  logic [71:0]                    vertex_position,
    input  logic [335:0]                   mvp_state,
    output logic                           clip_valid,
    output logic [95:0]                    clip_data
);

    localparam int PHASES = 16 / LANES;
    localparam int PHASE_BITS = $clog2(PHASES);
    localparam int ROWS = 4 / LANES;

    // Output timing
    // The clip coordinates leave in engine cycle OUTPUT_CYCLE, together with
    // the lighting engine's color. HOP_PHASE and HOPS give the delay registers
    // that carry the row results from their round stage to that cycle.
    localparam int OUTPUT_CYCLE = (LANES == 4) ? 15 : 18;
    localparam int HOP_PHASE = (LANES == 4) ? 1 : 5;
    localparam int HOPS = (LANES == 4) ? 2 : 1;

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

    assign clip_valid = valid_q[OUTPUT_CYCLE];

    // Lanes
    // Lane l computes rows l, l + LANES and so on, one row every four phases.
    logic [95:0] row_results;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [ROWS*84-1:0] matrix_rows;
        logic [ROWS*24-1:0] lane_result;

        for (genvar row = 0; row < ROWS; row++) begin : g_row
            assign matrix_rows[row * 84 +: 84] = mvp_state[(lane + row * LANES) * 84 +: 84];
            assign row_results[(lane + row * LANES) * 24 +: 24] = lane_result[row * 24 +: 24];
        end

        gsq_xform_lane #(
            .LANES (LANES)
        ) u_lane (
            .clk             (engine_clk),
            .reset_n         (reset_n),
            .phase           (phase_q),
            .vertex_position (vertex_position),
            .matrix_rows     (matrix_rows),
            .row_result      (lane_result)
        );
    end

    // Result delay registers
    logic [HOPS*96-1:0] hop_data;

    for (genvar hop = 0; hop < HOPS; hop++) begin : g_hop
        logic [95:0] hop_input;
        logic [95:0] data_q;

        if (hop == 0) begin : g_first
            assign hop_input = row_results;
        end else begin : g_next
            assign hop_input = hop_data[(hop - 1) * 96 +: 96];
        end

        always_ff @(posedge engine_clk or negedge reset_n) begin
            if (!reset_n) begin
                data_q <= '0;
            end else if (phase_q[HOP_PHASE]) begin
                data_q <= hop_input;
            end
        end

        assign hop_data[hop * 96 +: 96] = data_q;
    end

    assign clip_data = hop_data[(HOPS - 1) * 96 +: 96];

endmodule
