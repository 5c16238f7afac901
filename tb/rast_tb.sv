module rast_tb;

  localparam int LANES = 16;
  localparam int BEAT_W = 320;
  localparam int PACKET_W = 512;
  localparam int ATTR_W = 256;
  localparam int STORED_BEATS = 256;
  localparam int PACKET_MAX = 16384;
  localparam int META_WORDS = 74;
  localparam int TAGS = 65536;

  localparam int RESET_CYCLES = 8;
  localparam int LATENCY_LIMIT = 16;
  localparam int LANE_CREDITS = 12;
  localparam int STREAM_MIN_BEATS = 4 * LANE_CREDITS;
  localparam int READY_HISTORY = 64;
  localparam int READY_RISE_LIMIT = 32;
  localparam int DRAIN_QUIET = 64;
  localparam int TAIL_CYCLES = 64;
  localparam int MID_RESET_CYCLES = 4;
  localparam int READY_RESET_EDGE = 2;
  localparam int VALID_RESET_EDGE = 4;
  localparam int LONG_STALL_CYCLES = 200;
  localparam int RESET_BEAT_MARK = 200;
  localparam int IDLE_CYCLES = 4000;
  localparam int ATTR_RUN_CYCLES = 3000;
  localparam int ATTR_MIN_PASSED = 100;
  localparam int HOLD_MAX = 16;
  localparam longint HOLD_QUIET_LIMIT = 400;
  localparam longint CYCLE_LIMIT = 200000;
  localparam longint PROGRESS_LIMIT = 20000;
  localparam longint QUIET_LIMIT = 3000;
  localparam real WALK_RATIO_LIMIT = 1.02;

  localparam logic [63:0] HASH_BASIS = 64'hcbf29ce484222325;
  localparam logic [63:0] HASH_PRIME = 64'h00000100000001b3;

  // meta word addresses
  localparam int META_ENGINE = 0;
  localparam int META_PACKETS_A = 1;
  localparam int META_PACKETS_B = 2;
  localparam int META_TILES_A = 3;
  localparam int META_CHANGES_A = 4;
  localparam int META_TRIANGLES_A = 5;
  localparam int META_COUNT_A = 6;
  localparam int META_COUNT_B = 22;
  localparam int META_HASH_A = 38;
  localparam int META_HASH_B = 54;
  localparam int META_CHANGES_B = 71;
  localparam int META_HOLDS = 72;
  localparam int META_STREAM = 73;

  // hold words: lane, first packet, beats of each lane before it
  localparam int HOLD_WORDS = 2 + LANES;

  // result beat 0 fields
  localparam int RESULT_TWO_BEATS = 21;
  localparam int RESULT_FIRST = 22;
  localparam int RESULT_TAG_LSB = 24;

  // pack_ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_STALL_ONE = 1;
  localparam int READY_STALL_ALL = 2;
  localparam int READY_CREDIT = 3;

  localparam byte unsigned TAG_FREE = 0;
  localparam byte unsigned TAG_PENDING = 1;
  localparam byte unsigned TAG_CLOSED = 2;

  // lane hold states
  localparam int HOLD_OFF = 0;
  localparam int HOLD_DRAIN = 1;
  localparam int HOLD_ON = 2;

  logic clk;
  logic rst_n;
  logic [2:0] engine_id;
  logic setup_valid;
  logic [PACKET_W-1:0] setup_data;
  logic setup_ready;
  logic [LANES-1:0] pack_valid;
  logic [LANES*BEAT_W-1:0] pack_data;
  logic [LANES-1:0] pack_ready;
  logic attr_in_valid;
  logic [ATTR_W-1:0] attr_in_data;
  logic attr_out_valid;
  logic [ATTR_W-1:0] attr_out_data;
  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  rast_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .engine_id(engine_id),
    .setup_valid(setup_valid),
    .setup_data(setup_data),
    .setup_ready(setup_ready),
    .pack_valid(pack_valid),
    .pack_data(pack_data),
    .pack_ready(pack_ready),
    .attr_in_valid(attr_in_valid),
    .attr_in_data(attr_in_data),
    .attr_out_valid(attr_out_valid),
    .attr_out_data(attr_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock
  real period_ns;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns * 0.5ns) clk = ~clk;
  end

  // case data
  string test_name;
  logic [63:0] meta [META_WORDS];
  logic [63:0] hold_words [HOLD_MAX * HOLD_WORDS];
  logic [PACKET_W-1:0] packets [PACKET_MAX];
  logic [BEAT_W-1:0] lane_file [2*STORED_BEATS];
  logic [BEAT_W-1:0] expected_beats [LANES][2*STORED_BEATS];
  int packets_a;
  int packets_b;
  int holds;
  logic [15:0] stream_tag;

  // run options
  bit idle_run;
  bit walk_run;
  bit full_run;
  bit latency_run;
  bit reset_run;
  bit attr_run;
  bit setup_gaps;
  bit attr_traffic;
  int ready_mode;

  // state shared between the edge monitor and the drivers
  bit finished;
  longint cycle;
  int reset_age;
  int after_rise;
  bit outputs_defined;
  bit previous_judged;
  bit previous_steady;
  bit ready_rose;
  int segment;
  int packet_index;
  int packet_limit;
  bit setup_fired;
  longint first_accept_cycle;
  longint last_accept_cycle;
  longint last_progress_cycle;
  longint complete_cycle;
  longint quiet_edges;
  longint last_valid_cycle;
  longint last_unready_cycle;

  int beat_count [LANES];
  int expected_count [LANES];
  logic [63:0] beat_hash [LANES];
  bit second_beat [LANES];
  logic [LANES-1:0] previous_valid;
  logic [LANES-1:0] previous_ready;
  logic [BEAT_W-1:0] previous_data [LANES];
  int prefix_count [LANES];

  // beats of the stream triangle on each lane
  logic [15:0] lane_tag [LANES];
  int stream_beats [LANES];
  longint stream_first [LANES];
  longint stream_last [LANES];

  byte unsigned tag_state [TAGS];
  longint tag_accept [TAGS];
  bit tag_eligible [TAGS];
  int latency_worst;
  int latency_counted;
  int first_results;

  logic attr_stage1_valid;
  logic attr_stage2_valid;
  logic [ATTR_W-1:0] attr_stage1_data;
  logic [ATTR_W-1:0] attr_stage2_data;
  bit attr_seen;
  int attr_passed;
  int attr_dropped;

  // driver state
  int gap_cycles;
  int ready_phase;
  int ready_phase_cycles;
  int stall_lane;
  int stall_cycles;
  bit stall_done;
  bit tail;
  int attr_phase;
  int attr_phase_cycles;
  int attr_force_cycles;
  bit attr_active;
  int hold_index;
  int hold_state;
  int hold_lane;

  function automatic logic [63:0] hash_beat(logic [63:0] hash, logic [BEAT_W-1:0] beat);
    for (int w = 0; w < BEAT_W / 64; w++)
      hash = (hash ^ beat[64*w +: 64]) * HASH_PRIME;
    return hash;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic [ATTR_W-1:0] random_attr();
    logic [ATTR_W-1:0] data;
    for (int w = 0; w < ATTR_W / 32; w++)
      data[32*w +: 32] = $urandom;
    return data;
  endfunction

  function automatic bit large_triangle(logic [65:0] packet);
    int x0;
    int x1;
    int y0;
    int y1;
    if (packet[3:0] != 4'h1)
      return 0;
    x0 = int'(packet[31:20]);
    x1 = int'(packet[43:32]);
    y0 = int'(packet[54:44]);
    y1 = int'(packet[65:55]);
    if (x1 < x0 || y1 < y0)
      return 0;
    return ((x1 / 16 - x0 / 16 + 1) * (y1 / 16 - y0 / 16 + 1)) > 16;
  endfunction

  function automatic bit all_complete();
    for (int k = 0; k < LANES; k++)
      if (beat_count[k] != expected_count[k])
        return 0;
    return 1;
  endfunction

  function automatic bit beats_pending();
    for (int k = 0; k < LANES; k++)
      if (beat_count[k] < expected_count[k])
        return 1;
    return 0;
  endfunction

  function automatic longint beats_taken();
    longint total = 0;
    for (int k = 0; k < LANES; k++)
      total += longint'(beat_count[k]);
    return total;
  endfunction

  function automatic int hold_packet(int h);
    return h < holds ? int'(hold_words[HOLD_WORDS * h + 1]) : packet_limit;
  endfunction

  function automatic int hold_count(int h, int k);
    return h < holds ? int'(hold_words[HOLD_WORDS * h + 2 + k]) : expected_count[k];
  endfunction

  function automatic longint stall_weight(int k);
    if (reset_run)
      return longint'(meta[META_COUNT_B + k]);
    return holds > 0 ? longint'(hold_count(0, k)) : longint'(meta[META_COUNT_A + k]);
  endfunction

  function automatic int setup_stop();
    if (segment != 0 || hold_index >= holds)
      return packet_limit;
    return hold_packet(hold_state == HOLD_ON ? hold_index + 1 : hold_index);
  endfunction

  task automatic show_counts();
    for (int k = 0; k < LANES; k++)
      $display("  lane %0d: %0d of %0d beats", k, beat_count[k], expected_count[k]);
  endtask

  task automatic fail(string message);
    if (!finished) begin
      finished = 1;
      $display("ERROR at cycle %0d: %s", cycle, message);
      $display("FIGURE latency_cycles %0d", latency_worst);
      $display("BENCH FAIL");
      $finish;
    end

    // the caller must print nothing more
    forever @(posedge clk);
  endtask

  task automatic require_file(string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0)
      fail($sformatf("cannot read %s", name));
    else
      $fclose(fd);
  endtask

  // case loading
  task automatic load_case();
    string directory;
    string name;
    int stored;
    directory = {"tests/cases/", test_name, "/"};

    name = {directory, "meta.hex"};
    require_file(name);
    for (int i = 0; i < META_WORDS; i++)
      meta[i] = '1;
    $readmemh(name, meta);
    if (meta[META_WORDS - 1] == '1 || meta[META_ENGINE] > 7 || meta[META_HOLDS] > 64'(HOLD_MAX))
      fail($sformatf("%s is incomplete or malformed", name));
    if (meta[META_PACKETS_A] + meta[META_PACKETS_B] > 64'(PACKET_MAX))
      fail($sformatf("%s holds more than %0d packets", name, PACKET_MAX));
    packets_a = int'(meta[META_PACKETS_A]);
    packets_b = int'(meta[META_PACKETS_B]);
    holds = int'(meta[META_HOLDS]);
    stream_tag = meta[META_STREAM][15:0];

    if (holds > 0) begin
      name = {directory, "holds.hex"};
      require_file(name);
      hold_words[HOLD_WORDS * holds - 1] = '1;
      $readmemh(name, hold_words);
      if (hold_words[HOLD_WORDS * holds - 1] == '1)
        fail($sformatf("%s gives fewer than %0d holds", name, holds));
      for (int h = 0; h < holds; h++)
        if (hold_words[HOLD_WORDS * h] >= 64'(LANES) || hold_words[HOLD_WORDS * h + 1] > 64'(packets_a)
            || (h > 0 && hold_words[HOLD_WORDS * h + 1] < hold_words[HOLD_WORDS * (h - 1) + 1]))
          fail($sformatf("%s gives a malformed hold %0d", name, h));
    end

    if (packets_a + packets_b > 0) begin
      name = {directory, "packets.hex"};
      require_file(name);
      packets[packets_a + packets_b - 1] = '1;
      $readmemh(name, packets);
      if (packets[packets_a + packets_b - 1] == '1)
        fail($sformatf("%s holds fewer than %0d packets", name, packets_a + packets_b));
    end

    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < 2 * STORED_BEATS; i++) begin
        lane_file[i] = '1;
        expected_beats[k][i] = '0;
      end
      if (meta[META_COUNT_A + k] + meta[META_COUNT_B + k] == 0)
        continue;
      name = $sformatf("%slane_%0d.hex", directory, k);
      require_file(name);
      $readmemh(name, lane_file);
      stored = meta[META_COUNT_A + k] < 64'(STORED_BEATS) ? int'(meta[META_COUNT_A + k]) : STORED_BEATS;
      if (stored > 0 && lane_file[stored - 1] == '1)
        fail($sformatf("%s holds fewer than %0d beats of segment A", name, stored));
      stored = meta[META_COUNT_B + k] < 64'(STORED_BEATS) ? int'(meta[META_COUNT_B + k]) : STORED_BEATS;
      if (stored > 0 && lane_file[STORED_BEATS + stored - 1] == '1)
        fail($sformatf("%s holds fewer than %0d beats of segment B", name, stored));
      for (int i = 0; i < 2 * STORED_BEATS; i++)
        expected_beats[k][i] = lane_file[i];
    end
  endtask

  task automatic start_segment(int which);
    segment = which;
    for (int k = 0; k < LANES; k++) begin
      beat_count[k] = 0;
      beat_hash[k] = HASH_BASIS;
      second_beat[k] = 0;
      expected_count[k] = int'(meta[(which == 0 ? META_COUNT_A : META_COUNT_B) + k]);
    end
  endtask

  // edge monitor
  task automatic monitor_edge();
    bit ready_low_required;
    bit valid_low_required;
    bit judged;
    bit steady;
    bit fire;
    logic [BEAT_W-1:0] beat;
    logic [15:0] tag;
    longint latency;
    int index;

    cycle++;

    if (!rst_n) begin
      reset_age++;
      after_rise = 1000;
    end else begin
      if (reset_age > 0)
        after_rise = 0;
      else if (after_rise < 1000)
        after_rise++;
      reset_age = 0;
    end

    // rst_n reaches setup_ready through one register, and the lane ports
    // through the top's, the one beside each lane and the lane's own
    ready_low_required = reset_age >= READY_RESET_EDGE || after_rise <= 1;
    valid_low_required = reset_age >= VALID_RESET_EDGE || after_rise <= 1;
    if (rst_n && after_rise >= 2)
      outputs_defined = 1;
    judged = outputs_defined && !valid_low_required;
    steady = judged && rst_n;

    if (ready_low_required && setup_ready)
      fail("setup_ready high while the top or a lane is in reset");
    if (valid_low_required && pack_valid != '0)
      fail($sformatf("pack_valid %h while the lanes are in reset", pack_valid));

    // mid-run reset discards segment A
    if (outputs_defined && reset_age == VALID_RESET_EDGE) begin
      if (cycle - last_valid_cycle > 8)
        fail("no result was on the lane ports when the reset began, so the reset case is too short");
      for (int k = 0; k < LANES; k++) begin
        prefix_count[k] = beat_count[k];
        if (beat_count[k] > STORED_BEATS)
          fail($sformatf("lane %0d took %0d beats before reset, beyond the stored ones", k, beat_count[k]));
      end
      for (int t = 0; t < TAGS; t++)
        if (tag_state[t] == TAG_PENDING)
          tag_state[t] = TAG_CLOSED;
      start_segment(1);
    end

    // setup_ready after reset
    if (after_rise == 0)
      ready_rose = 0;
    if (rst_n && setup_ready)
      ready_rose = 1;
    if (after_rise == READY_RISE_LIMIT && !ready_rose)
      fail("setup_ready did not rise after reset");
    if (idle_run && ready_rose && !setup_ready)
      fail("setup_ready fell in the idle run");
    if (idle_run && outputs_defined && pack_valid != '0)
      fail($sformatf("pack_valid %h in the idle run", pack_valid));

    // setup acceptance
    fire = setup_valid && setup_ready;
    setup_fired = fire;
    if (fire) begin
      if (packet_index >= packet_limit || setup_data != packets[packet_index])
        fail("bench offered a packet out of order");
      if (setup_data[3:0] == 4'h1) begin
        tag = setup_data[19:4];
        if (tag_state[tag] != TAG_FREE)
          fail($sformatf("tag %h accepted twice; tags must be unique in a run", tag));
        tag_state[tag] = TAG_PENDING;
        tag_accept[tag] = cycle;
        tag_eligible[tag] = cycle - last_unready_cycle > longint'(READY_HISTORY);
      end
      if (first_accept_cycle < 0)
        first_accept_cycle = cycle;
      last_accept_cycle = cycle;
      last_progress_cycle = cycle;
      packet_index++;
    end

    // lane outputs
    if (judged) begin
      for (int k = 0; k < LANES; k++) begin
        beat = pack_data[BEAT_W*k +: BEAT_W];

        if (previous_judged && previous_valid[k] && !previous_ready[k]) begin
          if (!pack_valid[k])
            fail($sformatf("lane %0d dropped pack_valid without a transfer", k));
          else if (beat != previous_data[k])
            fail($sformatf("lane %0d changed pack_data while stalled\n  before %h\n  after  %h", k, previous_data[k], beat));
        end

        // the output register loads only with a beat, so idle data holds
        if (previous_steady && steady && !previous_valid[k] && !pack_valid[k] && beat != previous_data[k])
          fail($sformatf("lane %0d changed pack_data while pack_valid was low\n  before %h\n  after  %h", k, previous_data[k], beat));

        if (pack_valid[k] && beat_count[k] >= expected_count[k])
          fail($sformatf("lane %0d offers beat %0d beyond the %0d expected\n  got %h", k, beat_count[k], expected_count[k], beat));

        // latency: first result beat of each triangle
        if (pack_valid[k] && !second_beat[k] && beat[RESULT_FIRST]) begin
          tag = beat[RESULT_TAG_LSB +: 16];
          if (tag_state[tag] == TAG_PENDING) begin
            tag_state[tag] = TAG_CLOSED;
            first_results++;
            latency = cycle - tag_accept[tag];
            if (tag_eligible[tag] && last_unready_cycle < tag_accept[tag]) begin
              latency_counted++;
              if (latency > longint'(latency_worst))
                latency_worst = int'(latency);
              if (latency > longint'(LATENCY_LIMIT))
                fail($sformatf("tag %h: first result %0d cycles after acceptance, limit %0d", tag, latency, LATENCY_LIMIT));
            end
          end
        end

        if (pack_valid[k] && pack_ready[k]) begin
          index = beat_count[k];
          if (index < STORED_BEATS && beat != expected_beats[k][STORED_BEATS * segment + index])
            fail($sformatf("lane %0d segment %s beat %0d mismatch\n  expected %h\n  got      %h",
                           k, segment == 0 ? "A" : "B", index, expected_beats[k][STORED_BEATS * segment + index], beat));
          beat_hash[k] = hash_beat(beat_hash[k], beat);
          beat_count[k]++;
          if (!second_beat[k])
            lane_tag[k] = beat[RESULT_TAG_LSB +: 16];
          if (stream_tag != '0 && lane_tag[k] == stream_tag) begin
            if (stream_beats[k] == 0)
              stream_first[k] = cycle;
            stream_last[k] = cycle;
            stream_beats[k]++;
          end
          second_beat[k] = second_beat[k] ? 1'b0 : beat[RESULT_TWO_BEATS];
          last_progress_cycle = cycle;
          if (complete_cycle < 0 && all_complete())
            complete_cycle = cycle;
        end
      end
    end

    if (pack_valid == '0)
      quiet_edges++;
    else
      quiet_edges = 0;
    if (judged && pack_valid != '0)
      last_valid_cycle = cycle;

    // attribute bus
    if (cycle >= 3) begin
      if (attr_out_valid !== attr_stage2_valid)
        fail($sformatf("attr_out_valid %b, expected %b", attr_out_valid, attr_stage2_valid));
      else if (attr_seen && attr_out_data !== attr_stage2_data)
        fail($sformatf("attr_out_data %s\n  expected %h\n  got      %h",
                       attr_stage2_valid ? "mismatch" : "changed while attr_out_valid was low",
                       attr_stage2_data, attr_out_data));
      if (attr_stage2_valid)
        attr_passed++;
    end

    // chains are not stitched in the RTL
    if (outputs_defined && scan_out !== '0)
      fail($sformatf("scan_out %h, expected low", scan_out));
    if (attr_in_valid && !rst_n)
      attr_dropped++;
    // each stage's data loads on its incoming valid alone, so a transfer
    // dropped by reset still moves the data one stage on
    attr_stage2_valid = attr_stage1_valid && rst_n;
    if (attr_stage1_valid) begin
      attr_stage2_data = attr_stage1_data;
      attr_seen = 1;
    end
    attr_stage1_valid = attr_in_valid && rst_n;
    if (attr_in_valid)
      attr_stage1_data = attr_in_data;

    if (pack_ready != '1)
      last_unready_cycle = cycle;
    previous_judged = judged;
    previous_steady = steady;
    previous_valid = pack_valid;
    previous_ready = pack_ready;
    for (int k = 0; k < LANES; k++)
      previous_data[k] = pack_data[BEAT_W*k +: BEAT_W];
  endtask

  always @(posedge clk)
    if (!finished)
      monitor_edge();

  // drivers, called at the falling edge
  task automatic drive_setup();
    bit offer_pending;
    bit gap;
    offer_pending = setup_valid && !setup_fired;

    if (offer_pending && setup_ready)
      return;

    gap = 0;
    if (gap_cycles > 0) begin
      gap_cycles--;
      gap = 1;
    end else if (setup_gaps) begin
      if ($urandom % 40 == 0)
        gap_cycles = random_range(20, 80);
      else if ($urandom % 4 == 0)
        gap_cycles = random_range(1, 3);
    end

    if (packet_index >= setup_stop() || !rst_n)
      setup_valid = 0;
    else if (gap)
      setup_valid = 0;
    else if (latency_run && !offer_pending && large_triangle(packets[packet_index][65:0])
             && (quiet_edges < longint'(DRAIN_QUIET) || !setup_ready))
      setup_valid = 0;
    else begin
      setup_valid = 1;
      setup_data = packets[packet_index];
    end
  endtask

  task automatic next_ready_phase();
    case (ready_mode)
      READY_STALL_ONE: begin
        ready_phase = random_range(0, 2);
        ready_phase_cycles = ready_phase == 1 ? random_range(150, 600) : random_range(50, 300);
      end
      READY_STALL_ALL: begin
        ready_phase = random_range(0, 3);
        ready_phase_cycles = ready_phase == 1 ? random_range(100, 400) : random_range(80, 300);
      end
      default: begin
        ready_phase = random_range(0, 2);
        ready_phase_cycles = ready_phase == 1 ? random_range(20, 80) : random_range(40, 250);
      end
    endcase
  endtask

  // phase 0 ready, 1 long stall, 2 random, 3 slow random per lane
  task automatic drive_ready();
    logic [LANES-1:0] ready;
    ready = '1;

    if (tail || !rst_n || ready_mode == READY_ALWAYS) begin
      ready = '1;
    end else begin
      if (ready_phase_cycles == 0)
        next_ready_phase();
      ready_phase_cycles--;
      case (ready_mode)
        READY_STALL_ONE: begin
          if (ready_phase == 1)
            ready[stall_lane] = 1'b0;
          else if (ready_phase == 2)
            ready[stall_lane] = $urandom % 2 == 0;
        end
        READY_STALL_ALL: begin
          if (ready_phase == 1)
            ready = '0;
          else if (ready_phase == 2)
            for (int k = 0; k < LANES; k++)
              ready[k] = $urandom % 5 < 3;
          else if (ready_phase == 3) begin
            ready = pack_ready;
            for (int k = 0; k < LANES; k++)
              if ($urandom % 16 == 0)
                ready[k] = ~ready[k];
          end
        end
        default: begin
          if (ready_phase == 1)
            ready = '0;
          else if (ready_phase == 2)
            for (int k = 0; k < LANES; k++)
              ready[k] = $urandom % 2 == 0;
        end
      endcase
    end

    if (stall_cycles > 0 && !tail) begin
      stall_cycles--;
      ready[stall_lane] = 1'b0;
    end
    if (hold_state != HOLD_OFF) begin
      ready = '1;
      if (hold_state == HOLD_ON)
        ready[hold_lane] = 1'b0;
    end
    pack_ready = ready;
  endtask

  // phase 0 back to back, 1 sparse, 2 off
  task automatic drive_attr();
    if (attr_force_cycles > 0) begin
      attr_force_cycles--;
      attr_in_valid = 1;
      attr_in_data = random_attr();
    end else if (attr_active) begin
      if (attr_phase_cycles == 0) begin
        attr_phase = random_range(0, 2);
        attr_phase_cycles = attr_phase == 2 ? random_range(8, 64) : random_range(16, 128);
      end
      attr_phase_cycles--;
      attr_in_valid = attr_phase == 0 || (attr_phase == 1 && $urandom % 5 < 2);
      attr_in_data = random_attr();
    end else begin
      attr_in_valid = 0;
    end
  endtask

  task automatic drive();
    drive_setup();
    drive_ready();
    drive_attr();
  endtask

  task automatic advance();
    @(negedge clk);
    if (cycle > CYCLE_LIMIT)
      fail($sformatf("watchdog: run exceeded %0d cycles", CYCLE_LIMIT));
    if ((packet_index < packet_limit || beats_pending()) && cycle - last_progress_cycle > PROGRESS_LIMIT) begin
      show_counts();
      fail($sformatf("watchdog: no packet accepted and no beat taken for %0d cycles (packet %0d of %0d)",
                     PROGRESS_LIMIT, packet_index, packet_limit));
    end
  endtask

  task automatic cycles(int count);
    for (int i = 0; i < count; i++) begin
      advance();
      drive();
    end
  endtask

  // Each hold drains every lane and then holds one lane not ready while its
  // section is sent. The section first uses up that lane's credits, so its
  // later tiles, which do not go to that lane, complete only if issue waits
  // for the credits of a tile's own lanes alone.
  task automatic step_hold();
    bit done;
    if (segment != 0 || hold_index >= holds)
      return;

    if (hold_state == HOLD_OFF && packet_index >= hold_packet(hold_index))
      hold_state = HOLD_DRAIN;

    if (hold_state == HOLD_DRAIN) begin
      done = 1;
      for (int k = 0; k < LANES; k++)
        if (beat_count[k] < hold_count(hold_index, k))
          done = 0;
      if (done) begin
        hold_state = HOLD_ON;
        hold_lane = int'(hold_words[HOLD_WORDS * hold_index]);
      end
    end else if (hold_state == HOLD_ON) begin
      if (cycle - last_progress_cycle > HOLD_QUIET_LIMIT) begin
        show_counts();
        fail($sformatf("lane %0d held not ready: no packet accepted and no beat taken on another lane for %0d cycles (packet %0d of %0d)",
                       hold_lane, HOLD_QUIET_LIMIT, packet_index, hold_packet(hold_index + 1)));
      end
      done = packet_index >= hold_packet(hold_index + 1);
      for (int k = 0; k < LANES; k++)
        if (k != hold_lane && beat_count[k] < hold_count(hold_index + 1, k))
          done = 0;
      if (done) begin
        if (!pack_valid[hold_lane])
          fail($sformatf("lane %0d offers no beat at the end of its hold", hold_lane));
        hold_state = HOLD_OFF;
        hold_index++;
      end
    end
  endtask

  // runs the current segment until every packet is accepted and every beat taken
  task automatic run_segment();
    while (!(packet_index >= packet_limit && all_complete())) begin
      advance();
      if (packet_index >= packet_limit && quiet_edges > QUIET_LIMIT) begin
        show_counts();
        fail($sformatf("results stopped for %0d cycles with beats missing", QUIET_LIMIT));
      end
      if (reset_run && segment == 1 && !stall_done && packet_index >= packets_a + packets_b / 2) begin
        stall_done = 1;
        stall_cycles = LONG_STALL_CYCLES;
      end
      step_hold();
      drive();
    end
  endtask

  function automatic int busiest_lane_count();
    int most = 0;
    for (int k = 0; k < LANES; k++)
      if (beat_count[k] > most)
        most = beat_count[k];
    return most;
  endfunction

  function automatic bit reset_due();
    if (packet_index >= packet_limit && last_valid_cycle == cycle)
      return 1;
    return busiest_lane_count() >= RESET_BEAT_MARK;
  endfunction

  task automatic mid_run_reset();
    // reset once segment A has been sent, in a cycle after a lane offered a beat
    forever begin
      advance();
      if (packet_index + 1 >= packet_limit || busiest_lane_count() >= RESET_BEAT_MARK - 4)
        attr_force_cycles = 2;
      if (reset_due())
        break;
      if (packet_index >= packet_limit && cycle - last_accept_cycle > 64)
        fail("no result left after segment A was sent, so the reset case is too short");
      drive();
    end

    // attribute transfers also during the reset and right after it
    rst_n = 0;
    attr_force_cycles = MID_RESET_CYCLES + 3;
    drive();
    for (int i = 1; i < MID_RESET_CYCLES; i++)
      cycles(1);

    advance();
    rst_n = 1;
    packet_index = packets_a;
    packet_limit = packets_a + packets_b;
    drive();
  endtask

  // At 1x1 a lane that gets every tile of the stream triangle takes a beat
  // in every cycle, so a gap means that a tile waited for credits.
  task automatic check_stream();
    longint span;
    for (int k = 0; k < LANES; k++) begin
      span = stream_last[k] - stream_first[k] + 1;
      if (stream_beats[k] < STREAM_MIN_BEATS)
        fail($sformatf("lane %0d took %0d beats of tag %h, fewer than %0d", k, stream_beats[k], stream_tag, STREAM_MIN_BEATS));
      if (span != longint'(stream_beats[k]))
        fail($sformatf("lane %0d: %0d beats of tag %h took %0d cycles with every pack_ready high, so a tile waited for credits",
                       k, stream_beats[k], stream_tag, span));
    end
    $display("tag %h: %0d beats on each lane in as many cycles", stream_tag, stream_beats[0]);
  endtask

  task automatic report_end();
    real ratio;
    longint sustained;
    int tiles;
    int changes;

    // tail: no stray beats, every lane ready
    tail = 1;
    cycles(TAIL_CYCLES);

    for (int k = 0; k < LANES; k++) begin
      if (beat_count[k] != expected_count[k]) begin
        show_counts();
        fail($sformatf("lane %0d took %0d beats, expected %0d", k, beat_count[k], expected_count[k]));
      end
      if (beat_hash[k] != meta[(segment == 0 ? META_HASH_A : META_HASH_B) + k])
        fail($sformatf("lane %0d hash %h, expected %h over %0d beats", k, beat_hash[k],
                       meta[(segment == 0 ? META_HASH_A : META_HASH_B) + k], beat_count[k]));
    end

    if (!reset_run && first_results != int'(meta[META_TRIANGLES_A]))
      fail($sformatf("%0d triangles gave a first result, expected %0d", first_results, meta[META_TRIANGLES_A]));
    if (latency_run && (meta[META_TRIANGLES_A] == 0 || latency_counted != int'(meta[META_TRIANGLES_A])))
      fail($sformatf("latency counted for %0d triangles, expected %0d", latency_counted, meta[META_TRIANGLES_A]));
    if (attr_traffic && attr_passed < ATTR_MIN_PASSED)
      fail($sformatf("only %0d attribute transfers checked", attr_passed));
    if (reset_run && !stall_done)
      fail("the long stall after reset did not run");
    if (hold_index != holds)
      fail($sformatf("%0d of %0d lane holds ran", hold_index, holds));
    if (stream_tag != '0)
      check_stream();

    $display("packets %0d, beats %0d, first results %0d, latencies counted %0d, lane holds %0d, attribute transfers %0d passed and %0d dropped",
             packet_index, beats_taken(), first_results, latency_counted, hold_index, attr_passed, attr_dropped);
    if (reset_run)
      for (int k = 0; k < LANES; k++)
        $display("  lane %0d: %0d of %0d segment A beats before reset", k, prefix_count[k], meta[META_COUNT_A + k]);
    $display("FIGURE latency_cycles %0d", latency_worst);

    if (full_run || walk_run) begin
      tiles = int'(meta[META_TILES_A]);
      changes = int'(meta[META_CHANGES_A]);
      if (tiles == 0 || first_accept_cycle < 0 || complete_cycle < 0)
        fail("no sustained workload to measure");
      sustained = complete_cycle - first_accept_cycle;
      ratio = real'(sustained) / real'(2 * tiles + changes);
      if (full_run) begin
        $display("FIGURE sustained_cycles %0d", sustained);
        $display("FIGURE sustained_tiles %0d", tiles);
        $display("FIGURE sustained_rate_changes %0d", changes);
      end else begin
        $display("walk: %0d cycles for %0d tiles and %0d rate changes", sustained, tiles, changes);
      end
      $display("tile_rate_ratio %0.4f", ratio);
      if (walk_run && ratio > WALK_RATIO_LIMIT)
        fail($sformatf("tile rate ratio %0.4f above %0.2f", ratio, WALK_RATIO_LIMIT));
    end

    if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // main sequence
  initial begin
    finished = 0;
    cycle = -1;
    reset_age = 0;
    after_rise = 1000;
    outputs_defined = 0;
    previous_judged = 0;
    previous_steady = 0;
    ready_rose = 0;
    packet_index = 0;
    packet_limit = 0;
    setup_fired = 0;
    first_accept_cycle = -1;
    last_accept_cycle = 0;
    last_progress_cycle = 0;
    complete_cycle = -1;
    quiet_edges = 0;
    last_valid_cycle = -1000;
    last_unready_cycle = -1000;
    latency_worst = 0;
    latency_counted = 0;
    first_results = 0;
    attr_stage1_valid = 0;
    attr_stage2_valid = 0;
    attr_stage1_data = '0;
    attr_stage2_data = '0;
    attr_seen = 0;
    attr_passed = 0;
    attr_dropped = 0;
    gap_cycles = 0;
    ready_phase = 0;
    ready_phase_cycles = 0;
    stall_lane = 0;
    stall_cycles = 0;
    stall_done = 0;
    tail = 0;
    attr_phase = 0;
    attr_phase_cycles = 0;
    attr_force_cycles = 0;
    attr_active = 0;
    hold_index = 0;
    hold_state = HOLD_OFF;
    hold_lane = 0;
    previous_valid = '0;
    previous_ready = '0;
    for (int k = 0; k < LANES; k++) begin
      previous_data[k] = '0;
      prefix_count[k] = 0;
      lane_tag[k] = '0;
      stream_beats[k] = 0;
      stream_first[k] = 0;
      stream_last[k] = 0;
    end
    for (int t = 0; t < TAGS; t++) begin
      tag_state[t] = TAG_FREE;
      tag_accept[t] = 0;
      tag_eligible[t] = 0;
    end

    rst_n = 0;
    engine_id = '0;
    setup_valid = 0;
    setup_data = '0;
    pack_ready = '1;
    attr_in_valid = 0;
    attr_in_data = '0;
    scan_en = 0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test= given");
    idle_run = test_name == "idle";
    walk_run = test_name == "walk";
    full_run = test_name == "full";
    latency_run = test_name == "latency";
    reset_run = test_name == "reset";
    attr_run = test_name == "attr";
    setup_gaps = 0;
    attr_traffic = 0;
    ready_mode = READY_ALWAYS;
    case (test_name)
      "full", "walk", "idle", "partial", "depth", "latency": ;
      "stall_one": begin
        setup_gaps = 1;
        attr_traffic = 1;
        ready_mode = READY_STALL_ONE;
      end
      "stall_all": begin
        setup_gaps = 1;
        attr_traffic = 1;
        ready_mode = READY_STALL_ALL;
      end
      "config": begin
        setup_gaps = 1;
        ready_mode = READY_CREDIT;
      end
      "malformed", "attr": begin
        setup_gaps = 1;
        attr_traffic = 1;
      end
      "reset": attr_traffic = 1;
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    load_case();
    engine_id = meta[META_ENGINE][2:0];
    if (idle_run && packets_a + packets_b != 0)
      fail("the idle case holds packets");
    if (reset_run && (packets_a == 0 || packets_b < 2))
      fail("the reset case needs packets in segment A and at least two in segment B");
    if (!reset_run && packets_b != 0)
      fail("segment B is only used by the reset run");
    if (stream_tag != '0 && (ready_mode != READY_ALWAYS || holds > 0))
      fail("the stream check needs every pack_ready high");

    // the stalled lane is the busiest one of its segment before any hold
    for (int k = 1; k < LANES; k++)
      if (stall_weight(k) > stall_weight(stall_lane))
        stall_lane = k;

    start_segment(0);
    packet_limit = packets_a;
    $display("run %s: engine %0d, %0d + %0d packets, period %0.3f ns", test_name, engine_id, packets_a, packets_b, period_ns);

    // initial reset
    for (int i = 0; i < RESET_CYCLES; i++)
      @(negedge clk);
    rst_n = 1;
    attr_active = attr_traffic;
    drive();

    if (idle_run) begin
      cycles(IDLE_CYCLES);
    end else if (reset_run) begin
      mid_run_reset();
      run_segment();
    end else begin
      run_segment();
      if (attr_run && cycle < longint'(ATTR_RUN_CYCLES))
        cycles(ATTR_RUN_CYCLES - int'(cycle));
    end

    report_end();
  end

endmodule
