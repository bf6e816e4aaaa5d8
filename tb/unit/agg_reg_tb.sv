// Unit testbench for the register port, its crossing and the small utility modules
`timescale 1ps/1ps

module agg_reg_tb;

    localparam int CLK_HALF = 625;
    localparam int CFG_HALF = 2000;
    localparam int TIMEOUT = 400;

    localparam [15:0] ADDR_ID = 16'h0000;
    localparam [15:0] ADDR_STATUS = 16'h0004;
    localparam [15:0] ADDR_MASK = 16'h0100;
    localparam [15:0] ADDR_COUNT = 16'h0200;
    localparam [31:0] ID_VALUE = 32'h5041_4731;
    localparam [31:0] STATUS_RUNNING = 32'h0000_0800;
    localparam [31:0] STATUS_IN_RESET = 32'h0000_0801;

    // Addresses that hold no register
    localparam logic [15:0] LOCAL_SPARE [8] = '{16'h0001, 16'h0002, 16'h0003, 16'h0005,
                                                 16'h0008, 16'h0080, 16'h00FC, 16'h00FF};
    localparam logic [15:0] CORE_SPARE [12] = '{16'h0101, 16'h0102, 16'h0103, 16'h0140,
                                                 16'h01FC, 16'h0202, 16'h0218, 16'h021C,
                                                 16'h0300, 16'h1100, 16'h8100, 16'hFFFC};

    int passed = 0;
    int failed = 0;

    function automatic void check(bit condition, string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL at %0t ps: %s", $time, what);
        end
    endfunction

    // Monitors count only what goes wrong
    function automatic void violation(string what);
        failed++;
        $display("FAIL at %0t ps: %s", $time, what);
    endfunction

    // Clocks
    reg clk = 1'b0;
    reg cfg_clk = 1'b0;
    int phase_ps;

    initial begin
        forever #CLK_HALF clk = ~clk;
    end

    initial begin
        if (!$value$plusargs("cfg_phase_ps=%d", phase_ps)) begin
            phase_ps = 317;
        end
        $display("cfg_clk phase %0d ps", phase_ps);
        if (phase_ps > 0) begin
            #(phase_ps);
        end
        forever #CFG_HALF cfg_clk = ~cfg_clk;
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

    // Crossing wires take CROSSING_DELAY each way.
    localparam int CROSSING_DELAY = 700;

    reg request_to_core = 1'b0;
    reg write_to_core = 1'b0;
    reg [15:0] address_to_core = 16'h0;
    reg [31:0] data_to_core = 32'h0;
    reg acknowledge_to_port = 1'b0;
    reg [31:0] read_data_to_port = 32'h0;
    reg core_reset_to_port = 1'b0;
    reg handshake_reset_to_core = 1'b0;
    reg in_reset_to_port = 1'b0;

    always @(core_request) request_to_core <= #CROSSING_DELAY core_request;
    always @(core_write) write_to_core <= #CROSSING_DELAY core_write;
    always @(core_address) address_to_core <= #CROSSING_DELAY core_address;
    always @(core_write_data) data_to_core <= #CROSSING_DELAY core_write_data;
    always @(core_acknowledge) acknowledge_to_port <= #CROSSING_DELAY core_acknowledge;
    always @(core_read_data) read_data_to_port <= #CROSSING_DELAY core_read_data;
    always @(core_reset_n) core_reset_to_port <= #CROSSING_DELAY core_reset_n;
    always @(handshake_reset_n) handshake_reset_to_core <= #CROSSING_DELAY handshake_reset_n;
    always @(handshake_in_reset) in_reset_to_port <= #CROSSING_DELAY handshake_in_reset;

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

    // Configuration-side checks, sampled at every cfg_clk edge
    int cfg_edge_number = 0;
    reg acknowledge_first = 1'b0;
    reg acknowledge_seen = 1'b0;
    reg cfg_previous_ack = 1'b0;
    reg cfg_previous_req = 1'b0;
    reg cfg_previous_reset_n = 1'b0;
    reg cfg_previous_acknowledge_seen = 1'b0;
    reg cfg_previous_core_request = 1'b0;
    reg [31:0] cfg_previous_rdata = 32'h0;
    reg [48:0] cfg_previous_held = 49'h0;
    reg [15:0] cfg_previous_address = 16'h0;
    int cfg_release_edge = -1;
    int load_edge = -1;
    int reg_ack_rise_edge = -1;

    always @(posedge cfg_clk) begin
        cfg_edge_number++;

        if (cfg_rst_n && !cfg_previous_reset_n) begin
            cfg_release_edge = cfg_edge_number;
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
        end
        if (!reg_ack && cfg_previous_ack && cfg_previous_reset_n) begin
            if (cfg_previous_req) begin
                violation("reg_ack fell while reg_req was high");
            end
            if (cfg_previous_acknowledge_seen) begin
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

        acknowledge_first <= acknowledge_to_port;
        acknowledge_seen <= acknowledge_first;

        cfg_previous_ack = reg_ack;
        cfg_previous_req = reg_req;
        cfg_previous_reset_n = cfg_rst_n;
        cfg_previous_acknowledge_seen = acknowledge_seen;
        cfg_previous_core_request = core_request;
        cfg_previous_rdata = reg_rdata;
        cfg_previous_held = {core_write, core_address, core_write_data};
        cfg_previous_address = reg_addr;
    end

    // Clock gate output may only change on a clk edge
    int gated_rises = 0;

    always @(posedge gated_clk) begin
        gated_rises++;
        if (int'($time % (2 * CLK_HALF)) != CLK_HALF) begin
            violation("gated_clk rose away from a clk rising edge");
        end
    end

    always @(negedge gated_clk) begin
        if (int'($time % (2 * CLK_HALF)) != 0) begin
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
    // register master would.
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
            if (!cfg_rst_n) begin
                reg_req <= 1'b0;
                return;
            end
            if (reg_ack) begin
                break;
            end
            if (latency > TIMEOUT) begin
                violation($sformatf("no reg_ack for address %h", address));
                reg_req <= 1'b0;
                return;
            end
        end
        read_data = reg_rdata;
        reg_req <= 1'b0;
        waited = 0;
        forever begin
            cfg_edge();
            if (!cfg_rst_n || !reg_ack) begin
                break;
            end
            waited++;
            if (waited > TIMEOUT) begin
                violation("reg_ack stuck high");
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

    // Tests
    reg [31:0] value;
    reg [31:0] count_before [1:6];
    reg [31:0] pattern [0:15];
    int latency;
    bit completed;
    int start_rises;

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
        check(load_edge == cfg_release_edge, "core access loaded on the first edge out of cfg reset");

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

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "agg_reg_tb failed");
        end
        $finish;
    end

    initial begin
        #5ms;
        violation("time limit");
        $display("%0d passed, %0d failed", passed, failed);
        $fatal(1, "agg_reg_tb did not finish");
    end

endmodule
