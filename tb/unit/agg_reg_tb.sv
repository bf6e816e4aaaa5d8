// Unit testbench for the register port, its crossing and the small utility modules
`timescale 1ps/1ps

module agg_reg_tb;

    localparam int PLAN_CLK_PERIOD = 1250;
    localparam int PLAN_CFG_PERIOD = 4000;
    localparam int WIRE_MAX = 1250;
    localparam int TIMEOUT = 400;

    localparam [15:0] ADDR_ID = 16'h0000;
    localparam [15:0] ADDR_STATUS = 16'h0004;
    localparam [15:0] ADDR_MASK = 16'h0100;
    localparam [15:0] ADDR_COUNT = 16'h0200;
    localparam [31:0] ID_VALUE = 32'h5041_4731;
    localparam [31:0] STATUS_RUNNING = 32'h0000_0800;
    localparam [31:0] STATUS_IN_RESET = 32'h0000_0801;

    // Masks of the cut-access cases
    localparam [31:0] CUT_FIRST = 32'h0000_0003;
    localparam [31:0] CUT_SECOND = 32'h0000_0C00;
    localparam [31:0] CUT_THIRD = 32'h0000_0030;
    localparam [31:0] CUT_WRITTEN = 32'h0003_0000;

    // Addresses that hold no register
    localparam logic [15:0] LOCAL_SPARE [8] = '{16'h0001, 16'h0002, 16'h0003, 16'h0005,
                                                 16'h0008, 16'h0080, 16'h00FC, 16'h00FF};
    localparam logic [15:0] CORE_SPARE [12] = '{16'h0101, 16'h0102, 16'h0103, 16'h0140,
                                                 16'h01FC, 16'h0202, 16'h0218, 16'h021C,
                                                 16'h0300, 16'h1100, 16'h8100, 16'hFFFC};

    int passed = 0;
    int failed = 0;
    string section = "directed";
    int section_passed = 0;
    int section_failed = 0;

    function automatic void check(bit condition, string what);
        if (condition) begin
            passed++;
            section_passed++;
        end else begin
            failed++;
            section_failed++;
            $display("FAIL at %0t ps in %s: %s", $time, section, what);
        end
    endfunction

    // Monitors count only what goes wrong
    function automatic void violation(string what);
        failed++;
        section_failed++;
        $display("FAIL at %0t ps in %s: %s", $time, section, what);
    endfunction

    function automatic void end_section();
        $display("section %s: %0d checks, %0d failed", section, section_passed + section_failed, section_failed);
        section_passed = 0;
        section_failed = 0;
    endfunction

    function automatic void begin_section(string name);
        end_section();
        section = name;
    endfunction

    // Clocks
    function automatic int plusarg_value(string name, int default_value);
        int value;
        if (!$value$plusargs({name, "=%d"}, value)) begin
            value = default_value;
        end
        return value;
    endfunction

    int clk_period = plusarg_value("clk_period_ps", PLAN_CLK_PERIOD);
    int cfg_period = plusarg_value("cfg_period_ps", PLAN_CFG_PERIOD);
    int clk_half = clk_period / 2;
    int cfg_half = cfg_period / 2;
    bit plan_periods = (clk_period == PLAN_CLK_PERIOD) && (cfg_period == PLAN_CFG_PERIOD);

    reg clk = 1'b0;
    reg cfg_clk = 1'b0;
    int phase_ps;
    longint clk_rise_time = 0;
    longint clk_fall_time = 0;

    // A slip stretches one low half of cfg_clk, as the drift between the clocks would, so
    // that a case can put a cfg_clk edge at a chosen phase against clk
    int cfg_slip = 0;

    // Clock slip of the stress. Every half period of either clock moves by up to its
    // jitter, and the cfg_clk period wanders by one ps a cycle within the drift limit, so
    // that the phase between the clocks keeps sliding.
    int clk_jitter = 0;
    int cfg_jitter = 0;
    int cfg_drift_limit = 0;
    int cfg_drift = 0;

    // Worst periods that the answer bounds must allow for
    int clk_period_max = clk_period;
    int cfg_period_min = cfg_period;

    function automatic int jitter(int limit);
        return (limit > 0) ? $urandom_range(0, 2 * limit) - limit : 0;
    endfunction

    initial begin
        forever begin
            #(clk_half + jitter(clk_jitter));
            clk = 1'b1;
            clk_rise_time = longint'($time);
            #(clk_period - clk_half + jitter(clk_jitter));
            clk = 1'b0;
            clk_fall_time = longint'($time);
        end
    end

    initial begin
        if (!$value$plusargs("cfg_phase_ps=%d", phase_ps)) begin
            phase_ps = 317;
        end
        $display("clk period %0d ps, cfg_clk period %0d ps, cfg_clk phase %0d ps", clk_period, cfg_period, phase_ps);
        if (phase_ps > 0) begin
            #(phase_ps);
        end
        forever begin
            #(cfg_half + jitter(cfg_jitter));
            cfg_clk = 1'b1;
            #(cfg_period - cfg_half + cfg_drift + jitter(cfg_jitter));
            cfg_clk = 1'b0;
            if (cfg_slip > 0) begin
                #(cfg_slip);
                cfg_slip = 0;
            end
            if (cfg_drift_limit > 0) begin
                cfg_drift = cfg_drift + $urandom_range(0, 2) - 1;
                if (cfg_drift > cfg_drift_limit) begin
                    cfg_drift = cfg_drift_limit;
                end else if (cfg_drift < -cfg_drift_limit) begin
                    cfg_drift = -cfg_drift_limit;
                end
            end else begin
                cfg_drift = 0;
            end
        end
    end

    // Design under test
    reg rst_n = 1'b0;
    reg cfg_rst_n = 1'b0;
    reg reg_req = 1'b0;
    reg reg_wr = 1'b0;
    reg [15:0] reg_addr = 16'h0;
    reg [31:0] reg_wdata = 32'h0;
    reg beat_valid = 1'b0;
    reg [2:0] beat_kind = 3'd0;

    wire reg_ack;
    wire [31:0] reg_rdata;
    wire core_request;
    wire core_write;
    wire [15:0] core_address;
    wire [31:0] core_write_data;
    wire core_acknowledge;
    wire [31:0] core_read_data;
    wire core_reset_n;
    wire handshake_reset_n;
    wire handshake_in_reset;
    wire [511:0] job_mask;
    wire flush_valid;
    wire [3:0] flush_job;

    // Crossing wires, each inside the 1250 ps bound of the constraints. The control wires
    // take one delay per run from the seed. Every bit of the held buses and of the read
    // data has its own delay, so that a bus sampled while it changes comes out mixed.
    localparam int MAP_RISING = 0;
    localparam int MAP_FALLING = 1;
    localparam int MAP_RANDOM = 2;
    localparam int MAP_FULL = 3;
    localparam int MAP_ZERO = 4;

    // A fifth of these draws are exactly 0 ps and a tenth exactly at the bound
    function automatic int draw_wire();
        int choice;
        choice = $urandom_range(0, 9);
        if (choice < 2) begin
            return 0;
        end else if (choice == 2) begin
            return WIRE_MAX;
        end
        return $urandom_range(0, WIRE_MAX);
    endfunction

    int request_delay;
    int acknowledge_delay;
    int core_reset_delay;
    int handshake_reset_delay;
    int in_reset_delay;
    int write_delay;
    int address_delay [16];
    int write_data_delay [32];
    int read_data_delay [32];

    function automatic int spread_delay(int index, int width, int map);
        int rising;
        rising = 50 + (1150 * index) / (width - 1);
        if (map == MAP_RISING) begin
            return rising;
        end else if (map == MAP_FALLING) begin
            return 1250 - rising;
        end else if (map == MAP_FULL) begin
            return draw_wire();
        end else if (map == MAP_ZERO) begin
            return 0;
        end
        return $urandom_range(50, 1200);
    endfunction

    // The write flag is the slowest bit in both spreads
    function automatic void set_held_delays(int map);
        if (map == MAP_RANDOM) begin
            write_delay = $urandom_range(50, 1200);
        end else if (map == MAP_FULL) begin
            write_delay = draw_wire();
        end else if (map == MAP_ZERO) begin
            write_delay = 0;
        end else begin
            write_delay = 1200;
        end
        for (int i = 0; i < 16; i++) begin
            address_delay[i] = spread_delay(i, 16, map);
        end
        for (int i = 0; i < 32; i++) begin
            write_data_delay[i] = spread_delay(i, 32, map);
        end
    endfunction

    function automatic void set_read_delays(int map);
        for (int i = 0; i < 32; i++) begin
            read_data_delay[i] = spread_delay(i, 32, map);
        end
    endfunction

    initial begin
        request_delay = $urandom_range(50, 1200);
        acknowledge_delay = $urandom_range(50, 1200);
        core_reset_delay = $urandom_range(50, 1200);
        handshake_reset_delay = $urandom_range(50, 1200);
        in_reset_delay = $urandom_range(50, 1200);
        set_held_delays(MAP_RISING);
        set_read_delays(MAP_RISING);
        $display("crossing delays: request %0d, acknowledge %0d, core reset %0d, handshake reset %0d, handshake in reset %0d ps",
                 request_delay, acknowledge_delay, core_reset_delay, handshake_reset_delay, in_reset_delay);
    end

    wire request_to_core;
    wire write_to_core;
    wire [15:0] address_to_core;
    wire [31:0] data_to_core;
    wire acknowledge_to_port;
    wire [31:0] read_data_to_port;
    wire core_reset_to_port;
    wire handshake_reset_to_core;
    wire in_reset_to_port;

    // Control wire delays for the double reset cases. The race map sends the handshake
    // reset to the core at the bound and everything else at 0 ps.
    localparam int CONTROL_ZERO = 0;
    localparam int CONTROL_BOUND = 1;
    localparam int CONTROL_RACE = 2;
    localparam int CONTROL_DRAWN = 3;
    localparam int CONTROL_MAPS = 4;

    function automatic string control_name(int map);
        case (map)
            CONTROL_ZERO: return "all 0 ps";
            CONTROL_BOUND: return "all 1250 ps";
            CONTROL_RACE: return "handshake reset 1250 ps, others 0 ps";
            default: return $sformatf("request %0d, acknowledge %0d, handshake reset %0d, in reset %0d ps",
                                      request_delay, acknowledge_delay, handshake_reset_delay, in_reset_delay);
        endcase
    endfunction

    function automatic void set_control_delays(int map);
        if (map == CONTROL_DRAWN) begin
            request_delay = draw_wire();
            acknowledge_delay = draw_wire();
            core_reset_delay = draw_wire();
            handshake_reset_delay = draw_wire();
            in_reset_delay = draw_wire();
        end else begin
            request_delay = (map == CONTROL_BOUND) ? WIRE_MAX : 0;
            acknowledge_delay = (map == CONTROL_BOUND) ? WIRE_MAX : 0;
            core_reset_delay = (map == CONTROL_BOUND) ? WIRE_MAX : 0;
            handshake_reset_delay = (map == CONTROL_ZERO) ? 0 : WIRE_MAX;
            in_reset_delay = (map == CONTROL_BOUND) ? WIRE_MAX : 0;
        end
    endfunction

    // Under stress a control wire takes a new delay only once its last change has
    // landed, so that no change overtakes the one before
    bit redraw_controls = 1'b0;
    longint request_landed = 0;
    longint acknowledge_landed = 0;
    longint core_reset_landed = 0;
    longint handshake_reset_landed = 0;
    longint in_reset_landed = 0;

    int wire_changes = 0;
    int zero_wire_changes = 0;

    function automatic int control_delay(inout int delay, inout longint landed);
        if (redraw_controls && longint'($time) >= landed) begin
            delay = draw_wire();
        end
        if (redraw_controls) begin
            wire_changes++;
            zero_wire_changes += (delay == 0) ? 1 : 0;
        end
        if (longint'($time) + longint'(delay) > landed) begin
            landed = longint'($time) + longint'(delay);
        end
        return delay;
    endfunction

    // A 0 ps wire passes its input straight through. The delayed copy still follows
    // 1 ps later, because the build runs no #0, and it has always landed when the delay
    // changes, so the select never switches to a stale value. Each change is carried by
    // a process of its own, because Verilator takes an intra-assignment delay as it stood
    // before the statements ahead of it in the same block.
    function automatic int late(int delay);
        return (delay > 0) ? delay : 1;
    endfunction

    reg request_late = 1'b0;
    reg write_late = 1'b0;
    reg acknowledge_late = 1'b0;
    reg core_reset_late = 1'b0;
    reg handshake_reset_late = 1'b0;
    reg in_reset_late = 1'b0;
    int request_wire = 1;
    int acknowledge_wire = 1;
    int core_reset_wire = 1;
    int handshake_reset_wire = 1;
    int in_reset_wire = 1;

    always @(core_request) begin
        automatic bit value;
        automatic int delay;
        value = core_request;
        request_wire = control_delay(request_delay, request_landed);
        delay = late(request_wire);
        fork
            #(delay) request_late <= value;
        join_none
    end

    always @(core_write) write_late <= #(late(write_delay)) core_write;

    always @(core_acknowledge) begin
        automatic bit value;
        automatic int delay;
        value = core_acknowledge;
        acknowledge_wire = control_delay(acknowledge_delay, acknowledge_landed);
        delay = late(acknowledge_wire);
        fork
            #(delay) acknowledge_late <= value;
        join_none
    end

    always @(core_reset_n) begin
        automatic bit value;
        automatic int delay;
        value = core_reset_n;
        core_reset_wire = control_delay(core_reset_delay, core_reset_landed);
        delay = late(core_reset_wire);
        fork
            #(delay) core_reset_late <= value;
        join_none
    end

    always @(handshake_reset_n) begin
        automatic bit value;
        automatic int delay;
        value = handshake_reset_n;
        handshake_reset_wire = control_delay(handshake_reset_delay, handshake_reset_landed);
        delay = late(handshake_reset_wire);
        fork
            #(delay) handshake_reset_late <= value;
        join_none
    end

    always @(handshake_in_reset) begin
        automatic bit value;
        automatic int delay;
        value = handshake_in_reset;
        in_reset_wire = control_delay(in_reset_delay, in_reset_landed);
        delay = late(in_reset_wire);
        fork
            #(delay) in_reset_late <= value;
        join_none
    end

    assign request_to_core = (request_wire == 0) ? core_request : request_late;
    assign write_to_core = (write_delay == 0) ? core_write : write_late;
    assign acknowledge_to_port = (acknowledge_wire == 0) ? core_acknowledge : acknowledge_late;
    assign core_reset_to_port = (core_reset_wire == 0) ? core_reset_n : core_reset_late;
    assign handshake_reset_to_core = (handshake_reset_wire == 0) ? handshake_reset_n : handshake_reset_late;
    assign in_reset_to_port = (in_reset_wire == 0) ? handshake_in_reset : in_reset_late;

    for (genvar i = 0; i < 16; i++) begin : address_wire
        reg delayed = 1'b0;
        always @(core_address[i]) delayed <= #(late(address_delay[i])) core_address[i];
        assign address_to_core[i] = (address_delay[i] == 0) ? core_address[i] : delayed;
    end

    for (genvar i = 0; i < 32; i++) begin : data_wire
        reg to_core = 1'b0;
        reg to_port = 1'b0;
        always @(core_write_data[i]) to_core <= #(late(write_data_delay[i])) core_write_data[i];
        always @(core_read_data[i]) to_port <= #(late(read_data_delay[i])) core_read_data[i];
        assign data_to_core[i] = (write_data_delay[i] == 0) ? core_write_data[i] : to_core;
        assign read_data_to_port[i] = (read_data_delay[i] == 0) ? core_read_data[i] : to_port;
    end

    agg_reset reset_register (
        .clk(clk),
        .rst_n(rst_n),
        .core_reset_n(core_reset_n)
    );

    agg_reg_port #(.LANES(8)) port (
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
        .core_acknowledge(acknowledge_to_port),
        .core_read_data(read_data_to_port),
        .handshake_reset_n(handshake_reset_n),
        .handshake_in_reset(in_reset_to_port),
        .core_reset_n(core_reset_to_port)
    );

    agg_reg_core core (
        .clk(clk),
        .core_reset_n(core_reset_n),
        .handshake_reset_n(handshake_reset_to_core),
        .handshake_in_reset(handshake_in_reset),
        .core_request(request_to_core),
        .core_write(write_to_core),
        .core_address(address_to_core),
        .core_write_data(data_to_core),
        .core_acknowledge(core_acknowledge),
        .core_read_data(core_read_data),
        .job_mask(job_mask),
        .flush_valid(flush_valid),
        .flush_job(flush_job),
        .beat_valid(beat_valid),
        .beat_kind(beat_kind)
    );

    // Utility modules
    reg [2:0] sync_in = 3'd0;
    wire [2:0] sync_out;
    reg [47:0] ts_in = 48'h0;
    wire [47:0] ts_out;
    reg gate_enable = 1'b0;
    reg gate_test_enable = 1'b0;
    wire gated_clk;

    agg_sync #(.WIDTH(3)) sync_probe (
        .clk(clk),
        .d(sync_in),
        .q(sync_out)
    );

    agg_timestamp timestamp (
        .clk(clk),
        .ts_in(ts_in),
        .ts_out(ts_out)
    );

    agg_clock_gate gate (
        .clk(clk),
        .enable(gate_enable),
        .test_enable(gate_test_enable),
        .gated_clk(gated_clk)
    );

    function automatic bit is_mask_address(input [15:0] address);
        return address[15:6] == 10'h004 && address[1:0] == 2'b00;
    endfunction

    function automatic bit is_count_address(input [15:0] address);
        return address[15:5] == 11'h010 && address[1:0] == 2'b00 && address[4:2] <= 3'd5;
    endfunction

    // Beat traffic: random while traffic_on, else from the queue (bit 3 valid, bits 2:0 kind)
    bit traffic_on = 1'b0;
    bit [3:0] beat_queue[$];

    always @(posedge clk) begin
        if (beat_queue.size() > 0) begin
            {beat_valid, beat_kind} <= beat_queue.pop_front();
        end else if (traffic_on) begin
            beat_valid <= ($urandom_range(0, 2) != 0);
            beat_kind <= 3'($urandom_range(0, 7));
        end else begin
            beat_valid <= 1'b0;
            beat_kind <= 3'($urandom_range(0, 7));
        end
    end

    // Core-side reference, sampled at every clk edge
    int edge_number = 0;
    reg request_first = 1'b0;
    reg request_seen = 1'b0;
    reg reset_first = 1'b0;
    reg reset_seen = 1'b0;
    reg [31:0] model_mask [0:15];
    reg [31:0] model_count [1:6];
    bit served = 1'b0;
    int serve_edge = -1;
    bit serve_is_flush = 1'b0;
    reg [31:0] serve_read_value = 32'h0;
    int flush_due_edge = -1;
    reg [3:0] flush_due_job = 4'd0;
    bit flush_optional = 1'b0;
    int flush_seen_edge = -1;
    int ack_rise_edge = -1;
    int mask_change_edge [0:15];
    int rst_release_edge = -1;
    reg previous_ack = 1'b0;
    reg previous_flush = 1'b0;
    reg previous_request_seen = 1'b0;
    reg previous_reset_seen = 1'b0;
    reg previous_rst_n = 1'b0;
    reg [511:0] previous_mask = 512'h0;
    reg [31:0] previous_read_data = 32'h0;
    reg [2:0] sync_history [0:1];
    reg [47:0] previous_ts_in = 48'h0;
    reg [48:0] serve_access = 49'h0;
    longint serve_time = 0;
    bit serve_waited = 1'b0;
    int flush_count = 0;
    bit in_reset_mismatch = 1'b0;
    bit stress_on = 1'b0;

    // The access behind the last rise of core_request
    reg [48:0] requested_access = 49'h0;
    longint request_time = 0;

    always @(posedge core_request) begin
        requested_access = {core_write, core_address, core_write_data};
        request_time = longint'($time);
    end

    initial begin
        for (int j = 0; j < 16; j++) begin
            model_mask[j] = 32'h0;
            mask_change_edge[j] = -1;
        end
        for (int k = 1; k <= 6; k++) begin
            model_count[k] = 32'h0;
        end
        sync_history[0] = 3'd0;
        sync_history[1] = 3'd0;
    end

    always @(posedge clk) begin
        edge_number++;

        // Outputs against the reference
        for (int j = 0; j < 16; j++) begin
            if (job_mask[32*j +: 32] != model_mask[j]) begin
                violation($sformatf("JOB_MASK[%0d] is %h, expected %h", j, job_mask[32*j +: 32], model_mask[j]));
            end
            if (job_mask[32*j +: 32] != previous_mask[32*j +: 32]) begin
                mask_change_edge[j] = edge_number - 1;
            end
        end

        // Flush pulse
        if (flush_valid) begin
            flush_count++;
            if (previous_flush) begin
                violation("flush_valid high for two cycles");
            end
            if (flush_due_edge == edge_number && flush_job == flush_due_job) begin
                flush_seen_edge = edge_number;
            end else begin
                violation($sformatf("unexpected flush of job %0d", flush_job));
            end
            flush_due_edge = -1;
        end else if (flush_due_edge == edge_number) begin
            if (!flush_optional) begin
                violation($sformatf("no flush of job %0d", flush_due_job));
            end
            flush_due_edge = -1;
        end

        // Acknowledge
        if (core_acknowledge && !previous_ack) begin
            ack_rise_edge = edge_number - 1;
            if (serve_is_flush && ack_rise_edge < serve_edge + 3) begin
                violation("acknowledge before the flush edge");
            end
            if (!serve_is_flush && ack_rise_edge != serve_edge) begin
                violation($sformatf("acknowledge at edge %0d, served at %0d", ack_rise_edge, serve_edge));
            end
        end
        if (!core_acknowledge && previous_ack && previous_request_seen && previous_reset_seen) begin
            violation("acknowledge fell while the request was up");
        end
        if (core_acknowledge && previous_ack && core_read_data != previous_read_data) begin
            violation("core_read_data changed under the acknowledge");
        end

        // Read data, loaded only by a serve
        if (core_read_data != previous_read_data && serve_edge != edge_number - 1) begin
            violation($sformatf("core_read_data changed to %h with no access served", core_read_data));
        end
        if (serve_edge == edge_number - 1 && core_read_data != serve_read_value) begin
            violation($sformatf("core_read_data %h after serving %h", core_read_data, serve_read_value));
        end

        // Handshake reset shown back to the port, once loaded after power-up
        if (edge_number > 1 && handshake_in_reset == previous_reset_seen) begin
            if (!in_reset_mismatch) begin
                violation("handshake_in_reset is not the synchronized handshake reset one edge later");
            end
            in_reset_mismatch = 1'b1;
        end else begin
            in_reset_mismatch = 1'b0;
        end

        // Core reset register and utility modules
        if (core_reset_n != previous_rst_n) begin
            violation("core_reset_n is not rst_n delayed by one edge");
        end
        if (rst_n && !previous_rst_n) begin
            rst_release_edge = edge_number;
        end
        if (sync_out != sync_history[1]) begin
            violation("agg_sync output is not its input delayed by two edges");
        end
        if (ts_out != previous_ts_in) begin
            violation("ts_out is not ts_in delayed by one edge");
        end

        // Serve a request that rose while the handshake was out of reset
        if (!reset_seen) begin
            served = 1'b1;
        end else if (!request_seen) begin
            served = 1'b0;
        end else if (!served && core_reset_n) begin
            served = 1'b1;
            serve_edge = edge_number;
            serve_time = longint'($time);
            serve_waited = (edge_number == rst_release_edge + 1);
            serve_access = {write_to_core, address_to_core, data_to_core};
            if (serve_access != requested_access) begin
                violation($sformatf("core served write %b address %h data %h, the port requested write %b address %h data %h",
                                    write_to_core, address_to_core, data_to_core,
                                    requested_access[48], requested_access[47:32], requested_access[31:0]));
            end
            serve_is_flush = 1'b0;
            serve_read_value = 32'h0;
            if (write_to_core && is_mask_address(address_to_core)) begin
                model_mask[address_to_core[5:2]] = data_to_core;
                if (data_to_core == 32'h0) begin
                    serve_is_flush = 1'b1;
                    flush_due_edge = edge_number + 3;
                    flush_due_job = address_to_core[5:2];
                    flush_optional = 1'b0;
                end
            end else if (!write_to_core && is_mask_address(address_to_core)) begin
                serve_read_value = model_mask[address_to_core[5:2]];
            end else if (!write_to_core && is_count_address(address_to_core)) begin
                serve_read_value = model_count[address_to_core[4:2] + 1];
            end
        end

        // Core state
        if (!core_reset_n) begin
            for (int j = 0; j < 16; j++) begin
                model_mask[j] = 32'h0;
            end
            for (int k = 1; k <= 6; k++) begin
                model_count[k] = 32'h0;
            end
            if (flush_due_edge > edge_number) begin
                flush_optional = 1'b1;
            end
        end else if (beat_valid && beat_kind >= 3'd1 && beat_kind <= 3'd6) begin
            model_count[beat_kind] = model_count[beat_kind] + 32'd1;
        end

        // Synchronizer models
        request_first <= request_to_core;
        request_seen <= request_first;
        reset_first <= handshake_reset_to_core;
        reset_seen <= reset_first;

        // Stress redraws the read data delays once every bit has landed
        if (stress_on && core_read_data == previous_read_data) begin
            set_read_delays(MAP_FULL);
        end

        previous_ack = core_acknowledge;
        previous_flush = flush_valid;
        previous_request_seen = request_seen;
        previous_reset_seen = reset_seen;
        previous_rst_n = rst_n;
        previous_mask = job_mask;
        previous_read_data = core_read_data;
        sync_history[1] = sync_history[0];
        sync_history[0] = sync_in;
        previous_ts_in = ts_in;

        sync_in <= 3'($urandom);
        ts_in <= {16'($urandom), 32'($urandom)};
    end

    // Changes of the core reset register
    int cfg_edge_number = 0;
    longint cfg_edge_time = 0;
    longint core_reset_change_time = 0;
    longint core_reset_earlier_change_time = 0;
    longint core_reset_fall_time = -1;
    int core_reset_rise_edge = 0;

    always @(core_reset_n) begin
        core_reset_earlier_change_time = core_reset_change_time;
        core_reset_change_time = longint'($time);
        if (core_reset_n) begin
            core_reset_rise_edge = (cfg_edge_time == longint'($time)) ? cfg_edge_number - 1 : cfg_edge_number;
        end else begin
            core_reset_fall_time = longint'($time);
        end
    end

    // Answer latency in cfg_clk edges, up to the edge that first samples reg_ack high
    localparam int FIGURE_LOCAL = 0;
    localparam int FIGURE_CORE = 1;
    localparam int FIGURE_CORE_RESET = 3;
    localparam int FIGURE_CFG_RESET = 5;
    localparam int FIGURES = 7;

    int figure_min [FIGURES];
    int figure_max [FIGURES];
    int figure_count [FIGURES];
    longint figure_min_time [FIGURES];
    longint figure_max_time [FIGURES];
    longint status_fresh_min = -1;
    longint status_stale_max = -1;

    initial begin
        for (int i = 0; i < FIGURES; i++) begin
            figure_count[i] = 0;
        end
    end

    function automatic string figure_name(int index);
        case (index)
            FIGURE_LOCAL: return "local access from its request";
            FIGURE_CORE: return "core access from its request";
            FIGURE_CORE + 1: return "zero mask write from its request";
            FIGURE_CORE_RESET: return "core access from the end of a core reset";
            FIGURE_CORE_RESET + 1: return "zero mask write from the end of a core reset";
            FIGURE_CFG_RESET: return "core access from the last edge sampling cfg_rst_n low";
            default: return "zero mask write from the last edge sampling cfg_rst_n low";
        endcase
    endfunction

    function automatic void record_figure(int index, int value);
        if (figure_count[index] == 0 || value < figure_min[index]) begin
            figure_min[index] = value;
            figure_min_time[index] = longint'($time);
        end
        if (figure_count[index] == 0 || value > figure_max[index]) begin
            figure_max[index] = value;
            figure_max_time[index] = longint'($time);
        end
        figure_count[index]++;
    endfunction

    // Configuration-side checks and port model, sampled at every cfg_clk edge
    reg acknowledge_first = 1'b0;
    reg acknowledge_seen = 1'b0;
    reg in_reset_first = 1'b0;
    reg in_reset_seen = 1'b0;
    reg status_first = 1'b0;
    reg status_seen = 1'b0;
    reg model_handshake_reset_n = 1'b0;
    reg model_core_ready = 1'b0;
    reg cfg_previous_ack = 1'b0;
    reg cfg_previous_req = 1'b0;
    reg cfg_previous_reset_n = 1'b0;
    reg cfg_previous_acknowledge_seen = 1'b0;
    reg cfg_previous_core_request = 1'b0;
    reg [31:0] cfg_previous_rdata = 32'h0;
    reg [48:0] cfg_previous_held = 49'h0;
    reg [15:0] cfg_previous_address = 16'h0;
    reg cfg_previous_wr = 1'b0;
    reg cfg_previous_status = 1'b0;
    longint cfg_previous_edge_time = 0;
    int cfg_release_edge = -1;
    int cfg_low_edge = -1;
    int load_edge = -1;
    int ready_edge = -1;
    int reg_ack_rise_edge = -1;
    bit handshake_mismatch = 1'b0;

    // What the port had to do at the last two edges
    bit take_last = 1'b0;
    bit take_before_last = 1'b0;
    bit local_last = 1'b0;
    reg [48:0] take_access = 49'h0;

    // Access waiting for reg_ack
    bit outstanding = 1'b0;
    int outstanding_edge = 0;
    longint outstanding_time = 0;
    bit outstanding_local = 1'b0;
    bit outstanding_flush = 1'b0;
    bit outstanding_taken = 1'b0;
    bit outstanding_touched = 1'b0;
    bit outstanding_late = 1'b0;
    int outstanding_low_edge = 0;

    // Latest edge by which reg_ack must be seen, derived with crossing wires at their
    // bound and the slowest clk and fastest cfg_clk periods of the run. From the edge that
    // takes a core access, the request rises one edge later, is served three clk edges
    // after it lands (six for a zero mask write), and the acknowledge takes three edges
    // after it lands. A cfg reset adds two trips of the reset handshake, each three clk
    // edges and three cfg_clk edges with both wires, and the edge that takes the access.
    // At the plan's periods this gives 6 edges from the request, 15 from the last low edge
    // of a cfg reset and 5 from the end of a core reset, and a zero mask write one more.
    function automatic int edges_within(int span);
        return span / cfg_period_min;
    endfunction

    function automatic int serve_edges(bit flush);
        return edges_within(2 * WIRE_MAX + (flush ? 6 : 3) * clk_period_max);
    endfunction

    function automatic int echo_edges();
        return edges_within(2 * WIRE_MAX + 3 * clk_period_max);
    endfunction

    function automatic int taken_limit(int take_edge, bit flush);
        return take_edge + 5 + serve_edges(flush);
    endfunction

    function automatic int cfg_reset_limit(int low_edge, bit flush);
        return low_edge + 12 + 2 * echo_edges() + serve_edges(flush);
    endfunction

    // Edges that a core access raised just after this edge may wait for reg_ack
    function automatic int access_limit(bit flush);
        int limit;
        limit = taken_limit(cfg_edge_number + 1, flush);
        if (cfg_reset_limit(cfg_low_edge, flush) > limit) begin
            limit = cfg_reset_limit(cfg_low_edge, flush);
        end
        return limit - cfg_edge_number;
    endfunction

    function automatic int answer_limit();
        int limit;
        if (outstanding_local) begin
            return outstanding_edge + 1;
        end
        limit = taken_limit(outstanding_edge, outstanding_flush);
        if (cfg_reset_limit(cfg_low_edge, outstanding_flush) > limit) begin
            limit = cfg_reset_limit(cfg_low_edge, outstanding_flush);
        end
        if (outstanding_touched
            && core_reset_rise_edge + 5 + edges_within(WIRE_MAX + (outstanding_flush ? 4 : 1) * clk_period_max) > limit) begin
            limit = core_reset_rise_edge + 5 + edges_within(WIRE_MAX + (outstanding_flush ? 4 : 1) * clk_period_max);
        end
        return limit;
    endfunction

    function automatic void record_answer();
        int flush;
        flush = outstanding_flush ? 1 : 0;
        if (outstanding_local) begin
            record_figure(FIGURE_LOCAL, cfg_edge_number - outstanding_edge);
        end else if (serve_waited) begin
            if (core_reset_change_time < serve_time) begin
                record_figure(FIGURE_CORE_RESET + flush, cfg_edge_number - core_reset_rise_edge);
            end
        end else if (!outstanding_touched) begin
            if (outstanding_taken) begin
                record_figure(FIGURE_CORE + flush, cfg_edge_number - outstanding_edge);
            end else begin
                record_figure(FIGURE_CFG_RESET + flush, cfg_edge_number - outstanding_low_edge);
            end
        end
    endfunction

    always @(posedge cfg_clk) begin
        bit idle;
        bit take_now;
        bit local_now;
        int limit;
        longint age;

        cfg_edge_number++;
        cfg_edge_time = longint'($time);

        if (cfg_rst_n && !cfg_previous_reset_n) begin
            cfg_release_edge = cfg_edge_number;
        end
        if (!cfg_rst_n) begin
            cfg_low_edge = cfg_edge_number;
        end
        if (!cfg_previous_reset_n && (reg_ack || reg_rdata != 32'h0 || core_request)) begin
            violation("cfg reset left the port busy");
        end

        if (reg_ack && !cfg_previous_ack) begin
            reg_ack_rise_edge = cfg_edge_number - 1;
            if (!cfg_previous_req) begin
                violation("reg_ack rose without a request");
            end
            if (cfg_previous_address >= 16'h0100 && !cfg_previous_acknowledge_seen) begin
                violation("reg_ack rose before the core acknowledge was seen");
            end

            // Answer against the access the core served, or against the STATUS model
            if (cfg_previous_address >= 16'h0100) begin
                if (serve_time <= request_time || serve_access != requested_access) begin
                    violation($sformatf("reg_ack for address %h answers an access the core has not served", cfg_previous_address));
                end else if (reg_rdata != serve_read_value) begin
                    violation($sformatf("reg_rdata %h, the core served %h", reg_rdata, serve_read_value));
                end
            end else if (cfg_previous_address == ADDR_STATUS && !cfg_previous_wr) begin
                if (reg_rdata != (cfg_previous_status ? STATUS_RUNNING : STATUS_IN_RESET)) begin
                    violation($sformatf("STATUS read %h, the core reset register through its synchronizer gives %h",
                                        reg_rdata, cfg_previous_status ? STATUS_RUNNING : STATUS_IN_RESET));
                end
            end
        end
        if (!reg_ack && cfg_previous_ack && cfg_previous_reset_n) begin
            if (cfg_previous_req) begin
                violation("reg_ack fell while reg_req was high");
            end
            // A local access ends on reg_req alone, while the acknowledge of a core access
            // cut by a cfg reset can still be passing through the port's synchronizer
            if (cfg_previous_acknowledge_seen && cfg_previous_address >= 16'h0100) begin
                violation("reg_ack fell before the core acknowledge fell");
            end
        end
        if (reg_rdata != cfg_previous_rdata && cfg_previous_reset_n && !(reg_ack && !cfg_previous_ack)) begin
            violation("reg_rdata changed outside an acknowledge");
        end

        if ({core_write, core_address, core_write_data} != cfg_previous_held) begin
            load_edge = cfg_edge_number - 1;
            if (cfg_previous_core_request && core_request) begin
                violation("held access changed under core_request");
            end
        end
        if (core_request && !cfg_previous_core_request) begin
            if (load_edge == cfg_edge_number - 1) begin
                violation("core_request rose in the cycle its access was loaded");
            end
            if (core_address < 16'h0100) begin
                violation("core_request raised for a local address");
            end
        end
        if (!core_request && cfg_previous_core_request && cfg_previous_reset_n && cfg_previous_req) begin
            violation("core_request fell while reg_req was high");
        end

        // Held access and request against the port model
        if (take_last) begin
            if ({core_write, core_address, core_write_data} != take_access) begin
                violation($sformatf("held access %h is not the request %h taken at edge %0d",
                                    {core_write, core_address, core_write_data}, take_access, cfg_edge_number - 1));
            end
        end else if ({core_write, core_address, core_write_data} != cfg_previous_held) begin
            violation(cfg_previous_reset_n ? "held access changed with no access taken" : "held access changed at a cfg reset");
        end
        if (core_request && !cfg_previous_core_request) begin
            if (!take_before_last) begin
                violation("core_request rose with no access taken the edge before");
            end
        end else if (take_before_last && cfg_previous_reset_n && !core_request) begin
            violation("core_request did not rise after its access was taken");
        end
        if (local_last && !reg_ack) begin
            violation("local access not answered at the edge that sampled it");
        end

        // Reset handshake of the core side
        if (handshake_reset_n != model_handshake_reset_n) begin
            if (!handshake_mismatch) begin
                violation($sformatf("handshake_reset_n is %b, the port model gives %b", handshake_reset_n, model_handshake_reset_n));
            end
            handshake_mismatch = 1'b1;
        end else begin
            handshake_mismatch = 1'b0;
        end

        // What the port must do at this edge
        idle = !reg_ack && !core_request && !take_last;
        take_now = cfg_rst_n && idle && reg_req && (reg_addr >= 16'h0100) && model_core_ready;
        local_now = cfg_rst_n && idle && reg_req && (reg_addr < 16'h0100);

        // Answer deadline and latency
        if (outstanding && core_reset_fall_time >= outstanding_time) begin
            outstanding_touched = 1'b1;
        end
        if (outstanding && reg_ack) begin
            record_answer();
            outstanding = 1'b0;
        end else if (outstanding && (!cfg_rst_n || !reg_req)) begin
            outstanding = 1'b0;
        end else if (outstanding && core_reset_n && !outstanding_late) begin
            limit = answer_limit();
            if (cfg_edge_number >= limit) begin
                violation($sformatf("reg_ack for address %h not seen by edge %0d", reg_addr, limit));
                outstanding_late = 1'b1;
            end
        end
        if (!outstanding && cfg_rst_n && reg_req && !reg_ack) begin
            outstanding = 1'b1;
            outstanding_edge = cfg_edge_number;
            outstanding_time = cfg_edge_time;
            outstanding_local = (reg_addr < 16'h0100);
            outstanding_flush = reg_wr && is_mask_address(reg_addr) && (reg_wdata == 32'h0);
            outstanding_taken = take_now;
            outstanding_touched = !core_reset_n;
            outstanding_late = 1'b0;
            outstanding_low_edge = cfg_low_edge;
        end

        // Age of STATUS.CORE_RESET at the edge that loads it. A change that followed
        // another within 16 ns is left out, since the synchronizer can skip a short pulse.
        if (local_now && reg_addr == ADDR_STATUS && !reg_wr && core_reset_change_time < cfg_edge_time
            && core_reset_change_time - core_reset_earlier_change_time > 16000) begin
            age = cfg_edge_time - core_reset_change_time;
            if (status_seen == core_reset_n) begin
                if (status_fresh_min < 0 || age < status_fresh_min) begin
                    status_fresh_min = age;
                end
            end else if (age > status_stale_max) begin
                status_stale_max = age;
            end
        end

        // Port reset handshake model
        if (!cfg_rst_n && cfg_previous_reset_n) begin
            released_before_reset = model_handshake_reset_n;
        end
        if (!cfg_rst_n) begin
            model_handshake_reset_n = 1'b0;
            model_core_ready = 1'b0;
        end else if (!model_handshake_reset_n) begin
            if (in_reset_seen) begin
                model_handshake_reset_n = 1'b1;
                if (cfg_edge_number == cfg_release_edge && released_before_reset) begin
                    early_release = 1'b1;
                end
            end
        end else if (!in_reset_seen && !model_core_ready) begin
            model_core_ready = 1'b1;
            ready_edge = cfg_edge_number + 1;
        end

        take_before_last = take_last;
        take_last = take_now;
        take_access = {reg_wr, reg_addr, reg_wdata};
        local_last = local_now;

        // Stress redraws the held bus delays once every bit has landed
        if (stress_on && {core_write, core_address, core_write_data} == cfg_previous_held) begin
            set_held_delays(MAP_FULL);
        end

        acknowledge_first <= acknowledge_to_port;
        acknowledge_seen <= acknowledge_first;
        in_reset_first <= in_reset_to_port;
        in_reset_seen <= in_reset_first;
        status_first <= core_reset_to_port;
        status_seen <= status_first;

        cfg_previous_ack = reg_ack;
        cfg_previous_req = reg_req;
        cfg_previous_reset_n = cfg_rst_n;
        cfg_previous_acknowledge_seen = acknowledge_seen;
        cfg_previous_core_request = core_request;
        cfg_previous_rdata = reg_rdata;
        cfg_previous_held = {core_write, core_address, core_write_data};
        cfg_previous_address = reg_addr;
        cfg_previous_wr = reg_wr;
        cfg_previous_status = status_seen;
        cfg_previous_edge_time = cfg_edge_time;
    end

    // Reset handshake timeline, printed for a failing double reset case. It reads names
    // inside the port and the core for the print only, never for a check.
    bit timeline_on = 1'b0;
    string timeline [$];
    int core_serves = 0;

    function automatic void note(string what);
        if (timeline_on) begin
            timeline.push_back($sformatf("  %0t ps, cfg edge %0d: %s", $time, cfg_edge_number, what));
        end
    endfunction

    always @(posedge core_acknowledge) core_serves++;

    always @(cfg_rst_n) note($sformatf("cfg_rst_n %b", cfg_rst_n));
    always @(handshake_reset_n) note($sformatf("port handshake_reset_n %b", handshake_reset_n));
    always @(core.handshake_reset_synced_n) note($sformatf("core handshake reset %s", core.handshake_reset_synced_n ? "released" : "asserted"));
    always @(handshake_in_reset) note($sformatf("core handshake_in_reset %b", handshake_in_reset));
    always @(port.in_reset_synced) note($sformatf("port sees handshake_in_reset %b", port.in_reset_synced));
    always @(port.core_ready) note($sformatf("port core_ready %b", port.core_ready));
    always @(reg_req) note($sformatf("reg_req %b", reg_req));
    always @(core_request) note($sformatf("core_request %b", core_request));
    always @(request_to_core) note($sformatf("core_request lands at the core, %b", request_to_core));
    always @(handshake_reset_to_core) note($sformatf("handshake_reset_n lands at the core, %b", handshake_reset_to_core));
    always @(in_reset_to_port) note($sformatf("handshake_in_reset lands at the port, %b", in_reset_to_port));
    always @(core.request_synced) note($sformatf("core request synchronized %b, core state %0d", core.request_synced, core.state));
    always @(core_acknowledge) note($sformatf("core_acknowledge %b", core_acknowledge));
    always @(reg_ack) note($sformatf("reg_ack %b", reg_ack));

    // A cfg reset that comes after the port has released the handshake reset of the one
    // before can end while the echo of that one is still up. The port then releases the
    // handshake reset at once. We measure from the end of the handshake reset at the core
    // side's input to the next request landing there, negative if it lands first.
    bit released_before_reset = 1'b0;
    bit early_release = 1'b0;
    bit margin_pending = 1'b0;
    longint margin_arrival = 0;
    longint handshake_rise_time = 0;
    int early_releases = 0;
    longint margin_min = 0;
    longint margin_max = 0;

    function automatic void record_margin(longint margin);
        if (early_releases == 0 || margin < margin_min) begin
            margin_min = margin;
        end
        if (early_releases == 0 || margin > margin_max) begin
            margin_max = margin;
        end
        early_releases++;
    endfunction

    always @(posedge handshake_reset_to_core) begin
        handshake_rise_time = longint'($time);
        if (margin_pending) begin
            record_margin(margin_arrival - handshake_rise_time);
            margin_pending = 1'b0;
        end
    end

    always @(posedge request_to_core) begin
        if (early_release) begin
            early_release = 1'b0;
            if (handshake_reset_to_core) begin
                record_margin(longint'($time) - handshake_rise_time);
            end else begin
                margin_pending = 1'b1;
                margin_arrival = longint'($time);
            end
        end
    end

    // Clock gate output may only change on a clk edge
    int gated_rises = 0;

    always @(posedge gated_clk) begin
        gated_rises++;
        if (longint'($time) != clk_rise_time) begin
            violation("gated_clk rose away from a clk rising edge");
        end
    end

    always @(negedge gated_clk) begin
        if (longint'($time) != clk_fall_time) begin
            violation("gated_clk fell away from a clk falling edge");
        end
    end

    // The test process drives and samples 1 ps after an edge. Verilator lets a
    // nonblocking write from a resumed process reach logic on the same edge, so driving
    // at the edge itself would race.
    task automatic cfg_edge();
        @(posedge cfg_clk);
        #1;
    endtask

    task automatic clk_edge();
        @(posedge clk);
        #1;
    endtask

    // Master. It drops its request when it samples cfg_rst_n low, as the switch's
    // register master would. It takes the level sampled at the edge, since cfg_rst_n may
    // move between edges.
    bit port_hung = 1'b0;

    task automatic access(input bit write, input [15:0] address, input [31:0] data,
                          output [31:0] read_data, output int latency, output bit completed);
        int waited;
        reg_req <= 1'b1;
        reg_wr <= write;
        reg_addr <= address;
        reg_wdata <= write ? data : $urandom;
        read_data = 32'hx;
        latency = 0;
        completed = 1'b0;
        forever begin
            cfg_edge();
            latency++;
            if (!cfg_previous_reset_n) begin
                reg_req <= 1'b0;
                return;
            end
            if (reg_ack) begin
                break;
            end
            if (latency > TIMEOUT) begin
                violation($sformatf("no reg_ack for address %h", address));
                reg_req <= 1'b0;
                port_hung = 1'b1;
                return;
            end
        end
        read_data = reg_rdata;
        reg_req <= 1'b0;
        waited = 0;
        forever begin
            cfg_edge();
            if (!cfg_previous_reset_n || !reg_ack) begin
                break;
            end
            waited++;
            if (waited > TIMEOUT) begin
                violation("reg_ack stuck high");
                port_hung = 1'b1;
                return;
            end
        end
        completed = 1'b1;
    endtask

    task automatic write_register(input [15:0] address, input [31:0] data);
        reg [31:0] read_data;
        int latency;
        bit completed;
        access(1'b1, address, data, read_data, latency, completed);
        check(completed && read_data == 32'h0, $sformatf("write %h to %h (read data %h)", data, address, read_data));
    endtask

    task automatic read_register(input [15:0] address, input [31:0] expected);
        reg [31:0] read_data;
        int latency;
        bit completed;
        access(1'b0, address, 32'h0, read_data, latency, completed);
        check(completed && read_data == expected, $sformatf("read %h gave %h, expected %h", address, read_data, expected));
    endtask

    // Counters move with the traffic, so the reference gives the value at the serving edge
    task automatic read_counter(input int kind, output [31:0] value);
        int latency;
        bit completed;
        access(1'b0, ADDR_COUNT + 16'(4 * (kind - 1)), 32'h0, value, latency, completed);
        check(completed && value == serve_read_value, $sformatf("COUNT kind %0d gave %h, expected %h", kind, value, serve_read_value));
    endtask

    task automatic cfg_cycles(input int count);
        repeat (count) cfg_edge();
    endtask

    task automatic pulse_core_reset(input int cycles);
        clk_edge();
        rst_n <= 1'b0;
        repeat (cycles) clk_edge();
        rst_n <= 1'b1;
    endtask

    // Zero write with the flush timing checked against the serving edge
    task automatic flush_job_mask(input int job);
        write_register(ADDR_MASK + 16'(4 * job), 32'h0);
        check(serve_is_flush && flush_seen_edge == serve_edge + 3,
              $sformatf("flush of job %0d at edge %0d, served at %0d", job, flush_seen_edge, serve_edge));
        check(ack_rise_edge >= flush_seen_edge, "acknowledge before the flush edge");
    endtask

    // Put the cfg_clk edge that comes ahead edges from now offset ps before a clk rising
    // edge, by stretching the coming low half. Called just after a cfg_clk edge.
    task automatic align_cfg(input int offset, input int ahead);
        longint nominal;
        longint error;
        if (!cfg_clk) begin
            violation("align_cfg called with cfg_clk low");
        end
        nominal = cfg_edge_time + longint'(ahead) * longint'(cfg_period);
        error = (clk_rise_time - longint'(offset) - nominal) % longint'(clk_period);
        cfg_slip = int'((error + longint'(clk_period)) % longint'(clk_period));
    endtask

    // A hung port is freed by a sampled cfg reset, so that the next case still runs
    task automatic recover();
        cfg_rst_n <= 1'b0;
        cfg_cycles(4);
        cfg_rst_n <= 1'b1;
        cfg_cycles(20);
        port_hung = 1'b0;
    endtask

    // cfg_rst_n low from just after cfg_clk edge point of an access until 1 ps after the
    // clk edge offset ps later, so that no cfg_clk edge samples it
    task automatic unsampled_reset(input int point, input int offset);
        repeat (point) cfg_edge();
        align_cfg(offset, 1);
        @(posedge cfg_clk);
        #1;
        cfg_rst_n <= 1'b0;
        #(offset);
        cfg_rst_n <= 1'b1;
    endtask

    task automatic glitch_case(input bit write, input int point, input int offset);
        reg [31:0] data;
        reg [31:0] read_data;
        int latency;
        bit completed;
        data = (write && (offset / 125) % 2 == 1) ? 32'h0000_0300 : 32'h0000_0003;
        fork
            access(write, ADDR_MASK + 16'd4, data, read_data, latency, completed);
            unsampled_reset(point, offset);
        join
        cfg_edge();
        check(completed && read_data == (write ? 32'h0 : data),
              $sformatf("%s of JOB_MASK[1] with cfg_rst_n low up to the clk edge %0d ps after edge %0d: %s",
                        write ? string'("write") : string'("read"), offset, point,
                        completed ? $sformatf("read data %h", read_data) : "no answer"));
        if (port_hung) begin
            recover();
        end
        if (write) begin
            read_register(ADDR_MASK + 16'd4, data);
        end
    endtask

    // Core write of data to JOB_MASK[1] waiting through a core reset, cut by a cfg reset
    // whose low level starts 2.0 ns before edge E. The first clk edge with the core reset
    // register high falls offset ps after E.
    int release_served_max = -10000;
    int release_dropped_min = 10000;

    task automatic release_case(input int offset, input int map, input [31:0] data);
        reg [31:0] read_data;
        int latency;
        bit completed;
        int flushes;
        int other;
        longint reset_time;
        longint release_shift;

        clk_edge();
        rst_n <= 1'b0;
        repeat (4) clk_edge();
        cfg_edge();
        set_held_delays(map);
        set_read_delays(map);
        flushes = flush_count;
        release_shift = longint'(offset) - longint'(2 * clk_period - 1);
        fork
            access(1'b1, ADDR_MASK + 16'd4, data, read_data, latency, completed);
            begin
                wait (request_seen);
                cfg_edge();
                align_cfg(-offset, 2);
                reset_time = cfg_edge_time + longint'(2 * cfg_period) + longint'(cfg_slip);
                fork
                    begin
                        #(reset_time + release_shift - longint'($time));
                        rst_n <= 1'b1;
                    end
                    begin
                        #(reset_time - 2000 - longint'($time));
                        cfg_rst_n <= 1'b0;
                        #2001;
                        cfg_rst_n <= 1'b1;
                    end
                join
            end
        join
        cfg_cycles(20);

        other = -1;
        for (int job = 0; job < 16; job++) begin
            if (job != 1 && job_mask[32*job +: 32] != 32'h0 && other < 0) begin
                other = job;
            end
        end
        check(other < 0, $sformatf("cut write of %h to JOB_MASK[1], release at %0d ps, map %0d: JOB_MASK[%0d] is %h",
                                   data, offset, map, other, (other < 0) ? 32'h0 : job_mask[32*other +: 32]));
        check(job_mask[63:32] == 32'h0 || job_mask[63:32] == data,
              $sformatf("cut write of %h to JOB_MASK[1], release at %0d ps, map %0d: JOB_MASK[1] is %h", data, offset, map, job_mask[63:32]));
        check(flush_count == flushes, $sformatf("cut write of %h to JOB_MASK[1], release at %0d ps, map %0d: %0d flushes",
                                                data, offset, map, flush_count - flushes));
        if (job_mask[63:32] == data && offset > release_served_max) begin
            release_served_max = offset;
        end
        if (job_mask[63:32] != data && offset < release_dropped_min) begin
            release_dropped_min = offset;
        end
        if (port_hung) begin
            recover();
        end
        read_register(ADDR_MASK + 16'd4, model_mask[1]);
    endtask

    // Master whose access meets a cfg reset sampled at edge point, counted from the edge
    // that samples its request. It keeps to the handshake until then. The reset falls
    // just after the edge before, or late, 2.0 ns after it.
    task automatic cut_access(input bit write, input [15:0] address, input [31:0] data, input int point, input bit late);
        int count;
        reg_req <= 1'b1;
        reg_wr <= write;
        reg_addr <= address;
        reg_wdata <= data;
        if (point == 0 && late) begin
            cfg_rst_n <= #1999 1'b0;
        end else if (point == 0) begin
            cfg_rst_n <= 1'b0;
        end
        count = 0;
        forever begin
            cfg_edge();
            if (count == point) begin
                break;
            end
            if (reg_ack) begin
                reg_req <= 1'b0;
            end
            count++;
            if (count == point && late) begin
                cfg_rst_n <= #1999 1'b0;
            end else if (count == point) begin
                cfg_rst_n <= 1'b0;
            end
        end
        reg_req <= 1'b0;
        cfg_rst_n <= 1'b1;
    endtask

    // Read of JOB_MASK[2] at the first edge after a one-edge cfg reset that cut a mask
    // read, a mask write or a zero mask write
    task automatic cut_case(input int kind, input int point, input int offset, input bit late);
        reg [31:0] read_data;
        int latency;
        bit completed;
        string name;
        if (model_mask[1] != CUT_FIRST) begin
            write_register(ADDR_MASK + 16'd4, CUT_FIRST);
        end
        if (model_mask[3] != CUT_THIRD) begin
            write_register(ADDR_MASK + 16'd12, CUT_THIRD);
        end
        align_cfg(offset, 1);
        case (kind)
            0: begin
                name = "read of JOB_MASK[1]";
                cut_access(1'b0, ADDR_MASK + 16'd4, 32'h0, point, late);
            end
            1: begin
                name = "write to JOB_MASK[1]";
                cut_access(1'b1, ADDR_MASK + 16'd4, CUT_WRITTEN, point, late);
            end
            default: begin
                name = "zero write to JOB_MASK[3]";
                cut_access(1'b1, ADDR_MASK + 16'd12, 32'h0, point, late);
            end
        endcase
        access(1'b0, ADDR_MASK + 16'd8, 32'h0, read_data, latency, completed);
        check(completed && read_data == CUT_SECOND,
              $sformatf("JOB_MASK[2] read at once after a %s cfg reset at edge %0d of a %s, clk %0d ps after its first edge: %s",
                        late ? string'("late") : string'("early"), point, name, offset, completed ? $sformatf("read data %h", read_data) : "no answer"));
        if (port_hung) begin
            recover();
        end
    endtask

    // STATUS read sampled at cfg_clk edge point after the core reset register changes,
    // with the first of those edges offset ps after the change. The port's synchronizer
    // samples two edges before the read, so the change shows once the read comes more
    // than two periods and the wire delay after it.
    task automatic status_case(input bit assert_reset, input int point, input int offset);
        reg [31:0] read_data;
        reg [31:0] expected;
        int latency;
        bit completed;
        longint change_time;
        int age;

        clk_edge();
        rst_n <= assert_reset;
        repeat (16) clk_edge();
        cfg_edge();
        align_cfg(-offset, 2);
        change_time = cfg_edge_time + longint'(2 * cfg_period) + longint'(cfg_slip) - longint'(offset);
        fork
            begin
                #(change_time - longint'(clk_period) + 1 - longint'($time));
                rst_n <= !assert_reset;
            end
            begin
                repeat (point) cfg_edge();
                access(1'b0, ADDR_STATUS, 32'h0, read_data, latency, completed);
            end
        join
        age = offset + (point - 1) * cfg_period;
        if (age > 2 * cfg_period + core_reset_delay) begin
            expected = assert_reset ? STATUS_IN_RESET : STATUS_RUNNING;
        end else begin
            expected = assert_reset ? STATUS_RUNNING : STATUS_IN_RESET;
        end
        if (age != 2 * cfg_period + core_reset_delay) begin
            check(completed && read_data == expected,
                  $sformatf("STATUS %0d ps after the core reset register %s gave %h, expected %h",
                            age, assert_reset ? "fell" : "rose", read_data, expected));
        end
    endtask

    // Two cfg resets, the first sampled low at first_width edges and the second at
    // second_width edges, with spacing edges sampling cfg_rst_n high between them. A
    // spacing of 0 leaves a high level of gap ps that no edge samples, and a second_width
    // of 0 a low level of gap ps that no edge samples. A core read and write follow from
    // the first edge that samples cfg_rst_n high, and a write can be in flight when the
    // first reset comes.
    localparam int UNSAMPLED_WIDTHS [4] = '{1, 500, 2000, 3900};

    int phase_steps = plusarg_value("phase_steps", 2);

    int double_cases = 0;
    int double_failed = 0;
    int double_printed = 0;
    int double_fail_count [string];

    task automatic double_reset_case(input int first_width, input int spacing, input int second_width,
                                     input int gap, input int map, input int phase_step, input bit cut);
        reg [31:0] expected [0:15];
        reg [31:0] read_data;
        reg [31:0] write_value;
        reg [31:0] cut_value;
        int read_job;
        int write_job;
        int cut_job;
        int latency;
        int limit;
        int serves;
        int flushes;
        int failures;
        bit completed;
        bit cut_served;
        string name;

        read_job = 1 + double_cases % 15;
        write_job = 1 + (double_cases + 5) % 15;
        cut_job = 1 + (double_cases + 10) % 15;
        write_value = (double_cases % 4 == 3) ? 32'h0 : ({$urandom} | 32'h1);
        for (int j = 0; j < 16; j++) begin
            expected[j] = job_mask[32*j +: 32];
        end
        cut_value = ~expected[cut_job] | 32'h1;
        set_control_delays(map);
        set_held_delays((map == CONTROL_ZERO) ? MAP_ZERO : MAP_FULL);
        set_read_delays((map == CONTROL_ZERO) ? MAP_ZERO : MAP_FULL);
        name = $sformatf("clk %0d ps, first reset %0d edges, %s, second %s, wires %s, phase %0d%s",
                         clk_period, first_width,
                         (spacing > 0) ? $sformatf("%0d edges high", spacing) : $sformatf("%0d ps high unsampled", gap),
                         (second_width > 0) ? $sformatf("%0d edges", second_width) : $sformatf("%0d ps low unsampled", gap),
                         control_name(map), phase_step, cut ? string'(", write in flight") : string'(""));
        timeline.delete();
        timeline_on = 1'b1;
        failures = failed;
        serves = core_serves;
        flushes = flush_count;

        cfg_edge();
        align_cfg((phase_step * clk_period) / phase_steps, 1);
        cfg_edge();
        fork
            if (cut) begin
                access(1'b1, ADDR_MASK + 16'(4 * cut_job), cut_value, read_data, latency, completed);
            end
            begin
                if (cut) begin
                    wait (core_request);
                    cfg_edge();
                end

                // First reset
                cfg_rst_n <= 1'b0;
                repeat (first_width) cfg_edge();

                // Gap, unsampled or sampled
                if (spacing == 0) begin
                    #((cfg_period - gap) / 2);
                    cfg_rst_n <= 1'b1;
                    #(gap);
                    cfg_rst_n <= 1'b0;
                end else begin
                    cfg_rst_n <= 1'b1;
                    repeat (spacing) cfg_edge();
                end

                // Second reset, unsampled or sampled
                if (second_width == 0) begin
                    #((cfg_period - gap) / 2);
                    cfg_rst_n <= 1'b0;
                    #(gap);
                    cfg_rst_n <= 1'b1;
                end else begin
                    cfg_rst_n <= 1'b0;
                    repeat (second_width) cfg_edge();
                    cfg_rst_n <= 1'b1;
                end
            end
        join

        // Read and write from the first edge sampling cfg_rst_n high
        limit = access_limit(1'b0);
        access(1'b0, ADDR_MASK + 16'(4 * read_job), 32'h0, read_data, latency, completed);
        check(completed && read_data == expected[read_job] && latency <= limit,
              $sformatf("%s: read of JOB_MASK[%0d] gave %s after %0d edges (bound %0d), expected %h", name, read_job,
                        completed ? $sformatf("%h", read_data) : "no answer", latency, limit, expected[read_job]));
        if (port_hung) begin
            recover();
        end
        limit = access_limit(write_value == 32'h0);
        access(1'b1, ADDR_MASK + 16'(4 * write_job), write_value, read_data, latency, completed);
        check(completed && read_data == 32'h0 && latency <= limit,
              $sformatf("%s: write of %h to JOB_MASK[%0d] %s after %0d edges (bound %0d)", name, write_value, write_job,
                        completed ? "answered" : "not answered", latency, limit));
        if (port_hung) begin
            recover();
        end

        // Every mask but the written one and the one cut is as before
        cfg_cycles(2);
        cut_served = cut && (job_mask[32*cut_job +: 32] == cut_value);
        if (cut_served) begin
            expected[cut_job] = cut_value;
        end
        expected[write_job] = write_value;
        for (int j = 0; j < 16; j++) begin
            check(job_mask[32*j +: 32] == expected[j],
                  $sformatf("%s: JOB_MASK[%0d] is %h, expected %h", name, j, job_mask[32*j +: 32], expected[j]));
        end
        check(core_serves - serves == 2 + (cut_served ? 1 : 0),
              $sformatf("%s: core served %0d accesses, expected %0d", name, core_serves - serves, 2 + (cut_served ? 1 : 0)));
        check(flush_count - flushes == ((write_value == 32'h0) ? 1 : 0),
              $sformatf("%s: %0d flushes", name, flush_count - flushes));
        read_register(ADDR_MASK + 16'(4 * write_job), write_value);
        if (port_hung) begin
            recover();
        end

        timeline_on = 1'b0;
        double_cases++;
        if (failed != failures) begin
            double_failed++;
            double_fail_count[$sformatf("first reset %0d edges, spacing %0d, second %0d, wires %s", first_width, spacing,
                                        second_width, control_name(map))]++;
            if (double_printed < 3) begin
                double_printed++;
                $display("timeline of the failing case (%s):", name);
                foreach (timeline[i]) begin
                    $display("%s", timeline[i]);
                end
            end
        end

        // Settle the reset handshake before the next case
        cfg_cycles(2 * (3 + echo_edges()) + 4);
    endtask

    int zero_write_samples = plusarg_value("zero_write_samples", 48);

    // Zero mask write and a read waiting through a core reset, released at a phase
    // against cfg_clk that moves with step
    task automatic core_reset_latency(input int step, input int job);
        reg [31:0] value;
        int latency;
        int served_edge;
        bit completed;
        write_register(ADDR_MASK + 16'(4 * job), 32'h0000_0001 << step % 32);
        for (int kind = 0; kind < 2; kind++) begin
            clk_edge();
            rst_n <= 1'b0;
            fork
                access(kind == 0, ADDR_MASK + 16'(4 * job), 32'h0, value, latency, completed);
                begin
                    wait (request_seen);
                    repeat (2 + step % 4) clk_edge();
                    #(1 + (step * 613) % cfg_period);
                    clk_edge();
                    rst_n <= 1'b1;
                end
            join
            // Edges of the core itself, the acknowledge for a read and the flush for a zero write
            served_edge = (kind == 0) ? flush_seen_edge - 3 : ack_rise_edge;
            check(completed && value == 32'h0 && served_edge == rst_release_edge + 1,
                  $sformatf("%s of JOB_MASK[%0d] waiting through a core reset, step %0d: %s, served at edge %0d, released at %0d",
                            (kind == 0) ? string'("zero write") : string'("read"), job, step,
                            completed ? $sformatf("read data %h", value) : "no answer", served_edge, rst_release_edge));
            if (port_hung) begin
                recover();
            end
        end
    endtask

    // Zero mask write, then a read, each at the first edge after a cfg reset of width
    // edges, with the reset placed offset ps before a clk edge
    task automatic cfg_reset_latency(input int width, input int offset, input int job);
        reg [31:0] value;
        int latency;
        bit completed;
        write_register(ADDR_MASK + 16'(4 * job), 32'h8000_0000 >> (offset % 32));
        for (int kind = 0; kind < 2; kind++) begin
            cfg_edge();
            align_cfg(offset, 1);
            cfg_edge();
            cfg_rst_n <= 1'b0;
            repeat (width) cfg_edge();
            cfg_rst_n <= 1'b1;
            access(kind == 0, ADDR_MASK + 16'(4 * job), 32'h0, value, latency, completed);
            check(completed && value == 32'h0,
                  $sformatf("%s of JOB_MASK[%0d] at once after a cfg reset of %0d edges, %0d ps before a clk edge: %s",
                            (kind == 0) ? string'("zero write") : string'("read"), job, width, offset,
                            completed ? $sformatf("read data %h", value) : "no answer"));
            if (kind == 0) begin
                check(serve_is_flush && flush_seen_edge == serve_edge + 3,
                      $sformatf("flush of job %0d at edge %0d, served at %0d", job, flush_seen_edge, serve_edge));
            end
            if (port_hung) begin
                recover();
            end
        end
    endtask

    // Stress: random accesses beside random cfg_rst_n and rst_n pulses
    int stress_accesses = 0;
    int stress_cut = 0;
    int stress_sampled = 0;
    int stress_unsampled = 0;
    int stress_core_pulses = 0;

    task automatic stress_master(input int end_edge);
        reg [15:0] address;
        reg [31:0] value;
        int latency;
        bit completed;
        bit write;
        int choice;
        while (cfg_edge_number < end_edge) begin
            choice = $urandom_range(0, 12);
            if (choice < 6) begin
                address = ADDR_MASK + 16'(4 * $urandom_range(0, 15));
            end else if (choice < 8) begin
                address = ADDR_COUNT + 16'(4 * $urandom_range(0, 5));
            end else if (choice < 10) begin
                address = 16'(4 * $urandom_range(0, 1));
            end else if (choice < 11) begin
                address = CORE_SPARE[$urandom_range(0, 11)];
            end else if (choice < 12) begin
                address = LOCAL_SPARE[$urandom_range(0, 7)];
            end else begin
                address = 16'($urandom);
            end
            write = ($urandom_range(0, 1) == 1);
            access(write, address, (write && $urandom_range(0, 3) == 0) ? 32'h0 : $urandom, value, latency, completed);
            stress_accesses++;
            if (!completed) begin
                stress_cut++;
            end
            if (completed) begin
                if (write) begin
                    check(value == 32'h0, $sformatf("stress write to %h gave %h", address, value));
                end else if (address == ADDR_ID) begin
                    check(value == ID_VALUE, "stress read of ID");
                end else if (address == ADDR_STATUS) begin
                    check((value & ~32'h1) == STATUS_RUNNING, $sformatf("stress read of STATUS gave %h", value));
                end else if (address < 16'h0100) begin
                    check(value == 32'h0, $sformatf("stress read of %h gave %h", address, value));
                end else begin
                    check(value == serve_read_value, $sformatf("stress read of %h gave %h, the model %h", address, value, serve_read_value));
                end
            end
            if (port_hung) begin
                recover();
            end
            cfg_cycles($urandom_range(0, 2));
        end
    endtask

    // Sampled pulses change within the 2.0 ns input delay after an edge. Unsampled ones
    // lie between two edges.
    task automatic stress_cfg_resets(input int end_edge);
        int choice;
        int start;
        while (cfg_edge_number < end_edge) begin
            cfg_edge();
            choice = $urandom_range(0, 79);
            if (choice == 0) begin
                stress_sampled++;
                #($urandom_range(1, 1999));
                cfg_rst_n <= 1'b0;
                repeat ($urandom_range(1, 6)) @(posedge cfg_clk);
                #($urandom_range(1, 2000));
                cfg_rst_n <= 1'b1;
            end else if (choice == 1) begin
                stress_unsampled++;
                start = $urandom_range(1, (3 * cfg_period_min) / 4);
                #(start);
                cfg_rst_n <= 1'b0;
                #($urandom_range(1, cfg_period_min - 3 - start));
                cfg_rst_n <= 1'b1;
            end
        end
    endtask

    task automatic stress_core_resets(input int end_edge);
        while (cfg_edge_number < end_edge) begin
            clk_edge();
            if ($urandom_range(0, (400 * PLAN_CLK_PERIOD) / clk_period) == 0) begin
                stress_core_pulses++;
                #($urandom_range(1, 549));
                rst_n <= 1'b0;
                repeat ($urandom_range(1, 40)) @(posedge clk);
                #($urandom_range(1, 550));
                rst_n <= 1'b1;
            end
        end
    endtask

    task automatic print_figures();
        for (int i = 0; i < FIGURES; i++) begin
            if (figure_count[i] > 0) begin
                $display("figure reg_ack edges, %s: %0d to %0d over %0d accesses (minimum at %0t ps, maximum at %0t ps)",
                         figure_name(i), figure_min[i], figure_max[i], figure_count[i], figure_min_time[i], figure_max_time[i]);
            end
        end
        $display("figure STATUS.CORE_RESET age: stale up to %0d ps, fresh from %0d ps after the core reset register (wire %0d ps)",
                 status_stale_max, status_fresh_min, core_reset_delay);
    endtask

    task automatic count_gated(input bit enable, input bit test_enable, input int cycles);
        int start;
        @(negedge clk);
        gate_enable = enable;
        gate_test_enable = test_enable;
        start = gated_rises;
        repeat (cycles) clk_edge();
        @(negedge clk);
        check(gated_rises - start == ((enable || test_enable) ? cycles : 0),
              $sformatf("clock gate enable %0d test %0d gave %0d edges", enable, test_enable, gated_rises - start));
    endtask

    // Second core side for the held request case, driven straight from the test
    reg held_reset_n = 1'b0;
    reg held_handshake_reset_n = 1'b0;
    reg held_request = 1'b0;
    reg held_write = 1'b0;
    reg [15:0] held_address = 16'h0;
    reg [31:0] held_write_data = 32'h0;
    wire held_in_reset;
    wire held_acknowledge;
    wire [31:0] held_read_data;
    wire [511:0] held_mask;
    wire held_flush_valid;
    wire [3:0] held_flush_job;

    agg_reg_core held_core (
        .clk(clk),
        .core_reset_n(held_reset_n),
        .handshake_reset_n(held_handshake_reset_n),
        .handshake_in_reset(held_in_reset),
        .core_request(held_request),
        .core_write(held_write),
        .core_address(held_address),
        .core_write_data(held_write_data),
        .core_acknowledge(held_acknowledge),
        .core_read_data(held_read_data),
        .job_mask(held_mask),
        .flush_valid(held_flush_valid),
        .flush_job(held_flush_job),
        .beat_valid(1'b0),
        .beat_kind(3'd0)
    );

    int held_serves = 0;
    int held_acknowledges = 0;
    int held_flushes = 0;
    int held_mask_changes = 0;
    int held_read_changes = 0;

    always @(posedge clk) begin
        if (held_core.serve) begin
            held_serves++;
        end
    end

    always @(posedge held_acknowledge) held_acknowledges++;
    always @(posedge held_flush_valid) held_flushes++;
    always @(held_mask) held_mask_changes++;
    always @(held_read_data) held_read_changes++;

    // One access on the second core side with its request raised lead edges before the
    // handshake reset ends. The core side leaves that reset through DONE, so it must treat
    // the request as one cut by the reset and serve nothing until it falls and rises again.
    localparam int HELD_JOB = 3;

    task automatic held_request_case(input int lead, input bit write, input [31:0] data);
        reg [31:0] old_mask;
        reg [31:0] expected;
        int serves;
        int acknowledges;
        int flushes;
        int mask_changes;
        int read_changes;
        int waited;
        bit overlapped;
        string name;

        old_mask = held_mask[32*HELD_JOB +: 32];
        expected = write ? data : old_mask;
        name = write ? $sformatf("write of %h to JOB_MASK[%0d], request up %0d edges before the release", data, HELD_JOB, lead)
                     : $sformatf("read of JOB_MASK[%0d], request up %0d edges before the release", HELD_JOB, lead);

        // Handshake reset with the request raised inside it
        held_handshake_reset_n <= 1'b0;
        repeat (4) clk_edge();
        serves = held_serves;
        acknowledges = held_acknowledges;
        flushes = held_flushes;
        mask_changes = held_mask_changes;
        read_changes = held_read_changes;

        held_write <= write;
        held_address <= ADDR_MASK + 16'(4 * HELD_JOB);
        held_write_data <= write ? data : $urandom;
        repeat (4 - lead) clk_edge();
        held_request <= 1'b1;
        repeat (lead) clk_edge();
        held_handshake_reset_n <= 1'b1;

        // The next edge is the first that the handshake runs out of reset
        overlapped = 1'b0;
        for (int i = 0; i < 4 && !overlapped; i++) begin
            clk_edge();
            overlapped = held_core.handshake_reset_synced_n;
        end
        check(overlapped && held_core.request_synced,
              $sformatf("%s: request not seen high as the handshake reset ended", name));

        // Request still up, then down
        repeat (8) clk_edge();
        check(held_serves == serves && held_acknowledges == acknowledges && held_flushes == flushes
              && held_mask_changes == mask_changes && held_read_changes == read_changes,
              $sformatf("%s: %0d serves, %0d acknowledges, %0d flushes, %0d mask and %0d read data changes while the request stayed up",
                        name, held_serves - serves, held_acknowledges - acknowledges, held_flushes - flushes,
                        held_mask_changes - mask_changes, held_read_changes - read_changes));
        held_request <= 1'b0;
        repeat (6) clk_edge();
        check(held_serves == serves && !held_acknowledge && held_flushes == flushes
              && held_mask[32*HELD_JOB +: 32] == old_mask,
              $sformatf("%s: %0d serves, acknowledge %b and JOB_MASK[%0d] %h with the request down again",
                        name, held_serves - serves, held_acknowledge, HELD_JOB, held_mask[32*HELD_JOB +: 32]));

        // Raised again, served exactly once
        held_request <= 1'b1;
        waited = 0;
        while (!held_acknowledge && waited < 20) begin
            clk_edge();
            waited++;
        end
        repeat (4) clk_edge();
        check(held_serves - serves == 1 && held_acknowledges - acknowledges == 1
              && held_flushes - flushes == ((write && data == 32'h0) ? 1 : 0),
              $sformatf("%s: %0d serves, %0d acknowledges and %0d flushes after the request rose again",
                        name, held_serves - serves, held_acknowledges - acknowledges, held_flushes - flushes));
        check(held_mask[32*HELD_JOB +: 32] == expected && held_read_data == (write ? 32'h0 : old_mask),
              $sformatf("%s: JOB_MASK[%0d] %h and read data %h, expected %h and %h", name, HELD_JOB,
                        held_mask[32*HELD_JOB +: 32], held_read_data, expected, write ? 32'h0 : old_mask));
        held_request <= 1'b0;
        repeat (6) clk_edge();
        check(!held_acknowledge && held_serves - serves == 1,
              $sformatf("%s: acknowledge %b and %0d serves after the request fell", name, held_acknowledge,
                        held_serves - serves));
    endtask

    // Tests
    reg [31:0] value;
    reg [31:0] count_before [1:6];
    reg [31:0] pattern [0:15];
    int latency;
    bit completed;
    int start_rises;
    int stress_end;

    initial begin
        cfg_edge();
        cfg_cycles(3);

        // First access after the cfg reset, with the core still in reset
        cfg_rst_n <= 1'b1;
        access(1'b0, ADDR_ID, 32'h0, value, latency, completed);
        check(completed && value == ID_VALUE && latency == 1, $sformatf("ID on the first edge out of cfg reset: %h after %0d edges", value, latency));
        read_register(ADDR_STATUS, STATUS_IN_RESET);

        // Request waiting in core reset, served on the first cycle out of it
        fork
            write_register(ADDR_MASK + 16'd20, 32'hA5A5_0001);
            begin
                repeat (40) clk_edge();
                check(!reg_ack && !core_acknowledge, "access served during core reset");
                rst_n <= 1'b1;
            end
        join
        check(serve_edge == rst_release_edge + 1, $sformatf("served at edge %0d, core reset released at %0d", serve_edge, rst_release_edge));
        check(mask_change_edge[5] == serve_edge, "JOB_MASK[5] written on its serving edge");
        cfg_edge();
        cfg_cycles(2);
        read_register(ADDR_STATUS, STATUS_RUNNING);
        read_register(ADDR_MASK + 16'd20, 32'hA5A5_0001);
        traffic_on = 1'b1;

        // The directed cases below count edges and phases at the plan's periods
        if (plan_periods) begin
            // Local registers
            write_register(ADDR_ID, 32'hFFFF_FFFF);
            read_register(ADDR_ID, ID_VALUE);
            write_register(ADDR_STATUS, 32'hFFFF_FFFF);
            read_register(ADDR_STATUS, STATUS_RUNNING);
            foreach (LOCAL_SPARE[i]) begin
                write_register(LOCAL_SPARE[i], 32'hDEAD_BEEF);
                read_register(LOCAL_SPARE[i], 32'h0);
            end

            // Job masks
            for (int j = 0; j < 16; j++) begin
                pattern[j] = {$urandom} | 32'h1;
                write_register(ADDR_MASK + 16'(4 * j), pattern[j]);
            end
            for (int j = 0; j < 16; j++) begin
                read_register(ADDR_MASK + 16'(4 * j), pattern[j]);
            end

            // Counters under random traffic, and writes to them ignored
            for (int k = 1; k <= 6; k++) begin
                read_counter(k, value);
                check(value != 32'h0, $sformatf("COUNT kind %0d moved under traffic", k));
                write_register(ADDR_COUNT + 16'(4 * (k - 1)), 32'h0);
            end
            for (int k = 1; k <= 6; k++) begin
                read_counter(k, value);
            end

            // Unmapped core addresses read zero and ignore writes, zero included
            foreach (CORE_SPARE[i]) begin
                write_register(CORE_SPARE[i], 32'h0);
                write_register(CORE_SPARE[i], 32'h1234_5678);
                read_register(CORE_SPARE[i], 32'h0);
            end
            for (int j = 0; j < 16; j++) begin
                read_register(ADDR_MASK + 16'(4 * j), pattern[j]);
            end

            // Exact counts: kinds 1 to 6 take k + 2 beats each, kinds 0 and 7 and idle cycles none
            traffic_on = 1'b0;
            cfg_cycles(4);
            for (int k = 1; k <= 6; k++) begin
                read_counter(k, count_before[k]);
            end
            for (int k = 1; k <= 6; k++) begin
                repeat (k + 2) beat_queue.push_back({1'b1, 3'(k)});
                beat_queue.push_back({1'b0, 3'(k)});
                beat_queue.push_back({1'b1, 3'd0});
                beat_queue.push_back({1'b1, 3'd7});
            end
            cfg_cycles(30);
            for (int k = 1; k <= 6; k++) begin
                read_counter(k, value);
                check(value == count_before[k] + 32'(k + 2), $sformatf("COUNT kind %0d counted %0d beats", k, value - count_before[k]));
            end

            // Counter wrap, preset through the hierarchy
            clk_edge();
            core.counter[3].value = 32'hFFFF_FFFE;
            model_count[3] = 32'hFFFF_FFFE;
            repeat (3) beat_queue.push_back({1'b1, 3'd3});
            cfg_edge();
            cfg_cycles(10);
            read_counter(3, value);
            check(value == 32'h1, "COUNT_DUPLICATE wraps to 1");
            traffic_on = 1'b1;

            // Flush on a zero write, at both ends of the job range and on a mask already zero
            flush_job_mask(0);
            flush_job_mask(15);
            flush_job_mask(7);
            flush_job_mask(7);
            read_register(ADDR_MASK + 16'd28, 32'h0);
            write_register(ADDR_MASK + 16'd28, 32'h0000_0003);
            read_register(ADDR_MASK + 16'd28, 32'h0000_0003);
            read_register(ADDR_MASK + 16'd4, pattern[1]);

            // cfg reset under reg_ack of a local read
            reg_req <= 1'b1;
            reg_addr <= ADDR_ID;
            reg_wr <= 1'b0;
            cfg_edge();
            cfg_edge();
            check(reg_ack, "local read acknowledged");
            cfg_rst_n <= 1'b0;
            cfg_edge();
            reg_req <= 1'b0;
            cfg_edge();
            check(!reg_ack && reg_rdata == 32'h0, "cfg reset clears reg_ack and reg_rdata");
            cfg_rst_n <= 1'b1;
            access(1'b0, ADDR_STATUS, 32'h0, value, latency, completed);
            check(completed && value == STATUS_RUNNING && latency == 1, "STATUS on the first edge out of cfg reset");

            // cfg reset before the request crosses: the write is dropped
            reg_req <= 1'b1;
            reg_wr <= 1'b1;
            reg_addr <= ADDR_MASK + 16'd8;
            reg_wdata <= 32'h0BAD_0BAD;
            cfg_edge();
            cfg_rst_n <= 1'b0;
            cfg_edge();
            reg_req <= 1'b0;
            cfg_rst_n <= 1'b1;
            access(1'b0, ADDR_MASK + 16'd8, 32'h0, value, latency, completed);
            check(completed && value == pattern[2], "write dropped by an early cfg reset");

            // The port takes a core access only once the core side has shown its handshake
            // reset and release, at most 8 edges after the release of a one-edge cfg reset
            // with 1250 ps crossing wires. It can be sooner when the synchronizer still shows
            // the reset before, as here after the local read's reset.
            check(load_edge == ready_edge && ready_edge > cfg_release_edge && ready_edge <= cfg_release_edge + 8,
                  $sformatf("core access loaded at edge %0d, first edge allowed after the reset handshake %0d, release at %0d",
                            load_edge, ready_edge, cfg_release_edge));

            // cfg reset under reg_ack of a core write: the write stands
            reg_req <= 1'b1;
            reg_wr <= 1'b1;
            reg_addr <= ADDR_MASK + 16'd12;
            reg_wdata <= 32'h0000_F00D;
            wait (reg_ack);
            cfg_edge();
            cfg_rst_n <= 1'b0;
            cfg_edge();
            reg_req <= 1'b0;
            cfg_rst_n <= 1'b1;
            read_register(ADDR_MASK + 16'd12, 32'h0000_F00D);

            // cfg reset during the flush wait: the flush still lands
            pattern[9] = 32'h0000_0100;
            write_register(ADDR_MASK + 16'd36, pattern[9]);
            reg_req <= 1'b1;
            reg_wr <= 1'b1;
            reg_addr <= ADDR_MASK + 16'd36;
            reg_wdata <= 32'h0;
            wait (core_request);
            cfg_edge();
            cfg_rst_n <= 1'b0;
            reg_req <= 1'b0;
            cfg_edge();
            cfg_rst_n <= 1'b1;
            access(1'b0, ADDR_MASK + 16'd36, 32'h0, value, latency, completed);
            check(completed && value == 32'h0, "JOB_MASK[9] after a cfg reset in its flush");
            check(flush_seen_edge == mask_change_edge[9] + 3, "flush of job 9 three edges after its mask cleared");

            // cfg reset while the core acknowledge crosses, then a read of another mask at once
            reg_req <= 1'b1;
            reg_wr <= 1'b0;
            reg_addr <= ADDR_MASK + 16'd4;
            wait (core_acknowledge);
            cfg_edge();
            cfg_rst_n <= 1'b0;
            cfg_edge();
            reg_req <= 1'b0;
            cfg_rst_n <= 1'b1;
            access(1'b0, ADDR_MASK + 16'd12, 32'h0, value, latency, completed);
            check(completed && value == 32'h0000_F00D, "fresh read after a cfg reset under the core acknowledge");
            read_register(ADDR_MASK + 16'd4, pattern[1]);

            // One-cycle cfg reset while a read crosses, at several phases
            for (int i = 0; i < 10; i++) begin
                reg_req <= 1'b1;
                reg_wr <= 1'b0;
                reg_addr <= ADDR_MASK + 16'd4;
                wait (core_request);
                #1;
                if (i % 2 == 1) begin
                    cfg_edge();
                end
                cfg_rst_n <= 1'b0;
                cfg_edge();
                reg_req <= 1'b0;
                cfg_rst_n <= 1'b1;
                access(1'b0, ADDR_MASK + 16'd12, 32'h0, value, latency, completed);
                check(completed && value == 32'h0000_F00D, "read after a one-cycle cfg reset");
                cfg_cycles(i % 5);
            end

            // Core reset under the acknowledge of a write: the handshake ends normally and the write is lost
            fork
                write_register(ADDR_MASK + 16'd44, 32'h1111_2222);
                begin
                    @(posedge core_acknowledge);
                    #1;
                    rst_n <= 1'b0;
                    repeat (2) clk_edge();
                    rst_n <= 1'b1;
                end
            join
            for (int j = 0; j < 16; j++) begin
                pattern[j] = 32'h0;
            end
            read_register(ADDR_MASK + 16'd44, 32'h0);
            read_register(ADDR_MASK + 16'd4, 32'h0);
            for (int k = 1; k <= 6; k++) begin
                read_counter(k, value);
            end

            // Core reset under the acknowledge of a read, outlasting the handshake
            write_register(ADDR_MASK + 16'd48, 32'h0000_00F0);
            fork
                read_register(ADDR_MASK + 16'd48, 32'h0000_00F0);
                begin
                    @(posedge core_acknowledge);
                    #1;
                    rst_n <= 1'b0;
                end
            join
            cfg_cycles(2);
            read_register(ADDR_STATUS, STATUS_IN_RESET);
            fork
                read_register(ADDR_MASK + 16'd48, 32'h0);
                begin
                    repeat (30) clk_edge();
                    rst_n <= 1'b1;
                end
            join
            check(serve_edge == rst_release_edge + 1, "read served on the first cycle out of core reset");
            cfg_cycles(2);
            read_register(ADDR_STATUS, STATUS_RUNNING);

            // Core reset during the flush wait: the acknowledge still comes
            write_register(ADDR_MASK + 16'd52, 32'h0000_0001);
            fork
                write_register(ADDR_MASK + 16'd52, 32'h0);
                begin
                    wait (job_mask[32*13 +: 32] == 32'h0);
                    #1;
                    rst_n <= 1'b0;
                    repeat (2) clk_edge();
                    rst_n <= 1'b1;
                end
            join
            check(ack_rise_edge >= serve_edge + 3, "acknowledge of a flush cut by a core reset");
            write_register(ADDR_MASK + 16'd52, 32'h0000_0002);
            read_register(ADDR_MASK + 16'd52, 32'h0000_0002);

            // Random accesses under traffic
            for (int i = 0; i < 300; i++) begin
                reg [15:0] address;
                int choice;
                choice = $urandom_range(0, 9);
                if (choice < 5) begin
                    address = ADDR_MASK + 16'(4 * $urandom_range(0, 15));
                end else if (choice < 8) begin
                    address = ADDR_COUNT + 16'(4 * $urandom_range(0, 5));
                end else if (choice < 9) begin
                    address = 16'($urandom_range(0, 3));
                end else begin
                    address = 16'($urandom);
                end
                if ($urandom_range(0, 1) == 1) begin
                    access(1'b1, address, ($urandom_range(0, 3) == 0) ? 32'h0 : $urandom, value, latency, completed);
                    check(completed && value == 32'h0, $sformatf("random write to %h", address));
                end else begin
                    access(1'b0, address, 32'h0, value, latency, completed);
                    if (address == ADDR_ID) begin
                        check(completed && value == ID_VALUE, "random read of ID");
                    end else if (address == ADDR_STATUS) begin
                        check(completed && value == STATUS_RUNNING, "random read of STATUS");
                    end else if (address < 16'h0100) begin
                        check(completed && value == 32'h0, $sformatf("random read of %h", address));
                    end else begin
                        check(completed && value == serve_read_value, $sformatf("random read of %h", address));
                    end
                end
                cfg_cycles($urandom_range(0, 3));
            end

            // Clock gate on the kit cell
            count_gated(1'b0, 1'b0, 8);
            count_gated(1'b1, 1'b0, 8);
            count_gated(1'b0, 1'b1, 8);
            count_gated(1'b1, 1'b1, 8);
            count_gated(1'b0, 1'b0, 8);
            start_rises = gated_rises;
            clk_edge();
            #200;
            gate_enable = 1'b1;
            clk_edge();
            #200;
            gate_enable = 1'b0;
            repeat (4) clk_edge();
            check(gated_rises - start_rises == 1, "enable changed while clk is high passes one edge");

            // Unsampled cfg_rst_n level during a core read and a core write
            begin_section("unsampled cfg reset");
            write_register(ADDR_MASK + 16'd4, 32'h0000_0003);
            for (int write = 0; write < 2; write++) begin
                for (int point = 0; point < 12; point++) begin
                    for (int step = 0; step < 32; step++) begin
                        glitch_case(write == 1, point, 62 + 125 * step);
                    end
                end
            end

            // cfg reset of a write waiting through a core reset, around the release
            begin_section("cfg reset at core reset release");
            for (int step = 0; step <= 44; step++) begin
                for (int map = MAP_RISING; map <= MAP_FALLING; map++) begin
                    release_case(-1500 + 125 * step, map, 32'h0000_0003);
                    release_case(-1500 + 125 * step, map, 32'h8000_0003);
                end
            end
            set_held_delays(MAP_RISING);
            set_read_delays(MAP_RISING);
            $display("cut write took effect at release offsets up to %0d ps and was dropped from %0d ps",
                     release_served_max, release_dropped_min);

            // Acknowledge of a cut access against the next access
            begin_section("cut access acknowledge");
            write_register(ADDR_MASK + 16'd8, CUT_SECOND);
            for (int kind = 0; kind < 3; kind++) begin
                for (int point = 0; point < 15; point++) begin
                    for (int step = 0; step < 10; step++) begin
                        cut_case(kind, point, 62 + 125 * step, 1'b0);
                        cut_case(kind, point, 62 + 125 * step, 1'b1);
                    end
                end
            end

            // STATUS.CORE_RESET against the core reset register
            begin_section("status age");
            for (int assert_reset = 0; assert_reset < 2; assert_reset++) begin
                for (int point = 1; point <= 4; point++) begin
                    for (int step = 0; step < 32; step++) begin
                        status_case(assert_reset == 1, point, 62 + 125 * step);
                    end
                end
            end
            clk_edge();
            rst_n <= 1'b1;
            cfg_cycles(4);
        end else begin
            $display("directed, unsampled cfg reset, cfg reset at core reset release, cut access acknowledge and status age run at the plan's periods only");
        end

        // Request held over the end of the handshake reset, on the second core side
        begin_section("held request");
        held_reset_n <= 1'b1;
        clk_edge();
        for (int lead = 0; lead <= 3; lead++) begin
            held_request_case(lead, 1'b1, {$urandom} | 32'h1);
            held_request_case(lead, 1'b0, 32'h0);
            held_request_case(lead, 1'b1, 32'h0);
        end

        // Two cfg resets close together, then a core read and write at once
        begin_section("double cfg reset");
        begin
            int spacing_max;
            spacing_max = 2 * (3 + echo_edges()) + 2;
            if (spacing_max < 8) begin
                spacing_max = 8;
            end
            for (int first_width = 1; first_width <= 3; first_width += 2) begin
                for (int second_width = 1; second_width <= 2; second_width++) begin
                    for (int spacing = 1; spacing <= spacing_max; spacing++) begin
                        for (int variant = 0; variant < CONTROL_MAPS * phase_steps; variant++) begin
                            double_reset_case(first_width, spacing, second_width, 0, variant % CONTROL_MAPS,
                                              variant / CONTROL_MAPS, (spacing + variant) % 2 == 1);
                        end
                    end
                end
                foreach (UNSAMPLED_WIDTHS[i]) begin
                    for (int map = 0; map < CONTROL_MAPS; map++) begin
                        double_reset_case(first_width, 0, 1, UNSAMPLED_WIDTHS[i], map, i % phase_steps, map % 2 == 1);
                        for (int spacing = 1; spacing <= 4; spacing *= 2) begin
                            double_reset_case(first_width, spacing, 0, UNSAMPLED_WIDTHS[i], map, i % phase_steps, map % 2 == 0);
                        end
                    end
                end
            end
            $display("double cfg reset: %0d cases at clk %0d ps, spacings 1 to %0d edges, %0d failed",
                     double_cases, clk_period, spacing_max, double_failed);
            $display("figure handshake released on the echo of an earlier cfg reset: request landed %0d to %0d ps after the core side's handshake reset ended, over %0d releases",
                     margin_min, margin_max, early_releases);
            foreach (double_fail_count[key]) begin
                $display("double cfg reset failed: %s, %0d cases", key, double_fail_count[key]);
            end
        end
        set_control_delays(CONTROL_DRAWN);
        set_held_delays(MAP_RISING);
        set_read_delays(MAP_RISING);

        // Zero mask write latency, at least 48 samples of each figure
        begin_section("zero write latency");
        begin
            int counts [FIGURES];
            for (int i = 0; i < FIGURES; i++) begin
                counts[i] = figure_count[i];
            end
            for (int step = 0; step < zero_write_samples; step++) begin
                core_reset_latency(step, 1 + step % 15);
                cfg_reset_latency(1 + step % 3, (step * clk_period) / zero_write_samples, 1 + (step + 7) % 15);
                cfg_edge();
                align_cfg((step * clk_period) / zero_write_samples, 1);
                cfg_edge();
                flush_job_mask(1 + (step + 3) % 15);
            end
            for (int i = FIGURE_CORE; i < FIGURES; i++) begin
                check(figure_count[i] - counts[i] >= zero_write_samples,
                      $sformatf("%0d samples of reg_ack edges, %s", figure_count[i] - counts[i], figure_name(i)));
            end
        end

        // Random resets of both kinds under random accesses, with the clocks slipping and
        // every crossing wire drawn from 0 ps to the bound
        begin_section("stress");
        clk_jitter = clk_period / 50;
        cfg_jitter = 40;
        cfg_drift_limit = 40;
        clk_period_max = clk_period + 2 * clk_jitter;
        cfg_period_min = cfg_period - cfg_drift_limit - 2 * cfg_jitter;
        redraw_controls = 1'b1;
        stress_end = cfg_edge_number + 4000;
        stress_on = 1'b1;
        fork
            stress_master(stress_end);
            stress_cfg_resets(stress_end);
            stress_core_resets(stress_end);
        join
        stress_on = 1'b0;
        $display("stress: %0d accesses, %0d cut, %0d sampled and %0d unsampled cfg_rst_n pulses, %0d rst_n pulses",
                 stress_accesses, stress_cut, stress_sampled, stress_unsampled, stress_core_pulses);
        $display("stress slip: clk jitter %0d ps, cfg_clk jitter %0d ps, cfg_clk drift up to %0d ps a cycle, %0d of %0d control wire changes at 0 ps",
                 clk_jitter, cfg_jitter, cfg_drift_limit, zero_wire_changes, wire_changes);
        cfg_rst_n <= 1'b1;
        rst_n <= 1'b1;
        clk_jitter = 0;
        cfg_jitter = 0;
        cfg_drift_limit = 0;
        redraw_controls = 1'b0;
        cfg_cycles(30);
        clk_period_max = clk_period;
        cfg_period_min = cfg_period;
        set_held_delays(MAP_RISING);
        set_read_delays(MAP_RISING);
        for (int j = 0; j < 16; j++) begin
            read_register(ADDR_MASK + 16'(4 * j), model_mask[j]);
        end
        for (int k = 1; k <= 6; k++) begin
            read_counter(k, value);
        end

        end_section();
        print_figures();
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "agg_reg_tb failed");
        end
        $finish;
    end

    initial begin
        #5ms;
        violation("time limit");
        end_section();
        $display("%0d passed, %0d failed", passed, failed);
        $fatal(1, "agg_reg_tb did not finish");
    end

endmodule
