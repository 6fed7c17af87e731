// =============================================================================
// gsq_outq.sv
// Output assembly, post-transform queue and rasterizer port
// =============================================================================

module gsq_outq (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,
    input  logic         clip_valid,
    input  logic [95:0]  clip_data,
    input  logic         color_valid,
    input  logic [31:0]  color_data,
    output logic         rast_valid,
    output logic [127:0] rast_data,
    input  logic         rast_ready,
    output logic         vertex_presented,
    output logic         queue_empty
);

    // Output assembly
    logic         assembly_load;
    logic         assembly_valid_q;
    logic         assembly_clk;
    logic [127:0] assembly_q;

    assign assembly_load = clip_valid & color_valid;

    gsq_icg u_assembly_gate (
        .clk         (clk),
        .enable      (assembly_load),
        .test_enable (scan_en),
        .gated_clk   (assembly_clk)
    );

    always_ff @(posedge assembly_clk or negedge reset_n) begin
        if (!reset_n) begin
            assembly_q <= '0;
        end else begin
            assembly_q <= {color_data, clip_data};
        end
    end

    // Queue control
    logic [7:0] write_pointer_q;
    logic [7:0] read_pointer_q;
    logic [8:0] stored_count_q;
    logic       read_pending_q;
    logic       capture_valid_q;
    logic       output_free;
    logic       cut_through;
    logic       queue_write;
    logic       queue_read;
    logic       downstream_room;

    assign output_free = ~rast_valid | rast_ready;
    assign queue_empty = (stored_count_q == 9'd0) & ~read_pending_q & ~capture_valid_q;
    assign cut_through = assembly_valid_q & queue_empty & output_free;
    assign queue_write = assembly_valid_q & ~cut_through;

    // A read is started only when at most one entry stands between the
    // memory and the port (read in flight, capture register, output buffer),
    // so the capture register is free when the read data arrives. The check
    // uses registered state only, which keeps rast_ready away from the macros.
    assign downstream_room = ~((read_pending_q & capture_valid_q)
                             | (read_pending_q & rast_valid)
                             | (capture_valid_q & rast_valid));
    assign queue_read = (stored_count_q != 9'd0) & ~assembly_valid_q & downstream_room;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            assembly_valid_q <= 1'b0;
            write_pointer_q <= '0;
            read_pointer_q <= '0;
            stored_count_q <= '0;
            read_pending_q <= 1'b0;
            capture_valid_q <= 1'b0;
        end else begin
            assembly_valid_q <= assembly_load;
            write_pointer_q <= write_pointer_q + 8'(queue_write);
            read_pointer_q <= read_pointer_q + 8'(queue_read);
            stored_count_q <= stored_count_q + 9'(queue_write) - 9'(queue_read);
            read_pending_q <= queue_read;
            capture_valid_q <= read_pending_q | (capture_valid_q & ~output_free);
        end
    end

    // Queue memory
    // Every assembled vertex is written at the write pointer, and the pointer
    // advances only when the vertex did not go straight to the output buffer.
    // The memory controls therefore come from registers alone. The write in
    // the cut-through case falls on a free entry while the queue is empty, so
    // no read is wanted in that cycle.
    logic         memory_enable;
    logic [7:0]   memory_address;
    logic [127:0] memory_read;

    assign memory_enable = assembly_valid_q | queue_read;
    assign memory_address = assembly_valid_q ? write_pointer_q : read_pointer_q;

    gsq_sram_256x64 u_ptq0 (
        .clk        (clk),
        .enable     (memory_enable),
        .write      (assembly_valid_q),
        .address    (memory_address),
        .write_data (assembly_q[63:0]),
        .write_mask ({64{1'b1}}),
        .read_data  (memory_read[63:0])
    );

    gsq_sram_256x64 u_ptq1 (
        .clk        (clk),
        .enable     (memory_enable),
        .write      (assembly_valid_q),
        .address    (memory_address),
        .write_data (assembly_q[127:64]),
        .write_mask ({64{1'b1}}),
        .read_data  (memory_read[127:64])
    );

    // Capture at the macro pins
    logic         capture_clk;
    logic [127:0] capture_q;

    gsq_icg u_capture_gate (
        .clk         (clk),
        .enable      (read_pending_q),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge reset_n) begin
        if (!reset_n) begin
            capture_q <= '0;
        end else begin
            capture_q <= memory_read;
        end
    end

    // Output buffer
    logic output_load;
    logic output_clk;

    assign output_load = cut_through | (capture_valid_q & output_free);

    gsq_icg u_output_gate (
        .clk         (clk),
        .enable      (output_load),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk or negedge reset_n) begin
        if (!reset_n) begin
            rast_data <= '0;
        end else begin
            rast_data <= capture_valid_q ? capture_q : assembly_q;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            rast_valid <= 1'b0;
            vertex_presented <= 1'b0;
        end else begin
            rast_valid <= output_load | (rast_valid & ~rast_ready);
            vertex_presented <= output_load;
        end
    end

endmodule
