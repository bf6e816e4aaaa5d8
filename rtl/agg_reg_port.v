// Register port on cfg_clk. ID, STATUS and the rest of the space below 0x0100 are
// answered here. A higher address is loaded into the held core_* registers and then
// requested from agg_reg_core with a level that stays up until the synchronized
// acknowledge is seen. reg_ack falls only after that acknowledge has fallen again, so the
// crossing never holds more than one access. The held write flag, address and write
// data change only when a new access is taken, never at a reset.
//
// A configuration reset reaches the core side only through handshake_reset_n, a
// register of the level sampled here. It stays low until the core side shows through
// handshake_in_reset that its handshake is in reset, so that an acknowledge of a cut
// access has been cleared there, and no core access is taken until the core side shows
// that it has left that reset again.
module agg_reg_port #(
    parameter LANES = 8
) (
    input             cfg_clk,
    input             cfg_rst_n,

    input             reg_req,
    input             reg_wr,
    input      [15:0] reg_addr,
    input      [31:0] reg_wdata,
    output reg        reg_ack,
    output reg [31:0] reg_rdata,

    output reg        core_request,
    output reg        core_write,
    output reg [15:0] core_address,
    output reg [31:0] core_write_data,
    input             core_acknowledge,
    input      [31:0] core_read_data,

    output reg        handshake_reset_n,
    input             handshake_in_reset,

    input             core_reset_n
);

    localparam [31:0] ID_VALUE = 32'h5041_4731;
    localparam [3:0] LANES_FIELD = LANES;

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] LOCAL = 3'd1;
    localparam [2:0] LOAD = 3'd2;
    localparam [2:0] REQUEST = 3'd3;
    localparam [2:0] ANSWERED = 3'd4;
    localparam [2:0] RELEASE = 3'd5;

    // Synchronizers from clk
    wire acknowledge_synced;
    wire core_reset_synced_n;
    wire in_reset_synced;

    agg_sync acknowledge_sync (
        .clk(cfg_clk),
        .d(core_acknowledge),
        .q(acknowledge_synced)
    );

    agg_sync in_reset_sync (
        .clk(cfg_clk),
        .d(handshake_in_reset),
        .q(in_reset_synced)
    );

    agg_sync core_reset_sync (
        .clk(cfg_clk),
        .d(core_reset_n),
        .q(core_reset_synced_n)
    );

    // Local registers
    wire is_local = (reg_addr[15:8] == 8'h00);
    reg [31:0] local_read_data;

    always @(*) begin
        case (reg_addr)
            16'h0000: local_read_data = ID_VALUE;
            16'h0004: local_read_data = {20'b0, LANES_FIELD, 7'b0, ~core_reset_synced_n};
            default: local_read_data = 32'b0;
        endcase
    end

    // Configuration reset of the core side. core_ready rises once the core side has shown
    // its handshake in reset and then out of it. A reset that comes while the echo still
    // shows the one before is released at the next edge.
    reg core_ready;

    always @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            handshake_reset_n <= 1'b0;
            core_ready <= 1'b0;
        end else if (!handshake_reset_n) begin
            if (in_reset_synced) begin
                handshake_reset_n <= 1'b1;
            end
        end else if (!in_reset_synced) begin
            core_ready <= 1'b1;
        end
    end

    // Handshake
    reg [2:0] state;

    always @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            state <= IDLE;
            reg_ack <= 1'b0;
            reg_rdata <= 32'b0;
            core_request <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (reg_req && is_local) begin
                        reg_ack <= 1'b1;
                        reg_rdata <= reg_wr ? 32'b0 : local_read_data;
                        state <= LOCAL;
                    end else if (reg_req && core_ready) begin
                        core_write <= reg_wr;
                        core_address <= reg_addr;
                        core_write_data <= reg_wdata;
                        state <= LOAD;
                    end
                end

                LOCAL: begin
                    if (!reg_req) begin
                        reg_ack <= 1'b0;
                        state <= IDLE;
                    end
                end

                LOAD: begin
                    core_request <= 1'b1;
                    state <= REQUEST;
                end

                // An acknowledge of an access that a configuration reset cut short was
                // cleared on the core side before core_ready rose, and had left
                // acknowledge_sync by then, so any acknowledge seen here answers this
                // access.
                REQUEST: begin
                    if (acknowledge_synced) begin
                        reg_ack <= 1'b1;
                        reg_rdata <= core_read_data;
                        state <= ANSWERED;
                    end
                end

                ANSWERED: begin
                    if (!reg_req) begin
                        core_request <= 1'b0;
                        state <= RELEASE;
                    end
                end

                RELEASE: begin
                    if (!acknowledge_synced) begin
                        reg_ack <= 1'b0;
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
