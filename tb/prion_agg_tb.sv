// Self-checking top-level testbench of prion_agg
`timescale 1ns/1ps

package prion_agg_tb_pkg;

  localparam int KIND_ACK       = 1;
  localparam int KIND_RESULT    = 2;
  localparam int KIND_DUPLICATE = 3;
  localparam int KIND_RESEND    = 4;
  localparam int KIND_FORWARD   = 5;
  localparam int KIND_EVICT     = 6;

  localparam logic [31:0] MINUS_ZERO    = 32'h8000_0000;
  localparam logic [31:0] CANONICAL_NAN = 32'h7fc0_0000;

  function automatic string kind_name(int kind);
    case (kind)
      KIND_ACK:       return "ack";
      KIND_RESULT:    return "result";
      KIND_DUPLICATE: return "duplicate";
      KIND_RESEND:    return "resend";
      KIND_FORWARD:   return "forward";
      KIND_EVICT:     return "evict";
      default:        return $sformatf("kind %0d", kind);
    endcase
  endfunction

  // Candidate slots
  function automatic logic [7:0] rotate_left(logic [7:0] value, int amount);
    logic [15:0] twice;
    twice = {value, value};
    return twice[15 - amount -: 8];
  endfunction

  function automatic logic [7:0] hash0(logic [3:0] job, logic [31:0] index);
    return index[7:0] ^ index[15:8] ^ index[23:16] ^ index[31:24] ^ {4'b0000, job};
  endfunction

  function automatic logic [7:0] hash1(logic [3:0] job, logic [31:0] index);
    return rotate_left(index[7:0], 1) ^ rotate_left(index[15:8], 3)
         ^ rotate_left(index[23:16], 5) ^ rotate_left(index[31:24], 7) ^ {job, 4'b0000};
  endfunction

  // Arithmetic
  function automatic logic [31:0] bf16_to_fp32(logic [15:0] value);
    if (value[14:7] == 8'h00)
      return {value[15], 31'h0};
    return {value, 16'h0};
  endfunction

  function automatic bit fp32_is_nan(logic [31:0] value);
    return value[30:23] == 8'hff && value[22:0] != 23'h0;
  endfunction

  function automatic bit fp32_is_inf(logic [31:0] value);
    return value[30:23] == 8'hff && value[22:0] == 23'h0;
  endfunction

  function automatic real fp32_to_real(logic [31:0] value);
    logic [10:0] exponent;
    if (value[30:23] == 8'h00)
      return 0.0;
    exponent = {3'b000, value[30:23]} + 11'd896;
    return $bitstoreal({value[31], exponent, value[22:0], 29'h0});
  endfunction

  // The sum is formed in binary64 and rounded again to binary32. Both
  // roundings together are still correctly rounded because 53 >= 2*24 + 2,
  // and a sum below 2^-126 is exact in binary64 before it is flushed.
  function automatic logic [31:0] fp32_add(logic [31:0] x, logic [31:0] y);
    real sum;
    logic [63:0] bits;
    int exponent;
    logic [24:0] mantissa;
    if (fp32_is_nan(x) || fp32_is_nan(y))
      return CANONICAL_NAN;
    if (fp32_is_inf(x) && fp32_is_inf(y) && x[31] != y[31])
      return CANONICAL_NAN;
    if (fp32_is_inf(x))
      return x;
    if (fp32_is_inf(y))
      return y;
    if (x[30:23] == 8'h00)
      x = {x[31], 31'h0};
    if (y[30:23] == 8'h00)
      y = {y[31], 31'h0};

    sum = fp32_to_real(x) + fp32_to_real(y);
    if (sum == 0.0)
      return (x[31] && y[31]) ? MINUS_ZERO : 32'h0;

    bits = $realtobits(sum);
    exponent = int'(bits[62:52]) - 1023;
    if (exponent < -126)
      return {bits[63], 31'h0};
    mantissa = {2'b01, bits[51:29]};
    if (bits[28] && (bits[29] || bits[27:0] != 28'h0))
      mantissa = mantissa + 25'h1;
    if (mantissa[24]) begin
      mantissa = mantissa >> 1;
      exponent = exponent + 1;
    end
    if (exponent > 127)
      return {bits[63], 8'hff, 23'h0};
    return {bits[63], 8'(exponent + 127), mantissa[22:0]};
  endfunction

  function automatic logic [15:0] fp32_to_bf16(logic [31:0] value);
    if (fp32_is_nan(value))
      return 16'h7fc0;
    if (value[15] && (value[16] || value[14:0] != 15'h0))
      return value[31:16] + 16'h1;
    return value[31:16];
  endfunction

  // Check counts and the verdict
  class scoreboard;
    int    passed;
    int    failed;
    int    limit;
    int    edge_number;
    string first_failure;
    string scenario;
    bit    concluded;

    function new(int failure_limit);
      passed = 0;
      failed = 0;
      limit = failure_limit;
      edge_number = 0;
      first_failure = "";
      scenario = "power-up";
      concluded = 1'b0;
    endfunction

    function void conclude();
      if (concluded)
        return;
      concluded = 1'b1;
      $display("%0d passed, %0d failed", passed, failed);
      if (failed == 0 && passed > 0)
        $display("BENCH PASS");
      else if (failed == 0)
        $display("BENCH FAIL nothing was checked");
      else
        $display("BENCH FAIL %s", first_failure);
      $finish;
    endfunction

    function void fail(string what);
      failed++;
      if (first_failure == "") begin
        first_failure = what;
        for (int i = what.len() - 1; i >= 0; i--)
          if (what[i] == "\n")
            first_failure = what.substr(0, i - 1);
      end
      if (failed <= 40)
        $display("MISMATCH at %0.3f ns, core edge %0d [%s]: %s", $realtime, edge_number, scenario, what);
      if (failed >= limit) begin
        $display("stopping after %0d mismatches", failed);
        conclude();
      end
    endfunction

    function void expect_equal(logic [31:0] got, logic [31:0] expected, string what);
      if (got === expected)
        passed++;
      else
        fail($sformatf("%s: expected 0x%08h, got 0x%08h", what, expected, got));
    endfunction
  endclass

  // Random values and keys, independent of the simulator's own seeding
  class stimulus;
    longint unsigned state;
    int              key_cursor;
    int              aim_cursor;

    function new(longint unsigned start);
      reseed(start);
    endfunction

    function void reseed(longint unsigned start);
      state = (start == 0) ? 64'h1 : start;
      key_cursor = 0;
      aim_cursor = 24'h10_0000;
    endfunction

    function logic [31:0] next32();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      return int'(next32() % 32'(limit));
    endfunction

    function logic [15:0] bf16(int low_exponent, int high_exponent);
      logic [7:0]  exponent;
      logic [31:0] bits;
      bits = next32();
      exponent = 8'(low_exponent + below(high_exponent - low_exponent + 1));
      return {bits[0], exponent, bits[7:1]};
    endfunction

    function logic [255:0] values();
      logic [255:0] data;
      for (int i = 0; i < 16; i++)
        data[16*i +: 16] = bf16(112, 134);
      return data;
    endfunction

    function logic [255:0] bits256();
      logic [255:0] data;
      for (int i = 0; i < 8; i++)
        data[32*i +: 32] = next32();
      return data;
    endfunction

    // A key whose candidates are the given slots. Each call takes a new
    // (b2, b3) pair, so every key returned is different.
    function logic [31:0] colliding_index(logic [3:0] job, logic [7:0] slot0, logic [7:0] slot1);
      logic [7:0]  byte1;
      logic [7:0]  byte2;
      logic [7:0]  byte3;
      logic [31:0] index;
      for (int tries = 0; tries < 65536; tries++) begin
        byte2 = key_cursor[7:0];
        byte3 = key_cursor[15:8];
        key_cursor++;
        for (int byte0 = 0; byte0 < 256; byte0++) begin
          byte1 = 8'(byte0) ^ byte2 ^ byte3 ^ {4'b0000, job} ^ slot0;
          index = {byte3, byte2, byte1, 8'(byte0)};
          if (hash1(job, index) == slot1)
            return index;
        end
      end
      $error("no key left for slots 0x%02h and 0x%02h", slot0, slot1);
      return 32'h0;
    endfunction

    // A new key whose candidate in one bank is the given slot. Its upper three
    // bytes are a serial number and byte 0 solves the hash of that bank.
    function logic [31:0] aimed_index(logic [3:0] job, int bank, logic [7:0] slot);
      logic [31:0] index;
      aim_cursor++;
      index = {aim_cursor[23:0], 8'h00};
      if (bank == 0)
        index[7:0] = slot ^ hash0(job, index);
      else
        index[7:0] = rotate_left(slot ^ hash1(job, index), 7);
      return index;
    endfunction
  endclass

  // Blocks and pauses waiting for the driver
  typedef struct {
    bit           valid;
    logic [63:0]  side;
    logic [255:0] data;
    int           want;
    int           gap;
    string        label;
  } send_request_t;

  class traffic_queue;
    send_request_t requests [$];
    stimulus       source;

    function new(stimulus random_source);
      source = random_source;
    endfunction

    function void send_data(logic [3:0] job, logic [31:0] index, int peer, bit retransmit, logic [255:0] data,
                            int want, int gap);
      logic [31:0] handle;
      handle = source.next32();
      requests.push_back('{1'b1, {handle[21:0], retransmit, 5'(peer), job, index}, data, want, gap, ""});
    endfunction

    function void send(logic [3:0] job, logic [31:0] index, int peer, bit retransmit, int want, int gap);
      send_data(job, index, peer, retransmit, source.values(), want, gap);
    endfunction

    function void pause(int cycles);
      requests.push_back('{1'b0, 64'h0, 256'h0, 0, cycles, ""});
    endfunction

    function void note(string label);
      requests.push_back('{1'b0, 64'h0, 256'h0, 0, 0, label});
    endfunction
  endclass

  // Reference model of the block, one block at a time in arrival order
  class agg_model;
    bit        active_valid [2][256];
    bit [3:0]  active_job   [2][256];
    bit [31:0] active_index [2][256];
    bit [31:0] bitmap       [2][256];
    bit [23:0] stamp        [2][256];
    bit        shadow_valid [2][256];
    bit [3:0]  shadow_job   [2][256];
    bit [31:0] shadow_index [2][256];
    bit [31:0] partial      [2][256][16];
    bit [15:0] shadow       [2][256][16];
    bit [31:0] mask         [16];
    bit [31:0] beats        [8];
    bit [23:0] count;
    int        applied;
    int        flush_after;

    function new();
      clear();
      applied = 0;
    endfunction

    function void clear();
      foreach (active_valid[b, s]) begin
        active_valid[b][s] = 1'b0;
        active_job[b][s] = 4'h0;
        active_index[b][s] = 32'h0;
        bitmap[b][s] = 32'h0;
        stamp[b][s] = 24'h0;
        shadow_valid[b][s] = 1'b0;
        shadow_job[b][s] = 4'h0;
        shadow_index[b][s] = 32'h0;
        for (int i = 0; i < 16; i++) begin
          partial[b][s][i] = 32'h0;
          shadow[b][s][i] = 16'h0;
        end
      end
      foreach (mask[j])
        mask[j] = 32'h0;
      foreach (beats[k])
        beats[k] = 32'h0;
      count = 24'h0;
      flush_after = 0;
    endfunction

    function void flush(int job);
      foreach (active_valid[b, s]) begin
        if (active_job[b][s] == 4'(job))
          active_valid[b][s] = 1'b0;
        if (shadow_job[b][s] == 4'(job))
          shadow_valid[b][s] = 1'b0;
      end
    endfunction

    function void set_mask(int job, logic [31:0] value, bit flush_now);
      mask[job] = value;
      if (value == 32'h0 && flush_now)
        flush(job);
    endfunction

    function logic [511:0] shadow_payload(int bank, logic [7:0] slot);
      logic [511:0] payload;
      payload = '0;
      for (int i = 0; i < 16; i++)
        payload[16*i +: 16] = shadow[bank][slot][i];
      return payload;
    endfunction

    function void claim_shadow(int bank, logic [7:0] here, logic [7:0] there, logic [3:0] job, logic [31:0] index);
      shadow_valid[bank][here] = 1'b1;
      shadow_job[bank][here] = job;
      shadow_index[bank][here] = index;
      if (shadow_valid[1-bank][there] && shadow_job[1-bank][there] == job && shadow_index[1-bank][there] == index)
        shadow_valid[1-bank][there] = 1'b0;
    endfunction

    function void complete(int bank, logic [7:0] here, logic [7:0] there, logic [3:0] job, logic [31:0] index);
      for (int i = 0; i < 16; i++)
        shadow[bank][here][i] = fp32_to_bf16(partial[bank][here][i]);
      claim_shadow(bank, here, there, job, index);
      active_valid[bank][here] = 1'b0;
    endfunction

    function void process(logic [255:0] data, logic [63:0] side, output logic [607:0] beat, output int kind);
      logic [31:0]  index;
      logic [3:0]   job;
      logic [4:0]   peer;
      logic         retransmit;
      logic [31:0]  own_bit;
      logic [31:0]  job_mask;
      logic [31:0]  map;
      logic [31:0]  header_index;
      logic [3:0]   header_job;
      logic [511:0] payload;
      logic [7:0]   slot [2];
      logic [23:0]  own_stamp;
      logic [23:0]  age0;
      logic [23:0]  age1;
      int           hit;
      int           found;
      int           target;
      bit           occupied;

      index = side[31:0];
      job = side[35:32];
      peer = side[40:36];
      retransmit = side[41];
      own_bit = 32'h1 << peer;
      job_mask = mask[job];
      header_index = index;
      header_job = job;
      payload = '0;
      map = 32'h0;
      kind = 0;

      if (job_mask == 32'h0 || (job_mask & own_bit) == 32'h0) begin
        kind = KIND_FORWARD;
        payload[255:0] = data;
      end else begin
        own_stamp = count;
        count = count + 24'h1;
        slot[0] = hash0(job, index);
        slot[1] = hash1(job, index);

        hit = -1;
        for (int b = 1; b >= 0; b--)
          if (active_valid[b][slot[b]] && active_job[b][slot[b]] == job && active_index[b][slot[b]] == index)
            hit = b;

        if (hit >= 0) begin
          map = bitmap[hit][slot[hit]];
          if ((map & own_bit) == 32'h0) begin
            for (int i = 0; i < 16; i++)
              partial[hit][slot[hit]][i] = fp32_add(partial[hit][slot[hit]][i], bf16_to_fp32(data[16*i +: 16]));
            map = map | own_bit;
            bitmap[hit][slot[hit]] = map;
            stamp[hit][slot[hit]] = own_stamp;
            kind = KIND_ACK;
          end else begin
            kind = KIND_DUPLICATE;
          end
          // A covered duplicate adds -0.0, which leaves every stored sum as it is
          if ((map & job_mask) == job_mask) begin
            complete(hit, slot[hit], slot[1-hit], job, index);
            kind = KIND_RESULT;
            payload = shadow_payload(hit, slot[hit]);
          end
        end else if (retransmit) begin
          found = -1;
          for (int b = 1; b >= 0; b--)
            if (shadow_valid[b][slot[b]] && shadow_job[b][slot[b]] == job && shadow_index[b][slot[b]] == index)
              found = b;
          if (found >= 0) begin
            kind = KIND_RESEND;
            payload = shadow_payload(found, slot[found]);
          end else begin
            kind = KIND_FORWARD;
            payload[255:0] = data;
          end
        end else begin
          occupied = 1'b0;
          if (!active_valid[0][slot[0]]) begin
            target = 0;
          end else if (!active_valid[1][slot[1]]) begin
            target = 1;
          end else begin
            occupied = 1'b1;
            age0 = own_stamp - stamp[0][slot[0]];
            age1 = own_stamp - stamp[1][slot[1]];
            target = (age1 > age0) ? 1 : 0;
          end

          if ((job_mask & ~own_bit) == 32'h0) begin
            for (int i = 0; i < 16; i++)
              shadow[target][slot[target]][i] = fp32_to_bf16(fp32_add(MINUS_ZERO, bf16_to_fp32(data[16*i +: 16])));
            claim_shadow(target, slot[target], slot[1-target], job, index);
            kind = KIND_RESULT;
            map = own_bit;
            payload = shadow_payload(target, slot[target]);
          end else begin
            if (occupied) begin
              kind = KIND_EVICT;
              map = bitmap[target][slot[target]];
              header_job = active_job[target][slot[target]];
              header_index = active_index[target][slot[target]];
              for (int i = 0; i < 16; i++)
                payload[32*i +: 32] = partial[target][slot[target]][i];
            end else begin
              kind = KIND_ACK;
              map = own_bit;
            end
            // An allocation drops any shadow of its own key, from an earlier round
            for (int b = 0; b < 2; b++)
              if (shadow_valid[b][slot[b]] && shadow_job[b][slot[b]] == job && shadow_index[b][slot[b]] == index)
                shadow_valid[b][slot[b]] = 1'b0;
            active_valid[target][slot[target]] = 1'b1;
            active_job[target][slot[target]] = job;
            active_index[target][slot[target]] = index;
            bitmap[target][slot[target]] = own_bit;
            stamp[target][slot[target]] = own_stamp;
            for (int i = 0; i < 16; i++)
              partial[target][slot[target]][i] = fp32_add(MINUS_ZERO, bf16_to_fp32(data[16*i +: 16]));
          end
        end
      end

      beats[kind] = beats[kind] + 32'h1;
      beat = {map, payload, 19'h0, 3'(kind), retransmit, peer, header_job, header_index};

      if (flush_after != 0) begin
        flush(flush_after - 1);
        flush_after = 0;
      end
    endfunction

    // Equal in everything a later block or read can see. Ages are compared
    // instead of stamps, because the count differs when a block counted in
    // one model was stopped by the mask in the other.
    function bit same(agg_model other);
      if (applied != other.applied)
        return 1'b0;
      foreach (mask[j])
        if (mask[j] != other.mask[j])
          return 1'b0;
      foreach (beats[k])
        if (beats[k] != other.beats[k])
          return 1'b0;
      foreach (active_valid[b, s]) begin
        if (active_valid[b][s] != other.active_valid[b][s] || shadow_valid[b][s] != other.shadow_valid[b][s])
          return 1'b0;
        if (active_valid[b][s]) begin
          if (active_job[b][s] != other.active_job[b][s] || active_index[b][s] != other.active_index[b][s])
            return 1'b0;
          if (bitmap[b][s] != other.bitmap[b][s])
            return 1'b0;
          if (24'(count - stamp[b][s]) != 24'(other.count - other.stamp[b][s]))
            return 1'b0;
          for (int i = 0; i < 16; i++)
            if (partial[b][s][i] != other.partial[b][s][i])
              return 1'b0;
        end
        if (shadow_valid[b][s]) begin
          if (shadow_job[b][s] != other.shadow_job[b][s] || shadow_index[b][s] != other.shadow_index[b][s])
            return 1'b0;
          for (int i = 0; i < 16; i++)
            if (shadow[b][s][i] != other.shadow[b][s][i])
              return 1'b0;
        end
      end
      return 1'b1;
    endfunction
  endclass

endpackage


module prion_agg_tb;

  import prion_agg_tb_pkg::*;

  localparam int  LATENCY      = 10;
  localparam real CFG_HALF_NS  = 2.0;
  localparam real CFG_DRIVE_NS = 0.4;
  localparam real CFG_SAMPLE_NS = 3.8;
  localparam int  FAILURE_LIMIT = 100;

  localparam logic [15:0] ADDRESS_ID     = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_MASK   = 16'h0100;
  localparam logic [15:0] ADDRESS_COUNT  = 16'h0200;
  localparam logic [31:0] ID_VALUE       = 32'h5041_4731;
  localparam logic [31:0] STATUS_RUNNING = 32'h0000_0800;
  localparam logic [31:0] STATUS_RESET   = 32'h0000_0801;

  // Jobs of the directed runs, named by their number of peers. All three
  // have odd parity so that their keys can share slot pairs (next_slots).
  localparam logic [3:0] JOB_FOUR  = 4'd1;
  localparam logic [3:0] JOB_ONE   = 4'd2;
  localparam logic [3:0] JOB_TWO   = 4'd4;

  // Design under test
  logic         clk;
  logic         rst_n;
  logic         blk_valid;
  logic [255:0] blk_data;
  logic [63:0]  blk_side;
  wire          beat_valid;
  wire  [607:0] beat_data;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         reg_req;
  logic         reg_wr;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic [47:0]  ts_in;
  wire  [47:0]  ts_out;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  prion_agg dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .blk_valid (blk_valid),
    .blk_data  (blk_data),
    .blk_side  (blk_side),
    .beat_valid(beat_valid),
    .beat_data (beat_data),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .reg_req   (reg_req),
    .reg_wr    (reg_wr),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .ts_in     (ts_in),
    .ts_out    (ts_out),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run settings
  string       test_name;
  int          seed;
  real         period_ns;
  real         cfg_phase_ns;
  real         watchdog_ns;
  // Set before time zero, since a gate-level run starts other variables at random
  bit          configured = 1'b0;
  bit          powered = 1'b0;
  longint unsigned timestamp_state;
  bit          timestamp_counts;
  bit          scramble_idle;
  stimulus     source = new(64'h1);

  scoreboard   board = new(FAILURE_LIMIT);

  // Core side
  typedef struct {
    int           edge_number;
    real          at;
    logic [255:0] data;
    logic [63:0]  side;
    int           want;
    string        label;
  } block_t;

  int           core_edge;
  block_t       in_flight [$];
  int           want_kind [int];
  bit           core_running;
  int           beat_check_from;
  int           model_clear_edge;
  logic [607:0] last_beat;
  bit           beat_seen;
  logic [47:0]  timestamp_expected;
  bit           timestamp_known;
  int           latency_worst;
  bit           measuring;
  int           measured_beats;
  real          first_beat_at;
  real          last_beat_at;
  int           beats_checked;
  int           undecided_beats;
  real          reset_released_at;
  real          reset_sampled_at;

  // Model candidates, one per switch point of a mask write that no beat has decided yet
  typedef struct {
    int          job;
    logic [31:0] value;
    real         opened;
    real         closed;
  } mask_window_t;

  agg_model     models [$];
  mask_window_t windows [$];
  logic [31:0]  register_mask [16];

  // Configuration side
  int           cfg_edge;
  int           cfg_check_from;
  bit           ack_sampled;
  logic [31:0]  rdata_sampled;
  bit           ack_previous;
  bit           request_previous;
  logic [31:0]  rdata_previous;
  bit           cfg_reset_previous;
  event         cfg_sampled;

  // Keys
  int           pair_counter;

  // ------------------------------------------------------------------
  // Reporting

  function automatic void pass();
    board.passed++;
  endfunction

  function automatic void fail(string what);
    board.fail(what);
  endfunction

  function automatic void conclude();
    board.conclude();
  endfunction

  function automatic void expect_equal(logic [31:0] got, logic [31:0] expected, string what);
    board.expect_equal(got, expected, what);
  endfunction

  function automatic string describe_beat(logic [607:0] beat);
    return $sformatf("%s job %0d index 0x%08h peer %0d retransmit %0d bitmap 0x%08h payload 0x%0128h",
                     kind_name(int'(beat[44:42])), beat[35:32], beat[31:0], beat[40:36], beat[41],
                     beat[607:576], beat[575:64]);
  endfunction

  // ------------------------------------------------------------------
  // Stimulus

  function automatic logic [31:0] random32();
    return source.next32();
  endfunction

  function automatic int random_below(int limit);
    return source.below(limit);
  endfunction

  function automatic logic [15:0] random_bf16(int low_exponent, int high_exponent);
    return source.bf16(low_exponent, high_exponent);
  endfunction

  function automatic logic [255:0] random_values();
    return source.values();
  endfunction

  function automatic logic [255:0] random_bits256();
    return source.bits256();
  endfunction

  function automatic logic [31:0] colliding_index(logic [3:0] job, logic [7:0] slot0, logic [7:0] slot1);
    return source.colliding_index(job, slot0, slot1);
  endfunction

  function automatic logic [31:0] aimed_index(logic [3:0] job, int bank, logic [7:0] slot);
    return source.aimed_index(job, bank, slot);
  endfunction

  // A fresh pair of slots that keys of the job can reach, distinct in each
  // bank for 256 calls. Both hashes are linear in the index bytes, and they
  // tie the even and odd bit parities of h1 to the odd and even ones of h0,
  // each flipped by the parity of the job. So only jobs of equal parity can
  // share a pair, and slot 1 has its two low bits set from slot 0.
  function automatic void next_slots(logic [3:0] job, output logic [7:0] slot0, output logic [7:0] slot1);
    int         group;
    int         rank;
    int         seen;
    logic [7:0] candidate;
    group = (pair_counter / 64) % 4;
    rank = pair_counter % 64;
    seen = 0;
    slot0 = 8'h0;
    for (int value = 0; value < 256; value++) begin
      candidate = 8'(value);
      if ({^(candidate & 8'haa), ^(candidate & 8'h55)} == 2'(group)) begin
        if (seen == rank)
          slot0 = candidate;
        seen++;
      end
    end
    slot1[7:2] = 6'(rank);
    slot1[0] = ^(slot1 & 8'h54) ^ ^(slot0 & 8'haa) ^ ^job;
    slot1[1] = ^(slot1 & 8'ha8) ^ ^(slot0 & 8'h55) ^ ^job;
    pair_counter++;
  endfunction

  // ------------------------------------------------------------------
  // Clocks and timestamp

  initial begin
    clk = 1'b0;
    wait (configured);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    wait (configured);
    #(cfg_phase_ns);
    forever #(CFG_HALF_NS) cfg_clk = ~cfg_clk;
  end

  initial begin
    wait (configured);
    forever begin
      @(posedge clk);
      #(period_ns * 0.1);
      if (timestamp_counts) begin
        timestamp_state = timestamp_state + 1;
      end else begin
        timestamp_state = timestamp_state ^ (timestamp_state << 13);
        timestamp_state = timestamp_state ^ (timestamp_state >> 7);
        timestamp_state = timestamp_state ^ (timestamp_state << 17);
      end
      ts_in = timestamp_state[47:0];
    end
  end

  initial begin
    wait (configured);
    #(watchdog_ns);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
    conclude();
  end

  // ------------------------------------------------------------------
  // Model handling

  function automatic void clear_model();
    agg_model fresh;
    fresh = new();
    fresh.applied = windows.size();
    if (windows.size() > 0 && windows[windows.size() - 1].closed > 1.0e20)
      fresh.applied = windows.size() - 1;
    models.delete();
    models.push_back(fresh);
  endfunction

  // Every variant of one candidate that the open mask write allows for this block
  function automatic void variants_of(agg_model candidate, real at, ref agg_model variants [$]);
    agg_model switched;
    agg_model flushed;
    variants.push_back(candidate);
    for (int w = candidate.applied; w < windows.size(); w++) begin
      if (at > windows[w].closed) begin
        candidate.set_mask(windows[w].job, windows[w].value, 1'b1);
        candidate.applied = w + 1;
        continue;
      end
      if (at > windows[w].opened) begin
        // Switched at this very edge: the lookup still sees the slots that a zero write drops three edges later
        switched = new candidate;
        switched.set_mask(windows[w].job, windows[w].value, 1'b0);
        switched.applied = w + 1;
        if (windows[w].value == 32'h0)
          switched.flush_after = windows[w].job + 1;
        variants.push_back(switched);
        if (windows[w].value == 32'h0) begin
          flushed = new candidate;
          flushed.set_mask(windows[w].job, 32'h0, 1'b1);
          flushed.applied = w + 1;
          variants.push_back(flushed);
        end
      end
      break;
    end
  endfunction

  function automatic void keep_distinct(ref agg_model list [$]);
    agg_model distinct [$];
    bit       repeated;
    foreach (list[i]) begin
      repeated = 1'b0;
      foreach (distinct[u])
        if (!repeated && distinct[u].same(list[i]))
          repeated = 1'b1;
      if (!repeated)
        distinct.push_back(list[i]);
    end
    list = distinct;
  endfunction

  function automatic void model_block(block_t block, logic [607:0] got, bit observed, int edge_number);
    agg_model     survivors [$];
    agg_model     variants [$];
    agg_model     fallback;
    logic [607:0] fallback_beat;
    logic [607:0] expected;
    int           kind;
    int           matched_kind;

    fallback = null;
    fallback_beat = '0;
    matched_kind = 0;
    beats_checked++;
    foreach (models[c]) begin
      variants.delete();
      variants_of(models[c], block.at, variants);
      foreach (variants[v]) begin
        variants[v].process(block.data, block.side, expected, kind);
        if (observed && expected === got) begin
          survivors.push_back(variants[v]);
          matched_kind = kind;
        end else if (fallback == null) begin
          fallback = variants[v];
          fallback_beat = expected;
        end
      end
    end

    if (survivors.size() > 0) begin
      pass();
      if (survivors.size() > 1)
        keep_distinct(survivors);
      if (survivors.size() > 1)
        undecided_beats++;
      models = survivors;
      if (block.want != 0) begin
        if (matched_kind == block.want)
          pass();
        else
          fail($sformatf("stimulus: block of edge %0d in %s was meant to give %s but gives %s",
                         block.edge_number, block.label, kind_name(block.want), kind_name(matched_kind)));
      end
    end else begin
      if (observed)
        fail($sformatf("beat at edge %0d for block of edge %0d in %s (job %0d index 0x%08h peer %0d retransmit %0d)\n    expected %s\n    got      %s",
                       edge_number, block.edge_number, block.label, block.side[35:32], block.side[31:0], block.side[40:36],
                       block.side[41], describe_beat(fallback_beat), describe_beat(got)));
      models.delete();
      models.push_back(fallback);
    end
    if (models.size() > 64)
      fail($sformatf("%0d model candidates after one mask write", models.size()));
  endfunction

  // Apply a mask value read back from the block, with no block in flight
  function automatic void force_mask(int job, logic [31:0] value);
    register_mask[job] = value;
    foreach (models[c]) begin
      models[c].mask[job] = value;
      models[c].applied = windows.size();
    end
  endfunction

  // ------------------------------------------------------------------
  // Core monitor: samples just before each rising edge of clk

  function automatic void check_beat(int edge_number);
    bit     expect_valid;
    block_t block;
    while (in_flight.size() > 0 && in_flight[0].edge_number < edge_number - LATENCY)
      void'(in_flight.pop_front());
    expect_valid = in_flight.size() > 0 && in_flight[0].edge_number == edge_number - LATENCY;

    if (beat_valid === 1'b1 && in_flight.size() > 0 && edge_number - in_flight[0].edge_number > latency_worst)
      latency_worst = edge_number - in_flight[0].edge_number;

    if (beat_valid === expect_valid)
      pass();
    else if (expect_valid)
      fail($sformatf("beat_valid low at edge %0d, the block of edge %0d is owed its beat", edge_number, in_flight[0].edge_number));
    else
      fail($sformatf("beat_valid high at edge %0d with no block owed a beat (got %s)", edge_number, describe_beat(beat_data)));

    if (expect_valid) begin
      block = in_flight.pop_front();
      model_block(block, beat_data, beat_valid === 1'b1, edge_number);
    end else if (beat_valid !== 1'b1 && beat_seen) begin
      if (beat_data === last_beat)
        pass();
      else
        fail($sformatf("beat_data changed at edge %0d while beat_valid was low\n    held %s\n    now  %s",
                       edge_number, describe_beat(last_beat), describe_beat(beat_data)));
      last_beat = beat_data;
    end

    if (beat_valid === 1'b1) begin
      last_beat = beat_data;
      beat_seen = 1'b1;
      if (measuring) begin
        if (measured_beats == 0)
          first_beat_at = $realtime;
        last_beat_at = $realtime;
        measured_beats++;
      end
    end
  endfunction

  function automatic void sample_core();
    int     edge_number;
    block_t block;
    string  lost;
    edge_number = core_edge + 1;

    if (timestamp_known) begin
      if (ts_out === timestamp_expected)
        pass();
      else
        fail($sformatf("ts_out at edge %0d: expected 0x%012h, got 0x%012h", edge_number, timestamp_expected, ts_out));
    end
    timestamp_expected = ts_in;
    timestamp_known = 1'b1;

    // scan_out is zero while scan_en is low
    if (scan_out === 16'h0000)
      pass();
    else
      fail($sformatf("scan_out at edge %0d: expected 0x0000 with scan_en low, got 0x%04h", edge_number, scan_out));

    if (beat_check_from >= 0 && edge_number >= beat_check_from)
      check_beat(edge_number);
    if (edge_number == model_clear_edge)
      clear_model();

    if (rst_n !== 1'b1) begin
      if (core_running) begin
        core_running = 1'b0;
        reset_sampled_at = $realtime + period_ns * 0.05;
        lost = "";
        while (in_flight.size() > 0 && in_flight[in_flight.size() - 1].edge_number >= edge_number - 8) begin
          block = in_flight.pop_back();
          lost = $sformatf(" %0d (index 0x%08h peer %0d)%s", block.edge_number, block.side[31:0], block.side[40:36], lost);
        end
        if (lost == "")
          $display("core reset sampled at edge %0d", edge_number);
        else
          $display("core reset sampled at edge %0d, no beat owed to the blocks of edges%s", edge_number, lost);
        model_clear_edge = edge_number + 1;
        foreach (register_mask[j])
          register_mask[j] = 32'h0;
        if (beat_check_from < 0)
          beat_check_from = edge_number + 2;
      end
      if (want_kind.exists(edge_number))
        want_kind.delete(edge_number);
    end else begin
      core_running = 1'b1;
      if (blk_valid === 1'b1) begin
        block.edge_number = edge_number;
        block.at = $realtime + period_ns * 0.05;
        block.data = blk_data;
        block.side = blk_side;
        block.want = 0;
        block.label = board.scenario;
        if (want_kind.exists(edge_number)) begin
          block.want = want_kind[edge_number];
          want_kind.delete(edge_number);
        end
        in_flight.push_back(block);
      end
    end
  endfunction

  initial begin
    wait (configured);
    forever begin
      @(posedge clk);
      core_edge++;
      board.edge_number = core_edge;
      #(period_ns * 0.95);
      sample_core();
    end
  end

  // ------------------------------------------------------------------
  // Register port monitor: samples just before each rising edge of cfg_clk

  function automatic void sample_cfg();
    int edge_number;
    edge_number = cfg_edge + 1;
    if (cfg_check_from < 0 && cfg_rst_n !== 1'b1)
      cfg_check_from = edge_number + 1;

    if (cfg_check_from >= 0 && edge_number >= cfg_check_from) begin
      if (!cfg_reset_previous) begin
        if (reg_ack === 1'b0 && reg_rdata === 32'h0)
          pass();
        else
          fail($sformatf("reg_ack %b reg_rdata 0x%08h after a configuration reset edge", reg_ack, reg_rdata));
      end else begin
        if (reg_ack === 1'b1 && !ack_previous) begin
          if (request_previous)
            pass();
          else
            fail("reg_ack rose while reg_req was low");
        end
        if (reg_ack === 1'b0 && ack_previous) begin
          if (!request_previous)
            pass();
          else
            fail("reg_ack fell while reg_req was still high");
        end
        if (!(reg_ack === 1'b1 && !ack_previous)) begin
          if (reg_rdata === rdata_previous)
            pass();
          else
            fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h without reg_ack rising", rdata_previous, reg_rdata));
        end
      end
    end

    ack_sampled = reg_ack === 1'b1;
    rdata_sampled = reg_rdata;
    ack_previous = reg_ack === 1'b1;
    rdata_previous = reg_rdata;
    request_previous = reg_req === 1'b1;
    cfg_reset_previous = cfg_rst_n === 1'b1;
  endfunction

  initial begin
    wait (configured);
    forever begin
      @(posedge cfg_clk);
      cfg_edge++;
      #(CFG_SAMPLE_NS);
      sample_cfg();
      -> cfg_sampled;
    end
  end

  // ------------------------------------------------------------------
  // Drivers

  task automatic core_step();
    @(posedge clk);
    #(period_ns * 0.1);
  endtask

  task automatic cfg_step();
    @(posedge cfg_clk);
    #(CFG_DRIVE_NS);
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      core_step();
  endtask

  task automatic drain();
    settle();
    while (in_flight.size() > 0)
      core_step();
    idle(2);
  endtask

  // Blocks and pauses are queued and driven by one process, so a test can
  // queue traffic and go on with register accesses while it runs. The queue
  // exists from time zero because the simulator may evaluate a wait
  // condition before the process that holds it has started.
  traffic_queue  traffic = new(source);
  bit            driver_busy;

  initial begin
    send_request_t request;
    wait (configured);
    forever begin
      wait (traffic.requests.size() > 0);
      driver_busy = 1'b1;
      core_step();
      while (traffic.requests.size() > 0) begin
        request = traffic.requests.pop_front();
        if (request.label != "")
          board.scenario = request.label;
        if (request.valid) begin
          if (request.gap < 2)
            fail("stimulus: blocks closer than two cycles");
          blk_valid = 1'b1;
          blk_data = request.data;
          blk_side = request.side;
          if (request.want != 0)
            want_kind[core_edge + 1] = request.want;
          core_step();
          blk_valid = 1'b0;
          if (scramble_idle) begin
            blk_data = random_bits256();
            blk_side = {random32(), random32()};
          end
          repeat (request.gap - 1)
            core_step();
        end else begin
          repeat (request.gap)
            core_step();
        end
      end
      driver_busy = 1'b0;
    end
  end

  // Queue one block, driven gap edges before the next one
  function automatic void send_data(logic [3:0] job, logic [31:0] index, int peer, bit retransmit, logic [255:0] data,
                                    int want, int gap);
    traffic.send_data(job, index, peer, retransmit, data, want, gap);
  endfunction

  function automatic void send(logic [3:0] job, logic [31:0] index, int peer, bit retransmit, int want, int gap = 3);
    traffic.send(job, index, peer, retransmit, want, gap);
  endfunction

  function automatic void pause(int cycles);
    traffic.pause(cycles);
  endfunction

  // Name the traffic queued from here on, for the messages
  function automatic void note(string label);
    traffic.note(label);
  endfunction

  task automatic settle();
    wait (traffic.requests.size() == 0 && !driver_busy);
    core_step();
  endtask

  // One four-phase access. The address and data are scrambled once the
  // request drops, since the master only holds them while it is up.
  task automatic serve_access(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                              output bit served, input int limit);
    int  waited;
    int  window;
    int  job;
    real now;
    window = -1;
    job = 0;
    cfg_step();
    reg_wr = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    if (write && address >= ADDRESS_MASK && address < ADDRESS_MASK + 16'h40 && address[1:0] == 2'b00) begin
      job = int'(address[5:2]);
      window = windows.size();
      now = $realtime;
      windows.push_back('{job, wdata, now, 2.0e30});
    end

    served = 1'b0;
    waited = 0;
    while (!served && waited < limit) begin
      @(cfg_sampled);
      if (ack_sampled)
        served = 1'b1;
      else
        waited++;
    end
    rdata = rdata_sampled;
    if (!served)
      fail($sformatf("no reg_ack within %0d cfg_clk cycles for a %s of 0x%04h", limit, write ? string'("write") : string'("read"), address));
    // reg_ack rose at the cfg_clk edge just before this sample
    if (window >= 0) begin
      windows[window].closed = $realtime - CFG_SAMPLE_NS;
      if (served)
        register_mask[job] = wdata;
    end
    if (served && write)
      expect_equal(rdata, 32'h0, $sformatf("reg_rdata after a write of 0x%04h", address));

    cfg_step();
    reg_req = 1'b0;
    reg_wr = random32() % 2 == 1;
    reg_addr = random32();
    reg_wdata = random32();
    waited = 0;
    do begin
      @(cfg_sampled);
      waited++;
    end while (ack_sampled && waited < limit);
    if (ack_sampled)
      fail($sformatf("reg_ack stayed high after reg_req fell, address 0x%04h", address));
  endtask

  // Every access goes through one master process, which keeps the simulator's
  // inlined copies of the handshake to one.
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] wdata;
    int          limit;
  } register_request_t;

  register_request_t register_requests [$];
  logic [31:0]       register_results [int];
  bit                register_served [int];
  int                register_tickets;
  int                register_finished;

  initial begin
    register_request_t request;
    logic [31:0]       rdata;
    bit                served;
    wait (configured);
    forever begin
      wait (register_requests.size() > 0);
      request = register_requests.pop_front();
      serve_access(request.write, request.address, request.wdata, rdata, served, request.limit);
      register_results[register_finished] = rdata;
      register_served[register_finished] = served;
      register_finished++;
    end
  end

  task automatic register_access(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                                 output bit served, input int limit = 60);
    int ticket;
    ticket = register_tickets;
    register_tickets++;
    register_requests.push_back('{write, address, wdata, limit});
    wait (register_finished > ticket);
    rdata = register_results[ticket];
    served = register_served[ticket];
    register_results.delete(ticket);
    register_served.delete(ticket);
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] value);
    logic [31:0] rdata;
    bit served;
    register_access(1'b1, address, value, rdata, served);
  endtask

  task automatic read_register(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] rdata;
    bit served;
    register_access(1'b0, address, 32'h0, rdata, served);
    if (served)
      expect_equal(rdata, expected, name);
  endtask

  task automatic write_mask(int job, logic [31:0] value);
    write_register(ADDRESS_MASK + 16'(4 * job), value);
  endtask

  task automatic check_counters();
    drain();
    for (int kind = KIND_ACK; kind <= KIND_EVICT; kind++)
      read_register(ADDRESS_COUNT + 16'(4 * (kind - 1)), models[0].beats[kind], $sformatf("COUNT of %s beats", kind_name(kind)));
    core_step();
  endtask

  task automatic check_masks();
    for (int j = 0; j < 16; j++)
      read_register(ADDRESS_MASK + 16'(4 * j), register_mask[j], $sformatf("JOB_MASK[%0d]", j));
    core_step();
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    idle(16);
    cfg_step();
    cfg_rst_n = 1'b1;
    core_step();
    rst_n = 1'b1;
    idle(4);
  endtask

  // ------------------------------------------------------------------
  // Run: lookup

  task automatic test_lookup();
    logic [7:0]  a;
    logic [7:0]  b;
    logic [31:0] key;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    logic [31:0] single;
    logic [31:0] young;
    logic [31:0] old;
    logic [31:0] narrow [3];

    write_mask(JOB_FOUR, 32'hf);
    write_mask(JOB_ONE, 32'h1);
    write_mask(5, 32'hf);
    core_step();

    note("mask test");
    send(4'd15, random32(), 0, 1'b0, KIND_FORWARD);
    send(4'd15, random32(), 3, 1'b1, KIND_FORWARD);
    next_slots(JOB_FOUR, a, b);
    key = colliding_index(JOB_FOUR, a, b);
    send(JOB_FOUR, key, 9, 1'b0, KIND_FORWARD);
    send(JOB_FOUR, key, 31, 1'b1, KIND_FORWARD);

    note("hit, add, complete, resend");
    send(JOB_FOUR, key, 0, 1'b0, KIND_ACK);
    send(JOB_FOUR, key, 1, 1'b0, KIND_ACK);
    send(JOB_FOUR, key, 1, 1'b0, KIND_DUPLICATE);
    send(JOB_FOUR, key, 2, 1'b1, KIND_ACK);
    send(JOB_FOUR, key, 2, 1'b1, KIND_DUPLICATE);
    send(JOB_FOUR, key, 9, 1'b0, KIND_FORWARD);
    send(JOB_FOUR, key, 3, 1'b0, KIND_RESULT);
    send(JOB_FOUR, key, 3, 1'b1, KIND_RESEND);
    send(JOB_FOUR, key, 0, 1'b1, KIND_RESEND);
    send(JOB_FOUR, key, 2, 1'b0, KIND_ACK);
    send(JOB_FOUR, key, 2, 1'b1, KIND_DUPLICATE);
    send(JOB_FOUR, colliding_index(JOB_FOUR, a, b), 1, 1'b1, KIND_FORWARD);
    send(JOB_FOUR, key, 0, 1'b0, KIND_ACK);
    send(JOB_FOUR, key, 1, 1'b0, KIND_ACK);
    send(JOB_FOUR, key, 3, 1'b0, KIND_RESULT);
    send(JOB_FOUR, key, 1, 1'b1, KIND_RESEND);

    note("allocation order and ages");
    next_slots(JOB_FOUR, a, b);
    first = colliding_index(JOB_FOUR, a, b);
    second = colliding_index(JOB_FOUR, a, b);
    third = colliding_index(JOB_FOUR, a, b);
    send(JOB_FOUR, first, 0, 1'b0, KIND_ACK);
    send(JOB_FOUR, second, 0, 1'b0, KIND_ACK);
    send(JOB_FOUR, third, 0, 1'b0, KIND_EVICT);
    send(JOB_FOUR, first, 1, 1'b0, KIND_EVICT);
    send(JOB_FOUR, second, 2, 1'b0, KIND_EVICT);
    send(JOB_FOUR, first, 2, 1'b0, KIND_ACK);
    send(JOB_FOUR, third, 1, 1'b0, KIND_EVICT);
    send(JOB_FOUR, first, 0, 1'b0, KIND_ACK);
    send(JOB_FOUR, first, 3, 1'b0, KIND_RESULT);
    send(JOB_FOUR, third, 0, 1'b0, KIND_ACK);
    send(JOB_FOUR, second, 1, 1'b0, KIND_ACK);

    // The slot protocol model's counterexample: round 2 of a key allocates, is
    // evicted, and its retransmit must not get round 1's result.
    note("allocation drops the shadow of an earlier round");
    next_slots(JOB_FOUR, a, b);
    first = colliding_index(JOB_FOUR, a, b);
    second = colliding_index(JOB_FOUR, a, b);
    third = colliding_index(JOB_FOUR, a, b);
    send(JOB_FOUR, first, 0, 1'b0, KIND_ACK);
    send(JOB_FOUR, first, 1, 1'b0, KIND_ACK);
    send(JOB_FOUR, first, 2, 1'b0, KIND_ACK);
    send(JOB_FOUR, first, 3, 1'b0, KIND_RESULT);
    send(JOB_FOUR, first, 0, 1'b0, KIND_ACK);
    send(JOB_FOUR, second, 0, 1'b0, KIND_ACK);
    send(JOB_FOUR, third, 0, 1'b0, KIND_EVICT);
    send(JOB_FOUR, first, 0, 1'b1, KIND_FORWARD);
    send(JOB_FOUR, first, 3, 1'b1, KIND_FORWARD);

    note("complete on arrival");
    next_slots(JOB_FOUR, a, b);
    single = colliding_index(JOB_ONE, a, b);
    send(JOB_ONE, single, 0, 1'b0, KIND_RESULT);
    send(JOB_ONE, single, 0, 1'b1, KIND_RESEND);
    send(JOB_ONE, single, 0, 1'b0, KIND_RESULT);
    send(JOB_ONE, single, 1, 1'b0, KIND_FORWARD);
    old = colliding_index(JOB_FOUR, a, b);
    young = colliding_index(JOB_FOUR, a, b);
    send(JOB_FOUR, old, 0, 1'b0, KIND_ACK);
    send(JOB_FOUR, young, 0, 1'b0, KIND_ACK);
    key = colliding_index(JOB_ONE, a, b);
    send(JOB_ONE, key, 0, 1'b0, KIND_RESULT);
    send(JOB_ONE, key, 0, 1'b1, KIND_RESEND);
    send(JOB_ONE, single, 0, 1'b1, KIND_FORWARD);
    send(JOB_FOUR, old, 1, 1'b0, KIND_ACK);
    single = colliding_index(JOB_ONE, a, b);
    send(JOB_ONE, single, 0, 1'b0, KIND_RESULT);
    send(JOB_ONE, single, 0, 1'b1, KIND_RESEND);
    send(JOB_ONE, key, 0, 1'b1, KIND_RESEND);
    send(JOB_FOUR, old, 2, 1'b0, KIND_ACK);
    send(JOB_FOUR, young, 1, 1'b0, KIND_ACK);
    send(JOB_FOUR, young, 2, 1'b0, KIND_ACK);
    send(JOB_FOUR, young, 3, 1'b0, KIND_RESULT);
    send(JOB_ONE, single, 0, 1'b1, KIND_FORWARD);
    send(JOB_FOUR, old, 3, 1'b0, KIND_RESULT);
    send(JOB_ONE, key, 0, 1'b1, KIND_FORWARD);
    send(JOB_FOUR, young, 0, 1'b1, KIND_RESEND);
    send(JOB_FOUR, old, 0, 1'b1, KIND_RESEND);

    note("retransmit of a key with no shadow");
    send(JOB_FOUR, colliding_index(JOB_FOUR, a, b), 2, 1'b1, KIND_FORWARD);
    send(JOB_FOUR, random32(), 0, 1'b1, KIND_FORWARD);

    note("covered duplicate after narrowing");
    for (int n = 0; n < 3; n++) begin
      next_slots(4'd5, a, b);
      narrow[n] = colliding_index(4'd5, a, b);
    end
    send(4'd5, narrow[0], 0, 1'b0, KIND_ACK);
    send(4'd5, narrow[0], 1, 1'b0, KIND_ACK);
    send(4'd5, narrow[1], 0, 1'b0, KIND_ACK);
    send(4'd5, narrow[1], 2, 1'b0, KIND_ACK);
    send(4'd5, narrow[2], 0, 1'b0, KIND_ACK);
    drain();
    write_mask(5, 32'h3);
    core_step();
    send(4'd5, narrow[0], 0, 1'b0, KIND_RESULT);
    send(4'd5, narrow[0], 1, 1'b1, KIND_RESEND);
    send(4'd5, narrow[1], 2, 1'b0, KIND_FORWARD);
    send(4'd5, narrow[1], 1, 1'b0, KIND_RESULT);
    send(4'd5, narrow[2], 0, 1'b0, KIND_DUPLICATE);
    send(4'd5, narrow[2], 0, 1'b1, KIND_DUPLICATE);
    send(4'd5, narrow[2], 1, 1'b0, KIND_RESULT);
    send(4'd5, narrow[2], 0, 1'b0, KIND_ACK);

    check_counters();
    check_masks();
  endtask

  // ------------------------------------------------------------------
  // Run: hazards

  localparam int FIRST_ALLOCATE     = 0;
  localparam int FIRST_ADD          = 1;
  localparam int FIRST_EVICT        = 2;
  localparam int FIRST_COMPLETE     = 3;
  localparam int FIRST_DUPLICATE    = 4;
  localparam int FIRST_RESEND       = 5;
  localparam int FIRST_FORWARD      = 6;
  localparam int FIRST_ARRIVAL      = 7;
  localparam int FIRST_ARRIVAL_FREE = 8;
  // An add stamps its slot, so at d = 2 and 3 an eviction always takes the
  // other candidate. The slot just added to can only be evicted once the
  // other candidate has been refreshed in between, which needs d >= 4.
  localparam int FIRST_REFRESHED    = 9;

  localparam int SECOND_ADD       = 0;
  localparam int SECOND_COMPLETE  = 1;
  localparam int SECOND_DUPLICATE = 2;
  localparam int SECOND_RESEND    = 3;
  localparam int SECOND_EVICT     = 4;
  localparam int SECOND_ALLOCATE  = 5;
  localparam int SECOND_FORWARD   = 6;
  localparam int SECOND_ARRIVAL   = 7;

  function automatic string first_name(int first);
    case (first)
      FIRST_ALLOCATE:     return "allocate";
      FIRST_ADD:          return "add";
      FIRST_EVICT:        return "evict";
      FIRST_COMPLETE:     return "complete";
      FIRST_DUPLICATE:    return "duplicate";
      FIRST_RESEND:       return "resend";
      FIRST_FORWARD:      return "forward";
      FIRST_ARRIVAL:      return "complete on arrival, both occupied";
      FIRST_ARRIVAL_FREE: return "complete on arrival, free slot";
      default:            return "add, then the other candidate refreshed";
    endcase
  endfunction

  function automatic string second_name(int second);
    case (second)
      SECOND_ADD:       return "add";
      SECOND_COMPLETE:  return "complete";
      SECOND_DUPLICATE: return "duplicate";
      SECOND_RESEND:    return "resend";
      SECOND_EVICT:     return "evict";
      SECOND_ALLOCATE:  return "allocate";
      SECOND_FORWARD:   return "forward";
      default:          return "complete on arrival";
    endcase
  endfunction

  // Which second kinds follow each first kind on the same slot
  function automatic bit pair_exists(int first, int second, int gap);
    case (first)
      FIRST_ALLOCATE, FIRST_ADD, FIRST_DUPLICATE, FIRST_FORWARD:
        return second inside {SECOND_ADD, SECOND_COMPLETE, SECOND_DUPLICATE, SECOND_RESEND, SECOND_EVICT, SECOND_FORWARD};
      FIRST_EVICT:
        return second inside {SECOND_ADD, SECOND_COMPLETE, SECOND_DUPLICATE, SECOND_RESEND, SECOND_EVICT, SECOND_ALLOCATE, SECOND_FORWARD};
      FIRST_COMPLETE, FIRST_RESEND:
        return second inside {SECOND_RESEND, SECOND_ALLOCATE, SECOND_ADD, SECOND_ARRIVAL, SECOND_FORWARD};
      FIRST_ARRIVAL:
        return second inside {SECOND_ADD, SECOND_COMPLETE, SECOND_DUPLICATE, SECOND_RESEND, SECOND_EVICT, SECOND_FORWARD};
      FIRST_ARRIVAL_FREE:
        return second inside {SECOND_ALLOCATE, SECOND_RESEND, SECOND_FORWARD};
      default:
        return second == SECOND_EVICT && gap >= 4;
    endcase
  endfunction

  // The slot under test is S, in the given bank. Every key of a case shares
  // the same two candidates, and bank 1 is reached by first holding bank 0
  // with a blocker.
  function automatic void hazard_case(int first, int second, int gap, int bank);
    logic [7:0]  a;
    logic [7:0]  b;
    logic [3:0]  job;
    logic [31:0] key;
    logic [31:0] blocker;
    logic [31:0] other;
    logic [31:0] retired;
    logic [31:0] single;
    logic [31:0] newcomer;
    logic [31:0] occupant;
    int          peers;
    int          repeated;

    note($sformatf("hazard %s then %s, d = %0d, bank %0d", first_name(first), second_name(second), gap, bank));
    next_slots(JOB_FOUR, a, b);
    job = JOB_FOUR;
    if (second == SECOND_COMPLETE && first inside {FIRST_ALLOCATE, FIRST_EVICT, FIRST_ARRIVAL})
      job = JOB_TWO;
    if (first inside {FIRST_COMPLETE, FIRST_RESEND})
      job = JOB_TWO;
    key = colliding_index(job, a, b);
    blocker = colliding_index(JOB_FOUR, a, b);
    other = colliding_index(JOB_FOUR, a, b);
    retired = colliding_index(JOB_TWO, a, b);
    single = colliding_index(JOB_ONE, a, b);
    newcomer = colliding_index(JOB_FOUR, a, b);
    occupant = colliding_index(JOB_FOUR, a, b);

    // Blocker in bank 0, then the shadow of a retired key in S
    if (bank == 1)
      send(JOB_FOUR, blocker, 0, 1'b0, KIND_ACK);
    send(JOB_TWO, retired, 0, 1'b0, KIND_ACK);
    if (bank == 0 && first == FIRST_ALLOCATE && second == SECOND_EVICT)
      send(JOB_FOUR, other, 0, 1'b0, KIND_ACK);
    send(JOB_TWO, retired, 1, 1'b0, KIND_RESULT);

    // Slot state before the first block
    peers = 0;
    repeated = 0;
    case (first)
      FIRST_ADD, FIRST_DUPLICATE, FIRST_FORWARD, FIRST_REFRESHED: begin
        peers = (second == SECOND_COMPLETE) ? 2 : 1;
        if (first == FIRST_DUPLICATE || (first == FIRST_FORWARD && second == SECOND_COMPLETE))
          peers = peers + 1;
        for (int p = 0; p < peers; p++)
          send(job, key, p, 1'b0, KIND_ACK);
        if (second == SECOND_EVICT || first == FIRST_REFRESHED) begin
          if (bank == 0)
            send(JOB_FOUR, other, 0, 1'b0, KIND_ACK);
          else
            send(JOB_FOUR, blocker, 1, 1'b0, KIND_ACK);
        end
      end
      FIRST_EVICT: begin
        send(JOB_FOUR, occupant, 0, 1'b0, KIND_ACK);
        if (bank == 0)
          send(JOB_FOUR, other, 0, 1'b0, KIND_ACK);
        else
          send(JOB_FOUR, blocker, 1, 1'b0, KIND_ACK);
      end
      FIRST_COMPLETE: begin
        send(job, key, 0, 1'b0, KIND_ACK);
        peers = 1;
      end
      FIRST_RESEND: begin
        send(job, key, 0, 1'b0, KIND_ACK);
        send(job, key, 1, 1'b0, KIND_RESULT);
      end
      FIRST_ARRIVAL: begin
        send(job, key, 0, 1'b0, KIND_ACK);
        peers = 1;
        if (bank == 0)
          send(JOB_FOUR, other, 0, 1'b0, KIND_ACK);
        else
          send(JOB_FOUR, blocker, 1, 1'b0, KIND_ACK);
      end
      default: ;
    endcase
    pause(6);

    // First block, then the second exactly gap edges later
    case (first)
      FIRST_ALLOCATE: begin
        send(job, key, 0, 1'b0, KIND_ACK, gap);
        peers = 1;
      end
      FIRST_ADD: begin
        send(job, key, peers, 1'b0, KIND_ACK, gap);
        repeated = peers;
        peers = peers + 1;
      end
      FIRST_REFRESHED: begin
        send(job, key, peers, 1'b0, KIND_ACK, 2);
        peers = peers + 1;
        if (bank == 0)
          send(JOB_FOUR, other, 1, 1'b0, KIND_ACK, gap - 2);
        else
          send(JOB_FOUR, blocker, 2, 1'b0, KIND_ACK, gap - 2);
      end
      FIRST_EVICT: begin
        send(job, key, 0, 1'b0, KIND_EVICT, gap);
        peers = 1;
      end
      FIRST_COMPLETE:     send(job, key, 1, 1'b0, KIND_RESULT, gap);
      FIRST_DUPLICATE:    send(job, key, 0, 1'b0, KIND_DUPLICATE, gap);
      FIRST_RESEND:       send(job, key, 0, 1'b1, KIND_RESEND, gap);
      FIRST_FORWARD:      send(job, key, 7, 1'b0, KIND_FORWARD, gap);
      FIRST_ARRIVAL:      send(JOB_ONE, single, 0, 1'b0, KIND_RESULT, gap);
      FIRST_ARRIVAL_FREE: send(JOB_ONE, single, 0, 1'b0, KIND_RESULT, gap);
      default: ;
    endcase

    case (second)
      SECOND_ADD: begin
        if (first inside {FIRST_COMPLETE, FIRST_RESEND})
          send(JOB_FOUR, newcomer, 0, 1'b0, KIND_ACK);
        else
          send(job, key, peers, 1'b0, KIND_ACK);
      end
      SECOND_COMPLETE:  send(job, key, job == JOB_TWO ? 1 : 3, 1'b0, KIND_RESULT);
      SECOND_DUPLICATE: send(job, key, repeated, 1'b0, KIND_DUPLICATE);
      SECOND_RESEND: begin
        if (first inside {FIRST_COMPLETE, FIRST_RESEND})
          send(job, key, 1, 1'b1, KIND_RESEND);
        else if (first inside {FIRST_ARRIVAL, FIRST_ARRIVAL_FREE})
          send(JOB_ONE, single, 0, 1'b1, KIND_RESEND);
        else
          send(JOB_TWO, retired, 0, 1'b1, KIND_RESEND);
      end
      SECOND_EVICT:     send(JOB_FOUR, newcomer, 0, 1'b0, KIND_EVICT);
      SECOND_ALLOCATE: begin
        if (first == FIRST_EVICT)
          send(JOB_FOUR, occupant, 1, 1'b0, KIND_EVICT);
        else if (first == FIRST_ARRIVAL_FREE)
          send(JOB_FOUR, newcomer, 0, 1'b0, KIND_ACK);
        else
          send(job, key, 0, 1'b0, KIND_ACK);
      end
      SECOND_FORWARD: begin
        if (first == FIRST_ARRIVAL || first == FIRST_ARRIVAL_FREE)
          send(JOB_TWO, retired, 1, 1'b1, KIND_FORWARD);
        else if (first inside {FIRST_COMPLETE, FIRST_RESEND})
          send(job, key, 5, 1'b0, KIND_FORWARD);
        else
          send(job, key, 6, 1'b0, KIND_FORWARD);
      end
      default:          send(JOB_ONE, single, 0, 1'b0, KIND_RESULT);
    endcase
    pause(8);
  endfunction

  task automatic flush_hazard_jobs();
    drain();
    write_mask(JOB_FOUR, 32'h0);
    write_mask(JOB_ONE, 32'h0);
    write_mask(JOB_TWO, 32'h0);
    write_mask(JOB_FOUR, 32'hf);
    write_mask(JOB_ONE, 32'h1);
    write_mask(JOB_TWO, 32'h3);
    core_step();
  endtask

  task automatic test_hazards();
    write_mask(JOB_FOUR, 32'hf);
    write_mask(JOB_ONE, 32'h1);
    write_mask(JOB_TWO, 32'h3);
    core_step();
    for (int gap = 2; gap <= 5; gap++)
      for (int bank = 0; bank < 2; bank++)
        for (int first = FIRST_ALLOCATE; first <= FIRST_REFRESHED; first++)
          for (int second = SECOND_ADD; second <= SECOND_ARRIVAL; second++)
            if (pair_exists(first, second, gap)) begin
              if (pair_counter % 256 == 0 && pair_counter > 0)
                flush_hazard_jobs();
              hazard_case(first, second, gap, bank);
            end
    note("hazards done");
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Run: core reset

  // Full-rate traffic over a small set of keys, with the core reset asserted
  // from cycle low_at to cycle high_at. Blocks go out on cycles of the given
  // parity and on the cycle that releases the reset.
  task automatic traffic_with_reset(int cycles, int low_at, int high_at, int parity, logic [31:0] keys [8]);
    int last_sent;
    int slot;
    last_sent = -10;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle == low_at)
        rst_n = 1'b0;
      if (cycle == high_at) begin
        rst_n = 1'b1;
        reset_released_at = $realtime;
      end
      if ((cycle % 2 == parity || cycle == high_at) && cycle - last_sent >= 2) begin
        slot = random_below(8);
        blk_valid = 1'b1;
        blk_data = random_values();
        blk_side = {22'(random32()), 1'b0, 5'(random_below(4)), slot < 6 ? JOB_FOUR : JOB_TWO, keys[slot]};
        last_sent = cycle;
      end else begin
        blk_valid = 1'b0;
        blk_data = random_bits256();
        blk_side = {random32(), random32()};
      end
      core_step();
    end
    blk_valid = 1'b0;
  endtask

  task automatic test_reset_core();
    logic [31:0] keys [8];
    logic [31:0] finished;
    logic [31:0] rdata;
    bit          served;
    real         released_at;
    real         acknowledged_at;

    write_mask(JOB_FOUR, 32'hf);
    write_mask(JOB_TWO, 32'h3);
    core_step();
    for (int k = 0; k < 8; k++)
      keys[k] = random32();

    note("table before the reset");
    for (int k = 0; k < 6; k++)
      send(JOB_FOUR, keys[k], 0, 1'b0, KIND_ACK);
    finished = random32();
    send(JOB_TWO, finished, 0, 1'b0, KIND_ACK);
    send(JOB_TWO, finished, 1, 1'b0, KIND_RESULT);
    send(JOB_TWO, finished, 1, 1'b1, KIND_RESEND);
    settle();

    note("core reset in full-rate traffic, register access waiting");
    released_at = 0.0;
    acknowledged_at = 0.0;
    fork
      begin
        traffic_with_reset(50, 21, 1000, 0, keys);
        traffic_with_reset(90, 1000, 60, 0, keys);
        released_at = reset_released_at;
        traffic_with_reset(40, 1000, 1000, 0, keys);
      end
      begin
        wait (!core_running);
        repeat (3)
          cfg_step();
        read_register(ADDRESS_STATUS, STATUS_RESET, "STATUS during a core reset");
        register_access(1'b1, ADDRESS_MASK + 16'(4 * 12), 32'h3, rdata, served, 200);
        acknowledged_at = windows[windows.size() - 1].closed;
      end
    join
    if (acknowledged_at > released_at && released_at > 0.0)
      pass();
    else
      fail("a JOB_MASK write was acknowledged while the core was in reset");
    drain();

    note("registers after the core reset");
    read_register(ADDRESS_STATUS, STATUS_RUNNING, "STATUS after a core reset");
    check_masks();
    check_counters();

    note("table after the core reset");
    write_mask(JOB_FOUR, 32'hf);
    write_mask(JOB_TWO, 32'h3);
    core_step();
    for (int k = 0; k < 6; k++)
      send(JOB_FOUR, keys[k], 1, 1'b0, KIND_ACK);
    send(JOB_TWO, finished, 1, 1'b1, KIND_FORWARD);
    send(JOB_TWO, keys[6], 1, 1'b0, KIND_ACK);
    send(JOB_TWO, keys[6], 0, 1'b0, KIND_RESULT);
    settle();

    note("one-cycle core reset, odd phase");
    traffic_with_reset(40, 25, 26, 0, keys);
    drain();
    check_masks();
    write_mask(JOB_FOUR, 32'hf);
    write_mask(JOB_TWO, 32'h3);
    core_step();

    note("two-cycle core reset, block on the reset edge");
    traffic_with_reset(40, 20, 22, 0, keys);
    drain();
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Run: configuration reset

  task automatic raise_request(bit write, logic [15:0] address, logic [31:0] wdata);
    reg_wr = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
  endtask

  // Finish an access whose request is already up
  task automatic complete_request(logic [31:0] expected, string name);
    int waited;
    waited = 0;
    while (!ack_sampled && waited < 60) begin
      @(cfg_sampled);
      waited++;
    end
    if (ack_sampled)
      expect_equal(rdata_sampled, expected, name);
    else
      fail($sformatf("no reg_ack for %s", name));
    cfg_step();
    reg_req = 1'b0;
    do @(cfg_sampled); while (ack_sampled);
  endtask

  task automatic configuration_reset(int cycles);
    cfg_step();
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (cycles)
      cfg_step();
  endtask

  task automatic test_reset_cfg();
    logic [31:0] keys [8];
    real         opened;

    write_mask(JOB_FOUR, 32'hf);
    write_mask(JOB_TWO, 32'h3);
    core_step();
    for (int k = 0; k < 8; k++)
      keys[k] = random32();
    for (int n = 0; n < 300; n++)
      send(n % 3 == 0 ? JOB_TWO : JOB_FOUR, keys[random_below(8)], random_below(4), random_below(8) == 0, 0, 2 + random_below(2));

    board.scenario = "configuration reset during a core register read";
    cfg_step();
    raise_request(1'b0, ADDRESS_COUNT, 32'h0);
    repeat (2)
      cfg_step();
    configuration_reset(3);
    cfg_rst_n = 1'b1;
    raise_request(1'b0, ADDRESS_MASK + 16'(4 * JOB_FOUR), 32'h0);
    complete_request(32'hf, "JOB_MASK read on the first edge after a configuration reset");

    board.scenario = "configuration reset while reg_ack is high";
    cfg_step();
    raise_request(1'b0, ADDRESS_ID, 32'h0);
    do @(cfg_sampled); while (!ack_sampled);
    configuration_reset(2);
    cfg_rst_n = 1'b1;
    raise_request(1'b0, ADDRESS_STATUS, 32'h0);
    complete_request(STATUS_RUNNING, "STATUS read on the first edge after a configuration reset");

    board.scenario = "configuration reset during a mask write of the same value";
    cfg_step();
    raise_request(1'b1, ADDRESS_MASK + 16'(4 * JOB_TWO), 32'h3);
    configuration_reset(4);
    cfg_rst_n = 1'b1;
    raise_request(1'b0, ADDRESS_ID, 32'h0);
    complete_request(ID_VALUE, "ID read on the first edge after a configuration reset");

    board.scenario = "configuration reset while idle, mask write on the first edge";
    configuration_reset(2);
    opened = $realtime;
    windows.push_back('{int'(JOB_TWO), 32'h7, opened, 2.0e30});
    cfg_rst_n = 1'b1;
    raise_request(1'b1, ADDRESS_MASK + 16'(4 * JOB_TWO), 32'h7);
    complete_request(32'h0, "JOB_MASK write on the first edge after a configuration reset");
    windows[windows.size() - 1].closed = $realtime;
    register_mask[JOB_TWO] = 32'h7;

    board.scenario = "request held through a configuration reset";
    configuration_reset(1);
    raise_request(1'b0, ADDRESS_MASK + 16'(4 * JOB_FOUR), 32'h0);
    repeat (3)
      cfg_step();
    cfg_rst_n = 1'b1;
    complete_request(32'hf, "JOB_MASK read held through a configuration reset");

    board.scenario = "unaligned core address on the first edge after a configuration reset";
    configuration_reset(2);
    cfg_rst_n = 1'b1;
    raise_request(1'b0, ADDRESS_MASK + 16'(4 * JOB_FOUR + 2), 32'h0);
    complete_request(32'h0, "unaligned JOB_MASK address after a configuration reset");

    board.scenario = "registers after configuration resets";
    read_register(ADDRESS_MASK + 16'(4 * JOB_FOUR), 32'hf, "JOB_MASK kept through configuration resets");
    read_register(ADDRESS_ID, ID_VALUE, "ID");
    settle();
    note("configuration reset done");
    check_counters();
    check_masks();
  endtask

  // ------------------------------------------------------------------
  // Run: registers

  task automatic test_registers();
    logic [31:0] pattern;
    logic [31:0] key;
    logic [7:0]  a;
    logic [7:0]  b;
    logic [31:0] first;
    logic [31:0] second;
    logic [15:0] unmapped [16];

    note("identification and status");
    read_register(ADDRESS_ID, ID_VALUE, "ID");
    read_register(ADDRESS_STATUS, STATUS_RUNNING, "STATUS");
    write_register(ADDRESS_ID, 32'hffff_ffff);
    write_register(ADDRESS_STATUS, 32'hffff_ffff);
    read_register(ADDRESS_ID, ID_VALUE, "ID after a write");
    read_register(ADDRESS_STATUS, STATUS_RUNNING, "STATUS after a write");

    note("job masks");
    for (int j = 0; j < 16; j++)
      write_mask(j, (32'h1 << j) | (32'h8000_0000 >> (2 * j)) | (32'h1 << (j + 16)));
    check_masks();
    for (int j = 15; j >= 0; j--)
      write_mask(j, ~((32'h1 << j) ^ random32()));
    check_masks();
    for (int j = 0; j < 16; j++)
      write_mask(j, random32() | 32'h1);
    check_masks();

    note("unmapped addresses");
    unmapped = '{16'h0008, 16'h00fc, 16'h0002, 16'h0080, 16'h0140, 16'h01fc,
                 16'h0218, 16'h0300, 16'h0103, 16'h1000, 16'h8104, 16'hfffc,
                 16'h0102, 16'h0106, 16'h013e, 16'h0202};
    foreach (unmapped[u]) begin
      write_register(unmapped[u], 32'ha5a5_5a5a);
      read_register(unmapped[u], 32'h0, $sformatf("unmapped address 0x%04h", unmapped[u]));
    end
    read_register(ADDRESS_ID, ID_VALUE, "ID after writes to unmapped addresses");
    check_masks();

    note("counters after a known mix");
    write_mask(JOB_FOUR, 32'hf);
    write_mask(JOB_ONE, 32'h1);
    write_mask(4'd15, 32'h0);
    for (int kind = KIND_ACK; kind <= KIND_EVICT; kind++)
      write_register(ADDRESS_COUNT + 16'(4 * (kind - 1)), 32'hffff_ff00);
    core_step();
    next_slots(JOB_FOUR, a, b);
    key = colliding_index(JOB_FOUR, a, b);
    first = colliding_index(JOB_FOUR, a, b);
    second = colliding_index(JOB_FOUR, a, b);
    send(JOB_FOUR, key, 0, 1'b0, KIND_ACK);
    send(JOB_FOUR, key, 1, 1'b0, KIND_ACK);
    send(JOB_FOUR, key, 1, 1'b0, KIND_DUPLICATE);
    send(JOB_FOUR, key, 2, 1'b0, KIND_ACK);
    send(JOB_FOUR, key, 3, 1'b0, KIND_RESULT);
    send(JOB_FOUR, key, 3, 1'b1, KIND_RESEND);
    send(JOB_FOUR, key, 2, 1'b1, KIND_RESEND);
    send(JOB_ONE, random32(), 0, 1'b0, KIND_RESULT);
    send(4'd15, random32(), 0, 1'b0, KIND_FORWARD);
    send(JOB_FOUR, random32(), 12, 1'b0, KIND_FORWARD);
    send(JOB_FOUR, random32(), 1, 1'b1, KIND_FORWARD);
    send(JOB_FOUR, first, 0, 1'b0, KIND_ACK);
    send(JOB_FOUR, second, 0, 1'b0, KIND_ACK);
    send(JOB_FOUR, key, 0, 1'b0, KIND_EVICT);
    send(JOB_FOUR, second, 0, 1'b0, KIND_DUPLICATE);
    send(JOB_FOUR, first, 1, 1'b0, KIND_EVICT);
    drain();
    pattern = {models[0].beats[KIND_EVICT][3:0], models[0].beats[KIND_FORWARD][3:0], models[0].beats[KIND_RESEND][3:0],
               models[0].beats[KIND_DUPLICATE][3:0], models[0].beats[KIND_RESULT][3:0], models[0].beats[KIND_ACK][3:0]};
    expect_equal(pattern, 32'h0023_2225, "stimulus: beats of the counter mix, one hex digit per kind");
    check_counters();

    note("unaligned counter addresses");
    for (int kind = KIND_ACK; kind <= KIND_EVICT; kind++)
      for (int offset = 1; offset < 4; offset++)
        read_register(ADDRESS_COUNT + 16'(4 * (kind - 1) + offset), 32'h0,
                      $sformatf("unaligned address 0x%04h", ADDRESS_COUNT + 16'(4 * (kind - 1) + offset)));
    check_masks();
  endtask

  // ------------------------------------------------------------------
  // Run: masks

  task automatic pulse_core_reset();
    drain();
    rst_n = 1'b0;
    idle(4);
    rst_n = 1'b1;
    idle(2);
  endtask

  // A zero write lands its clear at w + 3, after the block sampled at w + 1
  // has read its valid bits. That block must still miss the flushed job and
  // see everything of a job that differs from it in one bit. We cannot tell
  // w from the ports, so each write starts at the same point of the 20 ns in
  // which both clocks repeat, and is made twice with the probes at full rate
  // on either parity. One of the two has a probe at w + 1.
  task automatic late_flush_probes();
    int          flushed [8];
    int          neighbour [8];
    logic [31:0] kept [8];
    logic [7:0]  slot;

    note("late flush against lookups of a neighbouring job");
    pulse_core_reset();
    flushed = '{9, 9, 9, 9, 6, 6, 6, 6};
    neighbour = '{8, 11, 13, 1, 7, 4, 2, 14};
    foreach (neighbour[n])
      write_mask(neighbour[n], 32'h3);
    core_step();

    // Shadow of each neighbour in bank 0
    foreach (neighbour[n]) begin
      slot = 8'(16 * n + 5);
      kept[n] = aimed_index(4'(neighbour[n]), 0, slot);
      send(4'(neighbour[n]), kept[n], 0, 1'b0, KIND_ACK, 2);
      send(4'(neighbour[n]), kept[n], 1, 1'b0, KIND_RESULT, 2);
    end

    foreach (neighbour[n])
      for (int parity = 0; parity < 2; parity++) begin
        slot = 8'(16 * n + 5);
        write_mask(flushed[n], 32'h7);
        core_step();
        while (core_edge % 16 != 0)
          core_step();
        send(4'(flushed[n]), aimed_index(4'(flushed[n]), 0, slot), 0, 1'b0, KIND_ACK, 2 + parity);
        for (int b = 0; b < 30; b++)
          send(4'(neighbour[n]), kept[n], b % 2, 1'b1, KIND_RESEND, 2);
        repeat (3)
          cfg_step();
        write_mask(flushed[n], 32'h0);
        settle();
      end
    drain();
  endtask

  // Job 5 fills every slot and shadow of both banks, with jobs 12 and 13
  // passing through the same slots in between. A zero write must then drop
  // all of job 5 and nothing else.
  task automatic flush_full_table();
    localparam logic [3:0] JOB_FULL = 4'd5;
    localparam logic [3:0] JOB_ARRIVAL = 4'd12;
    localparam logic [3:0] JOB_OTHER = 4'd13;
    logic [31:0] completed [2][256];
    logic [31:0] open_keys [2][256];
    logic [31:0] arrivals [4];
    logic [31:0] occupants [4];
    logic [31:0] key;

    note("zero write ends a job that fills both banks");
    pulse_core_reset();
    write_mask(JOB_FULL, 32'h3);
    write_mask(JOB_ARRIVAL, 32'h1);
    write_mask(JOB_OTHER, 32'h3);
    core_step();

    // Bank 0 first, then bank 1 behind it
    for (int s = 0; s < 256; s++) begin
      completed[0][s] = aimed_index(JOB_FULL, 0, 8'(s));
      open_keys[0][s] = aimed_index(JOB_FULL, 0, 8'(s));
      send(JOB_FULL, completed[0][s], 0, 1'b0, KIND_ACK, 2);
      send(JOB_FULL, completed[0][s], 1, 1'b0, KIND_RESULT, 2);
      send(JOB_FULL, open_keys[0][s], 0, 1'b0, KIND_ACK, 2);
    end
    for (int s = 0; s < 256; s++) begin
      completed[1][s] = aimed_index(JOB_FULL, 1, 8'(s));
      open_keys[1][s] = aimed_index(JOB_FULL, 1, 8'(s));
      send(JOB_FULL, completed[1][s], 0, 1'b0, KIND_ACK, 2);
      send(JOB_FULL, completed[1][s], 1, 1'b0, KIND_RESULT, 2);
      send(JOB_FULL, open_keys[1][s], 0, 1'b0, KIND_ACK, 2);

      // Other jobs use bank 1 slots just ahead, and job 5 takes them back
      if (s % 8 == 7 && s < 248) begin
        send(JOB_ARRIVAL, aimed_index(JOB_ARRIVAL, 1, 8'(s + 3)), 0, 1'b0, KIND_RESULT, 2);
        key = aimed_index(JOB_OTHER, 1, 8'(s + 5));
        send(JOB_OTHER, key, 0, 1'b0, KIND_ACK, 2);
        send(JOB_OTHER, key, 1, 1'b0, KIND_RESULT, 2);
      end
    end

    // Entries of other jobs in bank 0 slots 0 to 7, over the older candidate
    for (int n = 0; n < 4; n++) begin
      arrivals[n] = aimed_index(JOB_ARRIVAL, 0, 8'(n));
      send(JOB_ARRIVAL, arrivals[n], 0, 1'b0, KIND_RESULT, 2);
      occupants[n] = aimed_index(JOB_OTHER, 0, 8'(n + 4));
      send(JOB_OTHER, occupants[n], 0, 1'b0, KIND_EVICT, 2);
    end

    note("full table before the zero write");
    for (int b = 0; b < 2; b++)
      for (int s = 0; s < 256; s++) begin
        send(JOB_FULL, completed[b][s], 0, 1'b1, (b == 0 && s < 4) ? KIND_FORWARD : KIND_RESEND, 2);
        send(JOB_FULL, open_keys[b][s], 0, 1'b1, (b == 0 && s >= 4 && s < 8) ? KIND_FORWARD : KIND_DUPLICATE, 2);
      end
    // The last lookups before the write are of other jobs
    for (int n = 0; n < 4; n++) begin
      send(JOB_OTHER, occupants[n], 0, 1'b1, KIND_DUPLICATE, 2);
      send(JOB_ARRIVAL, arrivals[n], 0, 1'b1, KIND_RESEND, 2);
    end
    drain();
    write_mask(JOB_FULL, 32'h0);
    core_step();

    note("full table after the zero write");
    for (int n = 0; n < 4; n++) begin
      send(JOB_ARRIVAL, arrivals[n], 0, 1'b1, KIND_RESEND, 2);
      send(JOB_OTHER, occupants[n], 0, 1'b1, KIND_DUPLICATE, 2);
    end
    drain();
    write_mask(JOB_FULL, 32'h3);
    core_step();
    for (int b = 0; b < 2; b++)
      for (int s = 0; s < 256; s++) begin
        send(JOB_FULL, completed[b][s], 0, 1'b1, KIND_FORWARD, 2);
        send(JOB_FULL, open_keys[b][s], 1, 1'b1, KIND_FORWARD, 2);
      end
    for (int n = 0; n < 4; n++)
      send(JOB_OTHER, occupants[n], 1, 1'b0, KIND_RESULT, 2);
    drain();
  endtask

  task automatic mask_change_under_traffic(int job, logic [31:0] value, int blocks, logic [31:0] keys [6]);
    for (int n = 0; n < blocks; n++)
      send(4'(job), keys[random_below(6)], random_below(4), random_below(6) == 0, 0, 2);
    repeat (2 + random_below(4))
      cfg_step();
    write_mask(job, value);
    settle();
  endtask

  task automatic test_masks();
    logic [31:0] keys [6];
    logic [31:0] ended [4];
    logic [31:0] kept [3];
    int          busy [3];
    logic [31:0] key;
    logic [31:0] reused;
    logic [7:0]  a;
    logic [7:0]  b;

    write_mask(6, 32'h3);
    write_mask(8, 32'hf);
    write_mask(9, 32'h7);
    write_mask(10, 32'h7);
    write_mask(3, 32'h3);
    core_step();

    note("mask changes under traffic");
    for (int k = 0; k < 6; k++) begin
      next_slots(4'd6, a, b);
      keys[k] = colliding_index(4'd6, a, b);
    end
    mask_change_under_traffic(6, 32'hf, 40, keys);
    mask_change_under_traffic(6, 32'h3, 40, keys);
    mask_change_under_traffic(6, 32'h5, 40, keys);
    mask_change_under_traffic(6, 32'h1, 40, keys);
    mask_change_under_traffic(6, 32'hf, 40, keys);
    drain();

    note("narrowed mask completes a duplicate");
    key = random32();
    send(4'd8, key, 0, 1'b0, KIND_ACK);
    send(4'd8, key, 1, 1'b0, KIND_ACK);
    send(4'd8, key, 3, 1'b0, KIND_ACK);
    drain();
    write_mask(8, 32'hb);
    core_step();
    send(4'd8, key, 3, 1'b1, KIND_RESULT);
    send(4'd8, key, 3, 1'b1, KIND_RESEND);

    note("zero write ends a job under traffic");
    // Jobs 9 and 10 have the same parity, so ended and kept keys share pairs,
    // except that the shadow of kept[1] has a pair of its own
    for (int k = 0; k < 4; k++) begin
      next_slots(4'd9, a, b);
      ended[k] = colliding_index(4'd9, a, b);
      if (k != 1 && k < 3)
        kept[k] = colliding_index(4'd10, a, b);
    end
    next_slots(4'd10, a, b);
    kept[1] = colliding_index(4'd10, a, b);
    busy = '{0, 2, 3};
    send(4'd9, ended[0], 0, 1'b0, KIND_ACK);
    send(4'd9, ended[0], 1, 1'b0, KIND_ACK);
    send(4'd9, ended[1], 0, 1'b0, KIND_ACK);
    send(4'd9, ended[1], 1, 1'b0, KIND_ACK);
    send(4'd9, ended[1], 2, 1'b0, KIND_RESULT);
    send(4'd10, kept[0], 0, 1'b0, KIND_ACK);
    send(4'd10, kept[1], 0, 1'b0, KIND_ACK);
    send(4'd10, kept[1], 1, 1'b0, KIND_ACK);
    send(4'd10, kept[1], 2, 1'b0, KIND_RESULT);
    settle();
    for (int n = 0; n < 30; n++)
      if (n % 2 == 0)
        send(4'd9, ended[busy[random_below(3)]], random_below(3), 1'b0, 0, 2);
      else
        send(4'd10, kept[2], random_below(2), 1'b0, 0, 2);
    repeat (3)
      cfg_step();
    write_mask(9, 32'h0);
    drain();
    send(4'd9, ended[0], 2, 1'b0, KIND_FORWARD);
    drain();
    write_mask(9, 32'h7);
    core_step();
    send(4'd9, ended[0], 2, 1'b0, KIND_ACK);
    send(4'd9, ended[1], 0, 1'b1, KIND_FORWARD);
    send(4'd9, ended[2], 0, 1'b0, KIND_ACK);
    send(4'd10, kept[0], 1, 1'b0, KIND_ACK);
    send(4'd10, kept[0], 2, 1'b0, KIND_RESULT);
    send(4'd10, kept[1], 0, 1'b1, KIND_RESEND);

    note("reused job number");
    reused = 32'h7;
    send(4'd3, reused, 0, 1'b0, KIND_ACK);
    send(4'd3, reused, 1, 1'b0, KIND_RESULT);
    send(4'd3, reused, 0, 1'b0, KIND_ACK);
    drain();
    write_mask(3, 32'h0);
    write_mask(3, 32'h3);
    core_step();
    send(4'd3, reused, 1, 1'b1, KIND_FORWARD);
    send(4'd3, reused, 0, 1'b0, KIND_ACK);
    send(4'd3, reused, 1, 1'b0, KIND_RESULT);
    send(4'd3, reused, 0, 1'b1, KIND_RESEND);
    check_counters();

    late_flush_probes();
    flush_full_table();
    check_counters();
    check_masks();
  endtask

  // ------------------------------------------------------------------
  // Run: fp

  function automatic void check_add(logic [31:0] x, logic [31:0] y, logic [31:0] expected);
    expect_equal(fp32_add(x, y), expected, $sformatf("model: 0x%08h + 0x%08h", x, y));
  endfunction

  function automatic void check_round(logic [31:0] x, logic [15:0] expected);
    expect_equal(32'(fp32_to_bf16(x)), 32'(expected), $sformatf("model: BF16 of 0x%08h", x));
  endfunction

  // Hand-worked cases for the model's own arithmetic
  function automatic void check_model_arithmetic();
    check_add(32'h3f80_0000, 32'h3f80_0000, 32'h4000_0000);
    check_add(32'h3f80_0000, 32'hbf80_0000, 32'h0000_0000);
    check_add(32'hbf80_0000, 32'h3f80_0000, 32'h0000_0000);
    check_add(32'h8000_0000, 32'h8000_0000, 32'h8000_0000);
    check_add(32'h8000_0000, 32'h0000_0000, 32'h0000_0000);
    check_add(32'h0000_0001, 32'h8000_0000, 32'h0000_0000);
    check_add(32'h8000_0001, 32'h8000_0000, 32'h8000_0000);
    check_add(32'h3f80_0000, 32'h3380_0000, 32'h3f80_0000);
    check_add(32'h3f80_0001, 32'h3380_0000, 32'h3f80_0002);
    check_add(32'h3f80_0000, 32'h3381_0000, 32'h3f80_0001);
    check_add(32'h3f80_0000, 32'hbf7f_ffff, 32'h3380_0000);
    check_add(32'h4b80_0000, 32'h3f80_0000, 32'h4b80_0000);
    check_add(32'h4b80_0001, 32'h3f80_0000, 32'h4b80_0002);
    check_add(32'h3f80_0000, 32'hbfc0_0000, 32'hbf00_0000);
    check_add(32'h00c0_0000, 32'h8080_0000, 32'h0000_0000);
    check_add(32'h80c0_0000, 32'h0080_0000, 32'h8000_0000);
    check_add(32'h0080_0000, 32'h8080_0000, 32'h0000_0000);
    check_add(32'h0100_0000, 32'h8080_0000, 32'h0080_0000);
    check_add(32'h3f80_0000, 32'h0080_0000, 32'h3f80_0000);
    check_add(32'h7f7f_ffff, 32'h7f7f_ffff, 32'h7f80_0000);
    check_add(32'hff7f_ffff, 32'hff7f_ffff, 32'hff80_0000);
    check_add(32'h7f7f_ffff, 32'h7300_0000, 32'h7f80_0000);
    check_add(32'h7f7f_ffff, 32'h7280_0000, 32'h7f7f_ffff);
    check_add(32'h7f80_0000, 32'hff80_0000, CANONICAL_NAN);
    check_add(32'h7f80_0000, 32'h7f80_0000, 32'h7f80_0000);
    check_add(32'h7f80_0000, 32'h3f80_0000, 32'h7f80_0000);
    check_add(32'hc000_0000, 32'hff80_0000, 32'hff80_0000);
    check_add(32'h7fc1_2345, 32'h0000_0000, CANONICAL_NAN);
    check_add(32'h3f80_0000, 32'hff80_0001, CANONICAL_NAN);
    check_add(MINUS_ZERO, 32'h0000_0000, 32'h0000_0000);
    check_add(MINUS_ZERO, 32'h4049_0fdb, 32'h4049_0fdb);
    check_round(32'h3f80_8000, 16'h3f80);
    check_round(32'h3f81_8000, 16'h3f82);
    check_round(32'h3f80_8001, 16'h3f81);
    check_round(32'h3f80_7fff, 16'h3f80);
    check_round(32'h7f7f_ffff, 16'h7f80);
    check_round(32'h7f7f_8000, 16'h7f80);
    check_round(32'hff7f_8000, 16'hff80);
    check_round(32'h7fc0_0000, 16'h7fc0);
    check_round(32'hff81_2345, 16'h7fc0);
    check_round(32'h8000_0000, 16'h8000);
    check_round(32'h7f80_0000, 16'h7f80);
    expect_equal(bf16_to_fp32(16'h0001), 32'h0000_0000, "model: widened subnormal 0x0001");
    expect_equal(bf16_to_fp32(16'h807f), 32'h8000_0000, "model: widened subnormal 0x807f");
    expect_equal(bf16_to_fp32(16'h0080), 32'h0080_0000, "model: widened 0x0080");
    expect_equal(bf16_to_fp32(16'hff80), 32'hff80_0000, "model: widened 0xff80");
  endfunction

  function automatic logic [255:0] lanes(logic [15:0] values [16]);
    logic [255:0] data;
    for (int i = 0; i < 16; i++)
      data[16*i +: 16] = values[i];
    return data;
  endfunction

  // Four contributions that cancel under a large exponent E, by case number.
  // Cases 0 to 23 (E = 1 to 24) end at 2^-126 or a little above, cases 24 to
  // 47 (E = 1 to 24) end below it and flush, and cases 48 to 79 (E = 25 to 56)
  // keep only a rounding carry 23 places down.
  function automatic logic [63:0] cancellation_parts(int number, logic sign);
    logic [7:0]  exponent;
    logic [15:0] leading;
    logic [15:0] opposite;
    logic [31:0] bits;
    bits = random32();
    exponent = number < 24 ? 8'(number + 1) : 8'(number - 23);
    leading = {sign, exponent, 7'h00};
    opposite = {~sign, exponent, 7'h00};
    if (number < 24)
      return {opposite, {sign, 15'h0000}, {sign, 8'd1, bits[6:0]}, leading};
    if (number < 48)
      return {opposite, {~sign, 8'd1, 7'h00}, {sign, 8'd1, 1'b1, bits[5:0]}, leading};
    return {opposite, {sign, 15'h0000}, {sign, exponent - 8'd24, 7'h40}, leading};
  endfunction

  // Three contributions. The first two fill the mantissa of the old value and
  // the third is aligned against it, by case number: distance in bits 4:0, the
  // third one larger in bit 5, opposite sign in bit 6.
  function automatic logic [47:0] alignment_parts(int number);
    logic [31:0] bits;
    logic [7:0]  exponent;
    bits = random32();
    exponent = number[5] ? 8'(127 + number[4:0]) : 8'(127 - number[4:0]);
    return {{number[6], exponent, bits[6:0]}, {bits[7], 8'd118, bits[14:8]}, {1'b0, 8'd127, bits[21:15]}};
  endfunction

  task automatic test_fp();
    logic [15:0] first [16];
    logic [15:0] second [16];
    logic [15:0] third [16];
    logic [31:0] key;
    logic [31:0] other;
    logic [31:0] newcomer;
    logic [7:0]  a;
    logic [7:0]  b;

    board.scenario = "model arithmetic";
    check_model_arithmetic();

    write_mask(11, 32'h3);
    write_mask(12, 32'h7);
    write_mask(13, 32'h1);
    write_mask(14, 32'hf);
    core_step();

    note("two contributions, rounded to BF16");
    first  = '{16'h0000, 16'h8000, 16'h3f80, 16'h0001, 16'h8001, 16'h00c0, 16'h80c0, 16'h7f7f,
               16'hff7f, 16'h7f80, 16'h7fc1, 16'h3f80, 16'h3f80, 16'h3f80, 16'h3f81, 16'h4b80};
    second = '{16'h8000, 16'h8000, 16'hbf80, 16'h8001, 16'h8001, 16'h8080, 16'h0080, 16'h7f7f,
               16'hff7f, 16'hff80, 16'h3f80, 16'hff81, 16'h3b80, 16'h3c40, 16'h3b80, 16'h3f80};
    key = random32();
    send_data(4'd11, key, 0, 1'b0, lanes(first), KIND_ACK, 3);
    send_data(4'd11, key, 1, 1'b0, lanes(second), KIND_RESULT, 3);
    send_data(4'd11, key, 1, 1'b1, random_values(), KIND_RESEND, 3);
    key = random32();
    send_data(4'd11, key, 1, 1'b0, lanes(second), KIND_ACK, 2);
    send_data(4'd11, key, 0, 1'b0, lanes(first), KIND_RESULT, 2);

    note("three contributions, FP32 sums seen in an eviction");
    first  = '{16'h3f80, 16'h4b80, 16'h4b80, 16'h3f80, 16'h7f7f, 16'h0080, 16'h3f80, 16'hc000,
               16'h7f80, 16'h0000, 16'h8000, 16'h7f00, 16'h3f80, 16'h3400, 16'h0001, 16'h4000};
    second = '{16'h3400, 16'h3f80, 16'h3f80, 16'h3380, 16'h7f7f, 16'h8080, 16'hbf80, 16'hff80,
               16'h7f80, 16'h8000, 16'h8000, 16'h7f00, 16'h3380, 16'h3380, 16'h8001, 16'hc000};
    third  = '{16'h3380, 16'h3f80, 16'hcb80, 16'h3380, 16'hff7f, 16'h0080, 16'h8000, 16'h7fc0,
               16'hff80, 16'h8000, 16'h0000, 16'h7f00, 16'hbf80, 16'h3f80, 16'h0001, 16'h8000};
    next_slots(4'd14, a, b);
    key = colliding_index(4'd14, a, b);
    other = colliding_index(4'd14, a, b);
    newcomer = colliding_index(4'd14, a, b);
    send_data(4'd14, key, 0, 1'b0, lanes(first), KIND_ACK, 3);
    send_data(4'd14, key, 1, 1'b0, lanes(second), KIND_ACK, 3);
    send_data(4'd14, key, 2, 1'b0, lanes(third), KIND_ACK, 3);
    send(4'd14, other, 0, 1'b0, KIND_ACK);
    send(4'd14, newcomer, 0, 1'b0, KIND_EVICT);
    key = random32();
    send_data(4'd12, key, 0, 1'b0, lanes(first), KIND_ACK, 2);
    send_data(4'd12, key, 1, 1'b0, lanes(second), KIND_ACK, 2);
    send_data(4'd12, key, 2, 1'b0, lanes(third), KIND_RESULT, 2);

    note("complete on arrival of special values");
    first  = '{16'h0001, 16'h8001, 16'h7fc1, 16'hff80, 16'h7f7f, 16'h3f80, 16'h807f, 16'hffff,
               16'h0000, 16'h8000, 16'h0080, 16'h8080, 16'h7f80, 16'h7fff, 16'h3b80, 16'hc2f7};
    send_data(4'd13, random32(), 0, 1'b0, lanes(first), KIND_RESULT, 3);
    send_data(4'd11, random32(), 4, 1'b0, lanes(first), KIND_FORWARD, 3);

    note("random values with specials");
    for (int n = 0; n < 40; n++) begin
      key = random32();
      for (int p = 0; p < 3; p++) begin
        for (int i = 0; i < 16; i++) begin
          case (random_below(8))
            0:       first[i] = 16'(random32()) & 16'h807f;
            1:       first[i] = {random32() % 2 == 1, 8'hff, 7'(random32())};
            2:       first[i] = random_bf16(250, 254);
            3:       first[i] = random_bf16(1, 3);
            default: first[i] = random_bf16(100, 140);
          endcase
        end
        send_data(4'd12, key, p, 1'b0, lanes(first), p == 2 ? KIND_RESULT : KIND_ACK, 2 + random_below(3));
      end
    end

    // Every lane gets every case once, in either half
    note("cancellation near 2^-126");
    for (int k = 0; k < 40; k++) begin
      logic [63:0]  parts [16];
      logic [255:0] data;
      for (int v = 0; v < 16; v++)
        parts[v] = cancellation_parts((2 * k + v / 8 + 5 * (v % 8)) % 80, random32() % 2 == 1);
      key = random32();
      for (int p = 0; p < 4; p++) begin
        for (int v = 0; v < 16; v++)
          data[16*v +: 16] = parts[v][16*p +: 16];
        send_data(4'd14, key, p, 1'b0, data, p == 3 ? KIND_RESULT : (p == 0 ? 0 : KIND_ACK), 2 + (k + p) % 2);
      end
    end

    note("alignment distances, FP32 sums seen in an eviction");
    for (int k = 0; k < 64; k++) begin
      logic [47:0]  parts [16];
      logic [255:0] data;
      for (int v = 0; v < 16; v++)
        parts[v] = alignment_parts((2 * k + v / 8 + 9 * (v % 8)) % 128);
      next_slots(4'd14, a, b);
      key = colliding_index(4'd14, a, b);
      other = colliding_index(4'd14, a, b);
      newcomer = colliding_index(4'd14, a, b);
      for (int p = 0; p < 3; p++) begin
        for (int v = 0; v < 16; v++)
          data[16*v +: 16] = parts[v][16*p +: 16];
        send_data(4'd14, key, p, 1'b0, data, KIND_ACK, 2 + (k + p) % 2);
      end
      send(4'd14, other, 0, 1'b0, KIND_ACK, 2);
      send(4'd14, newcomer, 0, 1'b0, KIND_EVICT, 2);
    end

    // Three contributions build the largest finite FP32 value of either sign
    // (0x7F7F_FFFF), and the fourth adds half an ulp, more, less or minus half
    // an ulp. The sum then rounds up to infinity without a carry out of the
    // mantissa, or stays finite.
    note("rounding at the largest finite value");
    write_mask(15, 32'h1f);
    core_step();
    for (int v = 0; v < 16; v++) begin
      first[v] = {v[0], 15'h7f7f};
      second[v] = {v[0], 15'h7b7f};
      third[v] = {v[0], 15'h777f};
    end
    for (int shift = 0; shift < 2; shift++) begin
      logic [15:0] fourth [16];
      logic [15:0] near [4];
      near = '{16'h7300, 16'h7380, 16'h72ff, 16'hf300};
      for (int v = 0; v < 16; v++)
        fourth[v] = near[(v / 2 + shift) % 4] ^ {v[0], 15'h0000};

      next_slots(4'd15, a, b);
      key = colliding_index(4'd15, a, b);
      other = colliding_index(4'd15, a, b);
      newcomer = colliding_index(4'd15, a, b);
      send_data(4'd15, key, 0, 1'b0, lanes(first), KIND_ACK, 3);
      send_data(4'd15, key, 1, 1'b0, lanes(second), KIND_ACK, 3);
      send_data(4'd15, key, 2, 1'b0, lanes(third), KIND_ACK, 2);
      send_data(4'd15, key, 3, 1'b0, lanes(fourth), KIND_ACK, 3);
      send(4'd15, other, 0, 1'b0, KIND_ACK, 2);
      send(4'd15, newcomer, 0, 1'b0, KIND_EVICT, 3);

      next_slots(4'd14, a, b);
      key = colliding_index(4'd14, a, b);
      send_data(4'd14, key, 0, 1'b0, lanes(first), KIND_ACK, 2);
      send_data(4'd14, key, 1, 1'b0, lanes(second), KIND_ACK, 2);
      send_data(4'd14, key, 2, 1'b0, lanes(third), KIND_ACK, 2);
      send_data(4'd14, key, 3, 1'b0, lanes(fourth), KIND_RESULT, 2);
    end

    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Run: review

  // Evictions around each power of two P of the count, from 2^5 to 2^13.
  // Each of four slot pairs holds X in bank 0 and Y in bank 1 until a new key
  // Z evicts the older one. In pairs A and B the younger occupant is stamped
  // just below P and Z just above it, so their low bits are the other way
  // round from their order. In pairs C and D the two occupants are stamped on
  // either side of P.
  task automatic ages_across_count_bits();
    localparam logic [3:0] JOB_AGES = 4'd3;
    localparam int FIRST_BIT = 5;
    localparam int LAST_BIT = 13;
    int          plan [10][3];
    logic [31:0] event_key [int];
    int          event_peer [int];
    int          event_want [int];
    logic [31:0] keys [4][3];
    logic [7:0]  a;
    logic [7:0]  b;
    int          start;
    int          power;
    int          last;

    // Pair (0 to 3 for A to D), occupant (0 for X, 1 for Y, 2 for Z) and count offset from P
    plan = '{'{1, 0, -4}, '{2, 1, -3}, '{3, 0, -2}, '{0, 1, -1}, '{0, 2, 0},
             '{1, 2, 1}, '{2, 0, 2}, '{3, 1, 3}, '{2, 2, 4}, '{3, 2, 5}};

    note("DR-6 ages near each power of two of the count");
    pulse_core_reset();
    write_mask(JOB_AGES, 32'hff);
    core_step();

    start = 0;
    for (int bit_number = FIRST_BIT; bit_number <= LAST_BIT; bit_number++) begin
      power = 1 << bit_number;
      for (int pair = 0; pair < 4; pair++) begin
        next_slots(JOB_AGES, a, b);
        for (int k = 0; k < 3; k++)
          keys[pair][k] = colliding_index(JOB_AGES, a, b);
        for (int k = 0; k < 2; k++) begin
          event_key[start + 2 * pair + k] = keys[pair][k];
          event_peer[start + 2 * pair + k] = 0;
          event_want[start + 2 * pair + k] = KIND_ACK;
        end
      end

      foreach (plan[e]) begin
        event_key[power + plan[e][2]] = keys[plan[e][0]][plan[e][1]];
        event_peer[power + plan[e][2]] = plan[e][1] == 2 ? 0 : 1;
        event_want[power + plan[e][2]] = plan[e][1] == 2 ? KIND_EVICT : KIND_ACK;
      end
      start = power + 6;
    end

    // The blocks in between are retransmits of keys never sent, which are counted and change nothing
    last = (1 << LAST_BIT) + 5;
    for (int count = 0; count <= last; count++) begin
      if (event_key.exists(count))
        send(JOB_AGES, event_key[count], event_peer[count], 1'b0, event_want[count], 2);
      else
        send(JOB_AGES, random32(), random_below(8), 1'b1, KIND_FORWARD, 2);
    end
    drain();
    expect_equal(32'(models[0].count), 32'(last + 1), "stimulus: accepted blocks in the age sequence");
  endtask

  task automatic test_review();
    logic [31:0] key;
    logic [31:0] other;
    logic [31:0] newcomer;
    logic [31:0] single;
    logic [31:0] blocker;
    logic [31:0] rdata;
    logic [31:0] keys [8];
    logic [7:0]  a;
    logic [7:0]  b;
    bit          served;
    int          offsets [8];

    write_mask(JOB_FOUR, 32'hf);
    write_mask(JOB_ONE, 32'h1);
    write_mask(8, 32'hff);
    core_step();

    note("DR-1 mask tested first");
    key = random32();
    send(4'd8, key, 9, 1'b0, KIND_FORWARD);
    for (int p = 0; p < 8; p++)
      send(4'd8, key, p, 1'b0, p == 7 ? KIND_RESULT : KIND_ACK, 2);
    send(4'd8, key, 9, 1'b1, KIND_FORWARD);
    send(4'd7, key, 0, 1'b0, KIND_FORWARD);
    send(4'd7, key, 0, 1'b1, KIND_FORWARD);

    note("DR-2 both halves at d = 3");
    next_slots(JOB_FOUR, a, b);
    key = colliding_index(JOB_FOUR, a, b);
    other = colliding_index(JOB_FOUR, a, b);
    newcomer = colliding_index(JOB_FOUR, a, b);
    send(JOB_FOUR, key, 0, 1'b0, KIND_ACK);
    send(JOB_FOUR, other, 0, 1'b0, KIND_ACK, 6);
    send(JOB_FOUR, key, 1, 1'b0, KIND_ACK);
    send(JOB_FOUR, key, 2, 1'b0, KIND_ACK, 2);
    send(JOB_FOUR, other, 1, 1'b0, KIND_ACK, 2);
    send(JOB_FOUR, newcomer, 0, 1'b0, KIND_EVICT, 6);
    key = random32();
    send(JOB_FOUR, key, 0, 1'b0, KIND_ACK);
    send(JOB_FOUR, key, 1, 1'b0, KIND_ACK);
    send(JOB_FOUR, key, 2, 1'b0, KIND_ACK);
    send(JOB_FOUR, key, 3, 1'b0, KIND_RESULT, 6);

    note("DR-3 complete on arrival with both candidates occupied");
    next_slots(JOB_FOUR, a, b);
    key = colliding_index(JOB_FOUR, a, b);
    other = colliding_index(JOB_FOUR, a, b);
    single = colliding_index(JOB_ONE, a, b);
    send(JOB_FOUR, key, 0, 1'b0, KIND_ACK);
    send(JOB_FOUR, other, 0, 1'b0, KIND_ACK);
    send(JOB_ONE, single, 0, 1'b0, KIND_RESULT);
    send(JOB_ONE, single, 0, 1'b1, KIND_RESEND, 2);
    send(JOB_FOUR, key, 1, 1'b0, KIND_ACK);
    send(JOB_FOUR, other, 1, 1'b0, KIND_ACK);
    send(JOB_ONE, single, 0, 1'b1, KIND_RESEND);

    note("DR-7 two shadows of one key");
    next_slots(JOB_FOUR, a, b);
    key = colliding_index(JOB_FOUR, a, b);
    blocker = colliding_index(JOB_FOUR, a, b);
    for (int p = 0; p < 4; p++)
      send(JOB_FOUR, key, p, 1'b0, p == 3 ? KIND_RESULT : KIND_ACK);
    send(JOB_FOUR, blocker, 0, 1'b0, KIND_ACK);
    for (int p = 0; p < 4; p++)
      send(JOB_FOUR, key, p, 1'b0, p == 3 ? KIND_RESULT : KIND_ACK);
    send(JOB_FOUR, key, 2, 1'b1, KIND_RESEND);
    send(JOB_FOUR, blocker, 1, 1'b0, KIND_ACK);
    send(JOB_FOUR, blocker, 2, 1'b0, KIND_ACK);
    send(JOB_FOUR, blocker, 3, 1'b0, KIND_RESULT);
    send(JOB_FOUR, key, 0, 1'b1, KIND_RESEND);

    note("DR-4 owed beats at a core reset");
    for (int k = 0; k < 8; k++)
      keys[k] = random32();
    settle();
    traffic_with_reset(36, 23, 27, 1, keys);
    drain();
    write_mask(JOB_FOUR, 32'hf);
    write_mask(JOB_ONE, 32'h1);
    core_step();
    traffic_with_reset(36, 20, 23, 0, keys);
    drain();

    // The count wraps only after 2^24 accepted blocks, far beyond a bench run
    $display("DR-6 wrap is not reached here, the age wrap is covered by the reference model test");

    note("DR-8 mask write against a core reset");
    offsets = '{0, 2, 4, 6, 9, 12, 16, 20};
    foreach (offsets[n]) begin
      fork
        register_access(1'b1, ADDRESS_MASK + 16'(4 * 6), 32'h3c, rdata, served, 120);
        begin
          wait (reg_req === 1'b1);
          core_step();
          repeat (offsets[n])
            core_step();
          rst_n = 1'b0;
          idle(12);
          rst_n = 1'b1;
          idle(2);
        end
      join
      drain();
      register_access(1'b0, ADDRESS_MASK + 16'(4 * 6), 32'h0, rdata, served);
      $display("DR-8: reset %0d core cycles after the request, acknowledge %s the reset, JOB_MASK[6] = 0x%08h", offsets[n] + 1,
               windows[windows.size() - 1].closed < reset_sampled_at ? string'("before") : string'("after"), rdata);
      if (windows[windows.size() - 1].closed < reset_sampled_at)
        expect_equal(rdata, 32'h0, "JOB_MASK[6] written and acknowledged before a core reset");
      else if (rdata == 32'h0 || rdata == 32'h3c)
        pass();
      else
        fail($sformatf("JOB_MASK[6] after a write met a core reset: 0x%08h", rdata));
      force_mask(6, rdata);
      read_register(ADDRESS_MASK + 16'(4 * JOB_FOUR), 32'h0, "JOB_MASK cleared by the core reset");
      read_register(ADDRESS_STATUS, STATUS_RUNNING, "STATUS after the core reset");
      core_step();
    end

    note("DR-8 counter read waiting out a core reset");
    fork
      begin
        rst_n = 1'b0;
        idle(40);
        rst_n = 1'b1;
      end
      begin
        repeat (4)
          cfg_step();
        read_register(ADDRESS_STATUS, STATUS_RESET, "STATUS during a core reset");
        read_register(ADDRESS_COUNT, 32'h0, "COUNT_ACK read waiting for the core reset to end");
      end
    join
    core_step();
    check_counters();

    ages_across_count_bits();
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Run: workload

  task automatic test_workload();
    localparam int LIVE = 6;
    localparam int BLOCKS = 3000;
    logic [31:0] masks [16];
    logic [31:0] live [16][LIVE];
    logic [31:0] sent [16][LIVE];
    logic [31:0] retired [16][4];
    logic [31:0] missing;
    int          peers;
    int          job;
    int          slot;
    int          peer;
    int          choice;
    real         gbps;

    for (int j = 0; j < 16; j++) begin
      peers = 8 + (24 * j) / 15;
      masks[j] = peers == 32 ? 32'hffff_ffff : (32'h1 << peers) - 32'h1;
      write_mask(j, masks[j]);
      for (int k = 0; k < LIVE; k++) begin
        live[j][k] = random32();
        sent[j][k] = 32'h0;
      end
      for (int k = 0; k < 4; k++)
        retired[j][k] = random32();
    end
    core_step();

    note("workload");
    scramble_idle = 1'b0;
    timestamp_counts = 1'b1;
    measuring = 1'b1;
    for (int n = 0; n < BLOCKS; n++) begin
      job = random_below(16);
      slot = random_below(LIVE);
      choice = random_below(100);
      if (choice < 3) begin
        send(4'(job), retired[job][random_below(4)], random_below(8), 1'b1, 0, 2);
      end else if (choice < 5 && sent[job][slot] != 32'h0) begin
        peer = random_below(32);
        while (sent[job][slot][peer] == 1'b0)
          peer = (peer + 1) % 32;
        send(4'(job), live[job][slot], peer, 1'b1, 0, 2);
      end else if (choice < 6 && masks[job] != 32'hffff_ffff) begin
        send(4'(job), live[job][slot], 31, 1'b0, 0, 2);
      end else begin
        missing = masks[job] & ~sent[job][slot];
        peer = random_below(32);
        while (missing[peer] == 1'b0)
          peer = (peer + 1) % 32;
        send(4'(job), live[job][slot], peer, 1'b0, 0, 2);
        sent[job][slot][peer] = 1'b1;
        if (sent[job][slot] == masks[job]) begin
          retired[job][random_below(4)] = live[job][slot];
          live[job][slot] = random32();
          sent[job][slot] = 32'h0;
        end
      end
    end
    drain();
    measuring = 1'b0;

    gbps = 0.0;
    if (measured_beats > 1)
      gbps = 256.0 * measured_beats / ((last_beat_at - first_beat_at) * measured_beats / (measured_beats - 1));
    $display("workload: %0d blocks, %0d ack, %0d result, %0d duplicate, %0d resend, %0d forward, %0d evict",
             measured_beats, models[0].beats[KIND_ACK], models[0].beats[KIND_RESULT], models[0].beats[KIND_DUPLICATE],
             models[0].beats[KIND_RESEND], models[0].beats[KIND_FORWARD], models[0].beats[KIND_EVICT]);
    $display("FIGURE payload_gbps %0.2f", gbps);
    $display("FIGURE latency_cycles %0d", latency_worst);
    $display("FIGURE workload_from_ns %0.1f", first_beat_at - LATENCY * period_ns);
    $display("FIGURE workload_to_ns %0.1f", last_beat_at);
    if (measured_beats == BLOCKS)
      pass();
    else
      fail($sformatf("workload: %0d beats for %0d blocks", measured_beats, BLOCKS));
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Run: random

  function automatic void random_traffic(int blocks, logic [31:0] keys [24]);
    int           slot;
    logic [3:0]   job;
    logic [255:0] data;
    for (int n = 0; n < blocks; n++) begin
      slot = random_below(24);
      job = slot < 10 ? 4'd1 : (slot < 20 ? 4'd2 : 4'd4);
      data = random_values();
      if (random_below(10) == 0)
        data[16*random_below(16) +: 16] = random32() % 2 == 1 ? 16'h7f80 : 16'h0001;
      send_data(job, keys[slot], random_below(5), random_below(6) == 0, data, 0, 2 + random_below(4));
    end
  endfunction

  task automatic test_random();
    logic [31:0] keys [24];
    logic [7:0]  slots0 [2];
    logic [7:0]  slots1 [2];
    logic [31:0] choices [7];
    int          jobs [3];
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] rdata;
    bit          served;
    int          action;
    int          job;
    int          kind;

    // Ten keys of job 1 and ten of job 2 over two slots in each bank, four of job 4
    for (int s = 0; s < 2; s++)
      next_slots(4'd1, slots0[s], slots1[s]);
    for (int k = 0; k < 24; k++)
      keys[k] = colliding_index(k < 10 ? 4'd1 : (k < 20 ? 4'd2 : 4'd4), slots0[k % 2], slots1[(k / 2) % 2]);
    choices = '{32'h0, 32'h1, 32'h3, 32'h7, 32'hf, 32'h5, 32'h6};
    jobs = '{1, 2, 4};
    write_mask(1, 32'h7);
    write_mask(2, 32'hf);
    write_mask(4, 32'h1);
    core_step();

    note($sformatf("random, seed %0d", seed));
    random_traffic(2000, keys);
    while (traffic.requests.size() > 0 || driver_busy) begin
      idle(60 + random_below(200));
      action = random_below(10);
      if (action < 4) begin
        job = jobs[random_below(3)];
        write_mask(job, choices[random_below(7)]);
      end else if (action < 6) begin
        kind = 1 + random_below(6);
        low = models[0].beats[kind];
        register_access(1'b0, ADDRESS_COUNT + 16'(4 * (kind - 1)), 32'h0, rdata, served);
        high = models[0].beats[kind];
        if (served) begin
          if (rdata + 32'h1 >= low && rdata <= high + 32'h1)
            pass();
          else
            fail($sformatf("COUNT of %s beats under traffic: 0x%08h outside 0x%08h to 0x%08h", kind_name(kind), rdata, low, high));
        end
      end else if (action < 7) begin
        job = jobs[random_below(3)];
        read_register(ADDRESS_MASK + 16'(4 * job), register_mask[job], $sformatf("JOB_MASK[%0d] under traffic", job));
      end else if (action < 9) begin
        core_step();
        rst_n = 1'b0;
        idle(1 + random_below(6));
        rst_n = 1'b1;
        foreach (jobs[j])
          write_mask(jobs[j], choices[1 + random_below(6)]);
      end else begin
        configuration_reset(1 + random_below(3));
        cfg_rst_n = 1'b1;
        raise_request(1'b0, ADDRESS_ID, 32'h0);
        complete_request(ID_VALUE, "ID on the first edge after a configuration reset");
      end
      core_step();
    end
    note("random done");
    check_counters();
    check_masks();
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin
    real phases [10];
    int  test_number;

    // Every variable is set here, since gate-level runs start the bench's state at random
    configured = 1'b0;
    powered = 1'b0;
    core_edge = 0;
    cfg_edge = 0;
    core_running = 1'b1;
    beat_check_from = -1;
    model_clear_edge = -1;
    last_beat = '0;
    beat_seen = 1'b0;
    timestamp_expected = '0;
    timestamp_known = 1'b0;
    timestamp_counts = 1'b0;
    scramble_idle = 1'b1;
    latency_worst = 0;
    measuring = 1'b0;
    measured_beats = 0;
    first_beat_at = 0.0;
    last_beat_at = 0.0;
    beats_checked = 0;
    undecided_beats = 0;
    reset_released_at = 0.0;
    reset_sampled_at = 0.0;
    cfg_check_from = -1;
    ack_sampled = 1'b0;
    rdata_sampled = '0;
    ack_previous = 1'b0;
    request_previous = 1'b0;
    rdata_previous = '0;
    cfg_reset_previous = 1'b0;
    pair_counter = 0;
    register_tickets = 0;
    driver_busy = 1'b0;
    register_finished = 0;
    register_requests.delete();
    register_results.delete();
    register_served.delete();
    in_flight.delete();
    want_kind.delete();
    windows.delete();
    foreach (register_mask[j])
      register_mask[j] = 32'h0;
    clear_model();

    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    blk_valid = 1'b0;
    blk_data = '0;
    blk_side = '0;
    reg_req = 1'b0;
    reg_wr = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    ts_in = '0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "lookup";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;

    // cfg_clk phases that are not a multiple of a quarter clk period
    phases = '{0.313, 1.171, 2.437, 3.089, 0.757, 1.903, 2.651, 3.547, 0.529, 1.379};
    case (test_name)
      "lookup":     test_number = 0;
      "hazards":    test_number = 1;
      "reset_core": test_number = 2;
      "reset_cfg":  test_number = 3;
      "registers":  test_number = 4;
      "masks":      test_number = 5;
      "fp":         test_number = 6;
      "review":     test_number = 7;
      "workload":   test_number = 8;
      "random":     test_number = 9;
      default:      test_number = -1;
    endcase
    cfg_phase_ns = test_number >= 0 ? phases[test_number] : 0.313;
    if (test_name == "random")
      cfg_phase_ns = 0.211 + 0.0373 * (seed % 97);
    source.reseed(64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3) ^ 64'(test_number + 17));
    timestamp_state = 64'h2545_f491_4f6c_dd1d ^ 64'(seed);
    watchdog_ns = 400000.0;
    configured = 1'b1;

    $display("run %s, seed %0d, clk period %0.3f ns, cfg_clk phase %0.3f ns", test_name, seed, period_ns, cfg_phase_ns);
    power_up();
    if (test_number < 0) begin
      fail($sformatf("unknown run %s", test_name));
      conclude();
    end
    powered = 1'b1;
  end

  // One process for each run, which keeps each one a separate function for the simulator's compiler
  task automatic finish_run();
    drain();
    $display("%0d beats checked against the model, %0d register accesses, %0d beats matched by more than one mask switch point",
             beats_checked, register_finished, undecided_beats);
    conclude();
  endtask

  initial begin
    wait (powered);
    if (test_name == "lookup") begin
      test_lookup();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "hazards") begin
      test_hazards();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "reset_cfg") begin
      test_reset_cfg();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "masks") begin
      test_masks();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "fp") begin
      test_fp();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "review") begin
      test_review();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

endmodule
