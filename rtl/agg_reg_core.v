// Core side of the register port. A request that crosses from cfg_clk is served in one
// core cycle while the core is out of reset, reading or writing a job mask or reading a
// beat counter. A zero written to a job mask also pulses flush_valid two cycles later,
// so the slot logic clears that job at the third edge, and only then is the access
// acknowledged. The handshake is reset by handshake_reset_n, a cfg_clk register of the
// configuration reset, through a synchronizer, and shows that reset back to the port on
// handshake_in_reset. The masks, counters and flush follow the core reset. The read data
// changes only when an access is served, never at a reset.
module agg_reg_core (
    input              clk,
    input              core_reset_n,
    input              handshake_reset_n,
    output reg         handshake_in_reset,

    input              core_request,
    input              core_write,
    input       [15:0] core_address,
    input       [31:0] core_write_data,
    output reg         core_acknowledge,
    output reg  [31:0] core_read_data,

    output reg [511:0] job_mask,
    output reg         flush_valid,
    output reg   [3:0] flush_job,

    input              beat_valid,
    input        [2:0] beat_kind
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] FLUSH = 2'd1;
    localparam [1:0] DONE = 2'd2;

    // Synchronizers from cfg_clk
    wire handshake_reset_synced_n;
    wire request_synced;

    agg_sync reset_sync (
        .clk(clk),
        .d(handshake_reset_n),
        .q(handshake_reset_synced_n)
    );

    agg_sync request_sync (
        .clk(clk),
        .d(core_request),
        .q(request_synced)
    );

    // Address decode
    wire [3:0] job = core_address[5:2];
    wire [2:0] counter_index = core_address[4:2];
    wire is_aligned = (core_address[1:0] == 2'b00);
    wire is_mask = is_aligned && (core_address[15:6] == 10'h004);
    wire is_counter = is_aligned && (core_address[15:5] == 11'h010) && (counter_index <= 3'd5);

    reg [1:0] state;
    wire serve = handshake_reset_synced_n && core_reset_n && request_synced && (state == IDLE);
    wire mask_write = serve && core_write && is_mask;
    wire flush_start = mask_write && (core_write_data == 32'b0);

    // Beat counters, kinds 1 to 6
    wire [191:0] beat_count;

    genvar kind;
    generate
        for (kind = 1; kind <= 6; kind = kind + 1) begin : counter
            reg [31:0] value;

            always @(posedge clk) begin
                if (!core_reset_n) begin
                    value <= 32'b0;
                end else if (beat_valid && (beat_kind == kind)) begin
                    value <= value + 32'd1;
                end
            end

            assign beat_count[32*(kind-1) +: 32] = value;
        end
    endgenerate

    // Job masks
    genvar index;
    generate
        for (index = 0; index < 16; index = index + 1) begin : mask
            always @(posedge clk) begin
                if (!core_reset_n) begin
                    job_mask[32*index +: 32] <= 32'b0;
                end else if (mask_write && (job == index)) begin
                    job_mask[32*index +: 32] <= core_write_data;
                end
            end
        end
    endgenerate

    // Flush pulse
    reg [1:0] flush_delay;

    always @(posedge clk) begin
        if (!core_reset_n) begin
            flush_delay <= 2'b00;
            flush_valid <= 1'b0;
        end else begin
            flush_delay <= {flush_delay[0], flush_start};
            flush_valid <= flush_delay[1];
        end
    end

    always @(posedge clk) begin
        if (flush_start) begin
            flush_job <= job;
        end
    end

    // Read data
    reg [31:0] read_value;

    always @(*) begin
        if (is_mask) begin
            read_value = job_mask[32*job +: 32];
        end else if (is_counter) begin
            read_value = beat_count[32*counter_index +: 32];
        end else begin
            read_value = 32'b0;
        end
    end

    // Handshake. We leave reset through DONE, so a request cut short by a configuration
    // reset must be seen low before anything is served again.
    reg [1:0] flush_wait;

    always @(posedge clk) begin
        handshake_in_reset <= !handshake_reset_synced_n;
    end

    always @(posedge clk) begin
        if (!handshake_reset_synced_n) begin
            state <= DONE;
            core_acknowledge <= 1'b0;
            flush_wait <= 2'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (serve) begin
                        core_read_data <= core_write ? 32'b0 : read_value;
                        if (flush_start) begin
                            flush_wait <= 2'd2;
                            state <= FLUSH;
                        end else begin
                            core_acknowledge <= 1'b1;
                            state <= DONE;
                        end
                    end
                end

                // The wait is counted here rather than taken from flush_delay, because a
                // core reset clears flush_delay and must not hold up the acknowledge.
                FLUSH: begin
                    if (flush_wait == 2'd0) begin
                        core_acknowledge <= 1'b1;
                        state <= DONE;
                    end else begin
                        flush_wait <= flush_wait - 2'd1;
                    end
                end

                DONE: begin
                    if (!request_synced) begin
                        core_acknowledge <= 1'b0;
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
