// Prion-AGG gradient aggregation block
module prion_agg (
    input          clk,
    input          rst_n,

    input          blk_valid,
    input  [255:0] blk_data,
    input  [63:0]  blk_side,

    output         beat_valid,
    output [607:0] beat_data,

    input          cfg_clk,
    input          cfg_rst_n,
    input          reg_req,
    input          reg_wr,
    input  [15:0]  reg_addr,
    input  [31:0]  reg_wdata,
    output         reg_ack,
    output [31:0]  reg_rdata,

    input  [47:0]  ts_in,
    output [47:0]  ts_out,

    input          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [15:0]  scan_out
);

    localparam LANES = 8;

    // Chains are stitched by the flow.
    assign scan_out = 16'd0;

    // Resets and timestamp
    wire core_reset_n;

    agg_reset u_reset (
        .clk(clk),
        .rst_n(rst_n),
        .core_reset_n(core_reset_n)
    );

    agg_timestamp u_timestamp (
        .clk(clk),
        .ts_in(ts_in),
        .ts_out(ts_out)
    );

    // Register port
    wire        core_request;
    wire        core_write;
    wire [15:0] core_address;
    wire [31:0] core_write_data;
    wire        core_acknowledge;
    wire [31:0] core_read_data;
    wire        handshake_reset_n;
    wire        handshake_in_reset;
    wire [511:0] job_mask;
    wire        flush_valid;
    wire [3:0]  flush_job;

    agg_reg_port #(
        .LANES(LANES)
    ) u_reg_port (
        .cfg_clk(cfg_clk),
        .cfg_rst_n(cfg_rst_n),
        .reg_req(reg_req),
        .reg_wr(reg_wr),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .core_request(core_request),
        .core_write(core_write),
        .core_address(core_address),
        .core_write_data(core_write_data),
        .core_acknowledge(core_acknowledge),
        .core_read_data(core_read_data),
        .handshake_reset_n(handshake_reset_n),
        .handshake_in_reset(handshake_in_reset),
        .core_reset_n(core_reset_n)
    );

    agg_reg_core u_reg_core (
        .clk(clk),
        .core_reset_n(core_reset_n),
        .handshake_reset_n(handshake_reset_n),
        .handshake_in_reset(handshake_in_reset),
        .core_request(core_request),
        .core_write(core_write),
        .core_address(core_address),
        .core_write_data(core_write_data),
        .core_acknowledge(core_acknowledge),
        .core_read_data(core_read_data),
        .job_mask(job_mask),
        .flush_valid(flush_valid),
        .flush_job(flush_job),
        .beat_valid(beat_valid),
        .beat_kind(beat_data[44:42])
    );

    // Ingress
    wire         in_valid;
    wire [255:0] in_data;
    wire [7:0]   in_hash0;
    wire [7:0]   in_hash1;
    wire         rd_read;
    wire         rd_forward;
    wire [7:0]   rd_hash0;
    wire [7:0]   rd_hash1;
    wire [31:0]  rd_index;
    wire [3:0]   rd_job;
    wire [4:0]   rd_peer;
    wire         rd_retransmit;
    wire [31:0]  rd_peer_bit;
    wire [31:0]  rd_mask_clear;
    wire         rd_own_covers;
    wire [23:0]  rd_stamp;

    agg_ingress u_ingress (
        .clk(clk),
        .rst_n(rst_n),
        .core_reset_n(core_reset_n),
        .test_enable(scan_en),
        .blk_valid(blk_valid),
        .blk_data(blk_data),
        .blk_side(blk_side),
        .job_mask(job_mask),
        .in_valid(in_valid),
        .in_data(in_data),
        .in_hash0(in_hash0),
        .in_hash1(in_hash1),
        .rd_read(rd_read),
        .rd_forward(rd_forward),
        .rd_hash0(rd_hash0),
        .rd_hash1(rd_hash1),
        .rd_index(rd_index),
        .rd_job(rd_job),
        .rd_peer(rd_peer),
        .rd_retransmit(rd_retransmit),
        .rd_peer_bit(rd_peer_bit),
        .rd_mask_clear(rd_mask_clear),
        .rd_own_covers(rd_own_covers),
        .rd_stamp(rd_stamp)
    );

    // Stage valid bits
    wire rd_valid;
    wire dc_valid;
    wire ac_valid;
    wire x1_valid;
    wire x2_valid;
    wire x3_valid;
    wire x4_valid;
    wire wb_valid;

    agg_stage_valid u_stages (
        .clk(clk),
        .core_reset_n(core_reset_n),
        .in_valid(in_valid),
        .rd_valid(rd_valid),
        .dc_valid(dc_valid),
        .ac_valid(ac_valid),
        .x1_valid(x1_valid),
        .x2_valid(x2_valid),
        .x3_valid(x3_valid),
        .x4_valid(x4_valid),
        .wb_valid(wb_valid)
    );

    // Slot tables
    wire [127:0] word0;
    wire [127:0] word1;
    wire [1:0]   table_write;
    wire [7:0]   table_address;
    wire [127:0] table_data;

    agg_sram_256x128 u_slot0 (
        .clk(clk),
        .core_reset_n(core_reset_n),
        .test_enable(scan_en),
        .read(rd_read),
        .read_address(rd_hash0),
        .read_data(word0),
        .write(table_write[0]),
        .write_address(table_address),
        .write_data(table_data)
    );

    agg_sram_256x128 u_slot1 (
        .clk(clk),
        .core_reset_n(core_reset_n),
        .test_enable(scan_en),
        .read(rd_read),
        .read_address(rd_hash1),
        .read_data(word1),
        .write(table_write[1]),
        .write_address(table_address),
        .write_data(table_data)
    );

    wire [1:0]  active_valid;
    wire [1:0]  shadow_valid;
    wire [15:0] update_slot;
    wire [3:0]  update_job;
    wire [1:0]  active_set;
    wire [1:0]  active_clear;
    wire [1:0]  shadow_set;
    wire [1:0]  shadow_clear;

    agg_slot_table u_slot_state (
        .clk(clk),
        .core_reset_n(core_reset_n),
        .in_valid(in_valid),
        .in_slot({in_hash1, in_hash0}),
        .read(rd_valid),
        .active_valid(active_valid),
        .shadow_valid(shadow_valid),
        .update_slot(update_slot),
        .update_job(update_job),
        .active_set(active_set),
        .active_clear(active_clear),
        .shadow_set(shadow_set),
        .shadow_clear(shadow_clear),
        .flush_valid(flush_valid),
        .flush_job(flush_job)
    );

    // Lookup
    wire         ac_bank;
    wire [7:0]   ac_slot;
    wire         ac_accumulator_read;
    wire         ac_accumulator_write;
    wire         ac_select_zero;
    wire         ac_addend_zero;
    wire         ac_complete;
    wire         ac_resend;
    wire         ac_evict;
    wire [2:0]   ac_kind;
    wire [4:0]   ac_peer;
    wire         ac_retransmit;
    wire [35:0]  ac_header_key;
    wire [31:0]  ac_bitmap;

    agg_lookup u_lookup (
        .clk(clk),
        .test_enable(scan_en),
        .dc_valid(dc_valid),
        .ac_valid(ac_valid),
        .rd_forward(rd_forward),
        .rd_hash0(rd_hash0),
        .rd_hash1(rd_hash1),
        .rd_index(rd_index),
        .rd_job(rd_job),
        .rd_peer(rd_peer),
        .rd_retransmit(rd_retransmit),
        .rd_peer_bit(rd_peer_bit),
        .rd_mask_clear(rd_mask_clear),
        .rd_own_covers(rd_own_covers),
        .rd_stamp(rd_stamp),
        .word0(word0),
        .word1(word1),
        .active_valid(active_valid),
        .shadow_valid(shadow_valid),
        .core_reset_n(core_reset_n),
        .flush_valid(flush_valid),
        .flush_job(flush_job),
        .update_slot(update_slot),
        .update_job(update_job),
        .active_set(active_set),
        .active_clear(active_clear),
        .shadow_set(shadow_set),
        .shadow_clear(shadow_clear),
        .table_write(table_write),
        .table_address(table_address),
        .table_data(table_data),
        .ac_bank(ac_bank),
        .ac_slot(ac_slot),
        .ac_accumulator_read(ac_accumulator_read),
        .ac_accumulator_write(ac_accumulator_write),
        .ac_select_zero(ac_select_zero),
        .ac_addend_zero(ac_addend_zero),
        .ac_complete(ac_complete),
        .ac_resend(ac_resend),
        .ac_evict(ac_evict),
        .ac_kind(ac_kind),
        .ac_peer(ac_peer),
        .ac_retransmit(ac_retransmit),
        .ac_header_key(ac_header_key),
        .ac_bitmap(ac_bitmap)
    );

    // Accumulators and lanes
    wire [255:0] x1_data;
    wire [255:0] a0_read_data;
    wire [255:0] a1_read_data;
    wire [255:0] b0_read_data;
    wire [255:0] b1_read_data;
    wire [1:0]   a_read;
    wire [7:0]   a_read_address;
    wire [1:0]   a_write;
    wire [7:0]   a_write_address;
    wire [255:0] a_write_data;
    wire [1:0]   b_read;
    wire [7:0]   b_read_address;
    wire [1:0]   b_write;
    wire [7:0]   b_write_address;
    wire [255:0] b_write_data;
    wire [255:0] lane_result;
    wire [255:0] partial;

    agg_accumulator u_lanes (
        .clk(clk),
        .ac_valid(ac_valid),
        .x1_valid(x1_valid),
        .x2_valid(x2_valid),
        .x3_valid(x3_valid),
        .x4_valid(x4_valid),
        .ac_bank(ac_bank),
        .ac_slot(ac_slot),
        .ac_accumulator_read(ac_accumulator_read),
        .ac_accumulator_write(ac_accumulator_write),
        .ac_select_zero(ac_select_zero),
        .ac_addend_zero(ac_addend_zero),
        .x1_data(x1_data),
        .a0_read_data(a0_read_data),
        .a1_read_data(a1_read_data),
        .b0_read_data(b0_read_data),
        .b1_read_data(b1_read_data),
        .a_read(a_read),
        .a_read_address(a_read_address),
        .a_write(a_write),
        .a_write_address(a_write_address),
        .a_write_data(a_write_data),
        .b_read(b_read),
        .b_read_address(b_read_address),
        .b_write(b_write),
        .b_write_address(b_write_address),
        .b_write_data(b_write_data),
        .lane_result(lane_result),
        .partial(partial)
    );

    agg_sram_256x256 u_acc_a0 (
        .clk(clk),
        .core_reset_n(core_reset_n),
        .test_enable(scan_en),
        .read(a_read[0]),
        .read_address(a_read_address),
        .read_data(a0_read_data),
        .write(a_write[0]),
        .write_address(a_write_address),
        .write_data(a_write_data)
    );

    agg_sram_256x256 u_acc_a1 (
        .clk(clk),
        .core_reset_n(core_reset_n),
        .test_enable(scan_en),
        .read(a_read[1]),
        .read_address(a_read_address),
        .read_data(a1_read_data),
        .write(a_write[1]),
        .write_address(a_write_address),
        .write_data(a_write_data)
    );

    agg_sram_256x256 u_acc_b0 (
        .clk(clk),
        .core_reset_n(core_reset_n),
        .test_enable(scan_en),
        .read(b_read[0]),
        .read_address(b_read_address),
        .read_data(b0_read_data),
        .write(b_write[0]),
        .write_address(b_write_address),
        .write_data(b_write_data)
    );

    agg_sram_256x256 u_acc_b1 (
        .clk(clk),
        .core_reset_n(core_reset_n),
        .test_enable(scan_en),
        .read(b_read[1]),
        .read_address(b_read_address),
        .read_data(b1_read_data),
        .write(b_write[1]),
        .write_address(b_write_address),
        .write_data(b_write_data)
    );

    // Rounding and shadow store
    wire [1:0]   shadow_read;
    wire [7:0]   shadow_read_address;
    wire [1:0]   shadow_write;
    wire [7:0]   shadow_write_address;
    wire [255:0] shadow_write_data;
    wire [255:0] shadow0_data;
    wire [255:0] shadow1_data;
    wire [255:0] rounded;

    agg_shadow u_result (
        .clk(clk),
        .test_enable(scan_en),
        .x1_valid(x1_valid),
        .x3_valid(x3_valid),
        .x4_valid(x4_valid),
        .wb_valid(wb_valid),
        .ac_bank(ac_bank),
        .ac_slot(ac_slot),
        .ac_complete(ac_complete),
        .ac_resend(ac_resend),
        .lane_result(lane_result),
        .shadow_read(shadow_read),
        .shadow_read_address(shadow_read_address),
        .shadow_write(shadow_write),
        .shadow_write_address(shadow_write_address),
        .shadow_write_data(shadow_write_data),
        .rounded(rounded)
    );

    agg_sram_shadow u_shadow0 (
        .clk(clk),
        .read(shadow_read[0]),
        .read_address(shadow_read_address),
        .read_data(shadow0_data),
        .write(shadow_write[0]),
        .write_address(shadow_write_address),
        .write_data(shadow_write_data)
    );

    agg_sram_shadow u_shadow1 (
        .clk(clk),
        .read(shadow_read[1]),
        .read_address(shadow_read_address),
        .read_data(shadow1_data),
        .write(shadow_write[1]),
        .write_address(shadow_write_address),
        .write_data(shadow_write_data)
    );

    // Payload pipe and egress
    wire [511:0] wb_payload;

    agg_payload_pipe u_payload (
        .clk(clk),
        .test_enable(scan_en),
        .rd_valid(rd_valid),
        .ac_valid(ac_valid),
        .x1_valid(x1_valid),
        .x2_valid(x2_valid),
        .x3_valid(x3_valid),
        .ac_evict(ac_evict),
        .in_data(in_data),
        .partial(partial),
        .x1_data(x1_data),
        .wb_payload(wb_payload)
    );

    agg_egress u_egress (
        .clk(clk),
        .core_reset_n(core_reset_n),
        .test_enable(scan_en),
        .x1_valid(x1_valid),
        .x3_valid(x3_valid),
        .wb_valid(wb_valid),
        .ac_kind(ac_kind),
        .ac_header_key(ac_header_key),
        .ac_peer(ac_peer),
        .ac_retransmit(ac_retransmit),
        .ac_bitmap(ac_bitmap),
        .ac_bank(ac_bank),
        .rounded(rounded),
        .shadow0_data(shadow0_data),
        .shadow1_data(shadow1_data),
        .wb_payload(wb_payload),
        .beat_valid(beat_valid),
        .beat_data(beat_data)
    );

endmodule
