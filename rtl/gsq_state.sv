// =============================================================================
// gsq_state.sv
// Transform and lighting state with the matrix stack
// =============================================================================

module gsq_state (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,
    input  logic         load_valid,
    input  logic [1:0]   load_group,
    input  logic [2:0]   load_index,
    input  logic [47:0]  load_payload,
    input  logic         stack_enable,
    input  logic         stack_write,
    input  logic [5:0]   stack_address,
    input  logic         stack_rotate,
    input  logic         stack_shift,
    output logic [335:0] mvp_state,
    output logic [143:0] normal_matrix,
    output logic [47:0]  light_direction,
    output logic [23:0]  light_color,
    output logic [23:0]  ambient_color
);

    localparam logic [1:0] GROUP_MVP   = 2'd0;
    localparam logic [1:0] GROUP_NM    = 2'd1;
    localparam logic [1:0] GROUP_LIGHT = 2'd2;

    // Stacked vector F: MVP in bits 335:0, normal matrix in 479:336
    logic [479:0] stack_vector;
    logic [479:0] stack_vector_next;
    logic [59:0]  stack_top_next;
    logic [59:0]  stack_read_data;
    logic [3:0]   stack_read_unused;
    logic         stack_read_pending;
    logic [59:0]  stack_capture;
    logic         stack_move;

    logic [7:0]   mvp_load;
    logic [4:0]   nm_load;
    logic [2:0]   light_load;
    logic [7:0]   mvp_clock;
    logic [4:0]   nm_clock;
    logic [2:0]   light_clock;
    logic [31:0]  light_pair;
    logic [15:0]  light_single;

    // =========================================================================
    // Load group enables
    // =========================================================================

    assign stack_move = stack_rotate | stack_shift;

    always_comb begin
        for (int group = 0; group < 8; group++) begin
            mvp_load[group] = (load_valid & (load_group == GROUP_MVP) & (load_index == 3'(group)))
                            | stack_move;
        end
        for (int group = 0; group < 5; group++) begin
            nm_load[group] = (load_valid & (load_group == GROUP_NM) & (load_index == 3'(group)))
                           | stack_move;
        end
        for (int group = 0; group < 3; group++) begin
            light_load[group] = load_valid & (load_group == GROUP_LIGHT) & (load_index == 3'(group));
        end
    end

    // =========================================================================
    // Stack moves
    // =========================================================================

    // PUSH rotates F down by one stack word, POP shifts the captured word in
    assign stack_top_next    = stack_rotate ? stack_vector[59:0] : stack_capture;
    assign stack_vector_next = {stack_top_next, stack_vector[479:60]};

    // =========================================================================
    // MVP groups
    // =========================================================================

    // Group k holds elements 2k and 2k + 1. An even group holds columns 0 and
    // 1 of a row (40 bits), an odd group column 2 and the 24-bit translation.
    genvar group;
    generate
        for (group = 0; group < 8; group++) begin : g_mvp
            localparam int OFFSET = 84 * (group / 2) + 40 * (group % 2);
            localparam int WIDTH  = (group % 2 == 0) ? 40 : 44;

            logic [WIDTH-1:0] load_value;
            logic [WIDTH-1:0] elements;

            if (group % 2 == 0) begin : g_columns
                assign load_value = {load_payload[43:24], load_payload[19:0]};
            end else begin : g_translation
                assign load_value = {load_payload[47:24], load_payload[19:0]};
            end

            gsq_icg u_icg (
                .clk         (clk),
                .enable      (mvp_load[group]),
                .test_enable (scan_en),
                .gated_clk   (mvp_clock[group])
            );

            always_ff @(posedge mvp_clock[group] or negedge reset_n) begin
                if (!reset_n) begin
                    elements <= '0;
                end else if (stack_move) begin
                    elements <= stack_vector_next[OFFSET +: WIDTH];
                end else begin
                    elements <= load_value;
                end
            end

            assign stack_vector[OFFSET +: WIDTH] = elements;
        end
    endgenerate

    // =========================================================================
    // Normal-matrix groups
    // =========================================================================

    generate
        for (group = 0; group < 5; group++) begin : g_nm
            localparam int OFFSET = 336 + 32 * group;
            localparam int WIDTH  = (group < 4) ? 32 : 16;

            logic [WIDTH-1:0] load_value;
            logic [WIDTH-1:0] elements;

            if (group < 4) begin : g_pair
                assign load_value = {load_payload[39:24], load_payload[15:0]};
            end else begin : g_single
                assign load_value = load_payload[15:0];
            end

            gsq_icg u_icg (
                .clk         (clk),
                .enable      (nm_load[group]),
                .test_enable (scan_en),
                .gated_clk   (nm_clock[group])
            );

            always_ff @(posedge nm_clock[group] or negedge reset_n) begin
                if (!reset_n) begin
                    elements <= '0;
                end else if (stack_move) begin
                    elements <= stack_vector_next[OFFSET +: WIDTH];
                end else begin
                    elements <= load_value;
                end
            end

            assign stack_vector[OFFSET +: WIDTH] = elements;
        end
    endgenerate

    assign mvp_state     = stack_vector[335:0];
    assign normal_matrix = stack_vector[479:336];

    // =========================================================================
    // Light groups
    // =========================================================================

    generate
        for (group = 0; group < 3; group++) begin : g_light
            gsq_icg u_icg (
                .clk         (clk),
                .enable      (light_load[group]),
                .test_enable (scan_en),
                .gated_clk   (light_clock[group])
            );
        end
    endgenerate

    // L0 and L1
    always_ff @(posedge light_clock[0] or negedge reset_n) begin
        if (!reset_n) begin
            light_pair <= 32'd0;
        end else begin
            light_pair <= {load_payload[39:24], load_payload[15:0]};
        end
    end

    // L2
    always_ff @(posedge light_clock[1] or negedge reset_n) begin
        if (!reset_n) begin
            light_single <= 16'd0;
        end else begin
            light_single <= load_payload[15:0];
        end
    end

    assign light_direction = {light_single, light_pair};

    // Light color and ambient
    always_ff @(posedge light_clock[2] or negedge reset_n) begin
        if (!reset_n) begin
            light_color   <= 24'd0;
            ambient_color <= 24'd0;
        end else begin
            light_color   <= load_payload[23:0];
            ambient_color <= load_payload[47:24];
        end
    end

    // =========================================================================
    // Stack memory
    // =========================================================================

    gsq_sram_64x64 u_mvstack (
        .clk        (clk),
        .enable     (stack_enable),
        .write      (stack_write),
        .address    (stack_address),
        .write_data ({4'd0, stack_vector[59:0]}),
        .write_mask ({64{1'b1}}),
        .read_data  ({stack_read_unused, stack_read_data})
    );

    // Capture register at the read pins, bits 63:60 are always zero
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stack_read_pending <= 1'b0;
        end else begin
            stack_read_pending <= stack_enable & ~stack_write;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stack_capture <= 60'd0;
        end else if (stack_read_pending) begin
            stack_capture <= stack_read_data;
        end
    end

endmodule
