`timescale 1ns/1ps

module alcor_suf_tb;

  // SIZES
  localparam int BEATS = 27;
  localparam int RESULT_BEATS = 32;
  localparam int ROWS = 4;
  localparam int COLUMNS = 4;
  localparam int TILES = 4;
  localparam int PHIS = 16;
  localparam int FRAME_COLUMNS = 18;
  localparam int TOWERS = 108;
  localparam int KERNEL_WORDS = 256;
  localparam int MAX_EVENTS = 1024;
  localparam int CASE_SETS = 3;
  localparam int CASE_EVENTS = 64;
  localparam int NO_TAG = -1;
  localparam int MAX_ERRORS = 20;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_FRAME_ERRORS = 12'h00C;
  localparam logic [11:0] ADDR_EVENTS = 12'h010;
  localparam logic [11:0] ADDR_KWORD_LO = 12'h020;
  localparam logic [11:0] ADDR_KWORD_HI = 12'h024;
  localparam logic [11:0] ADDR_KACCESS = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h5355_0100;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int NO_RESPONSE = -1;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_clk = 1'b0;
  logic axil_rst_n = 1'b0;
  logic [9:0] scan_out;
  logic [63:0] s_tower_tdata = '0;
  logic s_tower_tvalid = 1'b0;
  logic s_tower_tlast = 1'b0;
  logic s_tower_tready;
  logic [31:0] m_result_tdata;
  logic m_result_tvalid;
  logic m_result_tlast;
  logic m_result_tready = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;

  alcor_suf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (10'b0),
    .scan_out       (scan_out),
    .s_tower_tdata  (s_tower_tdata),
    .s_tower_tvalid (s_tower_tvalid),
    .s_tower_tlast  (s_tower_tlast),
    .s_tower_tready (s_tower_tready),
    .m_result_tdata (m_result_tdata),
    .m_result_tvalid(m_result_tvalid),
    .m_result_tlast (m_result_tlast),
    .m_result_tready(m_result_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready)
  );

  // CLOCKS
  real clk_period = 7.5;
  real axil_period = 14.99;
  real axil_phase = 2.9;
  real reset_ns = 300.0;
  longint cycle = 0;
  longint axil_cycle = 0;
  int seed = 1;
  string test_name = "workload";

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.5;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // The fabric clock starts at a seed-dependent phase, so runs see different alignments.
  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    axil_phase = 1.3 + 0.61 * ((phase_seed * 7) % 11);
    #(axil_phase);
    forever begin
      #(axil_period / 2.0);
      axil_clk = ~axil_clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge axil_clk)
    axil_cycle <= axil_cycle + 1;

  // FAILURES
  int errors = 0;
  bit checks_armed = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [%s] cycle %0d: %s", test_name, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL [%s] stopped after %0d failures", test_name, errors);
      $finish;
    end
  endfunction

  function automatic string response_name(int response);
    case (response)
      OKAY: return "OKAY";
      1: return "EXOKAY";
      SLVERR: return "SLVERR";
      3: return "DECERR";
      default: return "no response";
    endcase
  endfunction

  // CASE SETS
  string case_names [CASE_SETS] = '{"workload", "corner", "ksets"};
  logic [63:0] case_towers [CASE_SETS][CASE_EVENTS * BEATS];
  logic [31:0] case_results [CASE_SETS][CASE_EVENTS * RESULT_BEATS];
  logic [47:0] case_kernel [CASE_SETS][KERNEL_WORDS];
  logic [1:0] case_kset [CASE_SETS][CASE_EVENTS];
  logic [5:0] case_ring [CASE_SETS];
  int case_events [CASE_SETS];

  logic [15:0] workload_config [2];
  logic [47:0] workload_kernel [KERNEL_WORDS];
  logic [3:0] workload_events [64];
  logic [63:0] workload_towers [64 * BEATS];
  logic [31:0] workload_results [64 * RESULT_BEATS];
  logic [15:0] corner_config [2];
  logic [47:0] corner_kernel [KERNEL_WORDS];
  logic [3:0] corner_events [16];
  logic [63:0] corner_towers [16 * BEATS];
  logic [31:0] corner_results [16 * RESULT_BEATS];
  logic [15:0] ksets_config [2];
  logic [47:0] ksets_kernel [KERNEL_WORDS];
  logic [3:0] ksets_events [16];
  logic [63:0] ksets_towers [16 * BEATS];
  logic [31:0] ksets_results [16 * RESULT_BEATS];

  task automatic read_cases();
    $readmemh("tests/cases/workload_config.hex", workload_config);
    $readmemh("tests/cases/workload_kernel.hex", workload_kernel);
    $readmemh("tests/cases/workload_events.hex", workload_events);
    $readmemh("tests/cases/workload_towers.hex", workload_towers);
    $readmemh("tests/cases/workload_results.hex", workload_results);
    $readmemh("tests/cases/corner_config.hex", corner_config);
    $readmemh("tests/cases/corner_kernel.hex", corner_kernel);
    $readmemh("tests/cases/corner_events.hex", corner_events);
    $readmemh("tests/cases/corner_towers.hex", corner_towers);
    $readmemh("tests/cases/corner_results.hex", corner_results);
    $readmemh("tests/cases/ksets_config.hex", ksets_config);
    $readmemh("tests/cases/ksets_kernel.hex", ksets_kernel);
    $readmemh("tests/cases/ksets_events.hex", ksets_events);
    $readmemh("tests/cases/ksets_towers.hex", ksets_towers);
    $readmemh("tests/cases/ksets_results.hex", ksets_results);

    case_ring[0] = workload_config[0][5:0];
    case_events[0] = int'(workload_config[1]);
    case_ring[1] = corner_config[0][5:0];
    case_events[1] = int'(corner_config[1]);
    case_ring[2] = ksets_config[0][5:0];
    case_events[2] = int'(ksets_config[1]);
    if (case_events[0] != 64 || case_events[1] != 16 || case_events[2] != 16)
      fail($sformatf("case sets hold %0d, %0d and %0d events, expected 64, 16 and 16",
                     case_events[0], case_events[1], case_events[2]));

    for (int a = 0; a < KERNEL_WORDS; a++) begin
      case_kernel[0][a] = workload_kernel[a];
      case_kernel[1][a] = corner_kernel[a];
      case_kernel[2][a] = ksets_kernel[a];
    end
    for (int e = 0; e < 64; e++) begin
      case_kset[0][e] = workload_events[e][1:0];
      for (int b = 0; b < BEATS; b++)
        case_towers[0][e * BEATS + b] = workload_towers[e * BEATS + b];
      for (int b = 0; b < RESULT_BEATS; b++)
        case_results[0][e * RESULT_BEATS + b] = workload_results[e * RESULT_BEATS + b];
    end
    for (int e = 0; e < 16; e++) begin
      case_kset[1][e] = corner_events[e][1:0];
      case_kset[2][e] = ksets_events[e][1:0];
      for (int b = 0; b < BEATS; b++) begin
        case_towers[1][e * BEATS + b] = corner_towers[e * BEATS + b];
        case_towers[2][e * BEATS + b] = ksets_towers[e * BEATS + b];
      end
      for (int b = 0; b < RESULT_BEATS; b++) begin
        case_results[1][e * RESULT_BEATS + b] = corner_results[e * RESULT_BEATS + b];
        case_results[2][e * RESULT_BEATS + b] = ksets_results[e * RESULT_BEATS + b];
      end
    end
  endtask

  // ARITHMETIC
  // Our own form of the specification's arithmetic and update order, checked against every
  // vector at start-up, gives the expected results of frames with random data.
  function automatic logic [7:0] kernel_address(logic [1:0] kset, logic [5:0] ring_base, int row);
    logic [5:0] ring;
    ring = ring_base + 6'(row);
    return {kset, ring};
  endfunction

  function automatic void unfold_event(input logic [63:0] beats [BEATS], input logic [47:0] words [ROWS],
                                       output logic [31:0] results [RESULT_BEATS]);
    longint towers [TOWERS];
    longint sums [ROWS][PHIS];
    longint energy [ROWS][PHIS];
    longint sum;
    longint product;
    longint difference;
    longint scaled;
    longint west;
    longint east;
    longint north;
    longint south;
    int phi;

    for (int n = 0; n < TOWERS; n++)
      towers[n] = longint'(beats[n / 4][16 * (n % 4) +: 16]);

    // window sums
    for (int row = 0; row < ROWS; row++) begin
      for (int p = 0; p < PHIS; p++) begin
        sum = 0;
        for (int i = 0; i < 3; i++)
          for (int j = 0; j < 3; j++)
            sum += towers[FRAME_COLUMNS * (row + i) + p + j];
        sums[row][p] = (sum > 65535) ? 65535 : sum;
        energy[row][p] = 0;
      end
    end

    // sweeps in the order (sweep, c, r, tile)
    for (int sweep = 0; sweep < 4; sweep++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        for (int r = 0; r < ROWS; r++) begin
          for (int tile = 0; tile < TILES; tile++) begin
            phi = COLUMNS * tile + c;
            west = (phi > 0) ? energy[r][phi - 1] : 0;
            east = (phi < PHIS - 1) ? energy[r][phi + 1] : 0;
            north = (r > 0) ? energy[r - 1][phi] : 0;
            south = (r < ROWS - 1) ? energy[r + 1][phi] : 0;
            product = longint'(words[r][8:0]) * west + longint'(words[r][17:9]) * east
                    + longint'(words[r][26:18]) * north + longint'(words[r][35:27]) * south;
            difference = sums[r][phi] - ((product + 256) >>> 9);
            scaled = (difference * longint'(words[r][47:36]) + 1024) >>> 11;
            energy[r][phi] = (scaled < 0) ? 0 : ((scaled > 65535) ? 65535 : scaled);
          end
        end
      end
    end

    // result beats in the order of the last sweep
    for (int c = 0; c < COLUMNS; c++) begin
      for (int r = 0; r < ROWS; r++) begin
        results[2 * (4 * c + r)] = {16'(energy[r][4 + c]), 16'(energy[r][c])};
        results[2 * (4 * c + r) + 1] = {16'(energy[r][12 + c]), 16'(energy[r][8 + c])};
      end
    end
  endfunction

  task automatic check_model_against_vectors();
    logic [63:0] beats [BEATS];
    logic [47:0] words [ROWS];
    logic [31:0] results [RESULT_BEATS];
    int mismatches;
    mismatches = 0;
    for (int s = 0; s < CASE_SETS; s++) begin
      for (int e = 0; e < case_events[s]; e++) begin
        for (int b = 0; b < BEATS; b++)
          beats[b] = case_towers[s][e * BEATS + b];
        for (int r = 0; r < ROWS; r++)
          words[r] = case_kernel[s][kernel_address(case_kset[s][e], case_ring[s], r)];
        unfold_event(beats, words, results);
        for (int b = 0; b < RESULT_BEATS; b++) begin
          if (results[b] !== case_results[s][e * RESULT_BEATS + b]) begin
            mismatches++;
            if (mismatches < 5)
              fail($sformatf("bench arithmetic differs from the %s vectors: event %0d beat %0d expected %08h got %08h",
                             case_names[s], e, b, case_results[s][e * RESULT_BEATS + b], results[b]));
          end
        end
      end
    end
    if (mismatches == 0)
      $display("bench arithmetic matches all %0d vector events", case_events[0] + case_events[1] + case_events[2]);
  endtask

  // KERNEL AND CONTROL SHADOWS
  logic [47:0] table_shadow [KERNEL_WORDS];
  logic [1:0] ctrl_kset = 2'd0;
  logic [5:0] ctrl_ring = 6'd0;

  // BACKGROUND REGISTER TRAFFIC
  bit background_stop = 1'b0;
  bit background_done = 1'b1;
  int background_accesses = 0;
  int background_kernel = 0;
  int events_seen = 0;
  bit background_writing = 1'b0;                 // a kernel write whose outcome is not known
  logic [7:0] background_address = '0;
  logic [47:0] background_word = '0;

  // EVENTS
  logic [63:0] event_beats [MAX_EVENTS][BEATS];
  logic [1:0] event_kset [MAX_EVENTS];
  logic [5:0] event_ring [MAX_EVENTS];
  int event_tag [MAX_EVENTS];
  longint event_in_cycle [MAX_EVENTS];
  longint event_out_cycle [MAX_EVENTS];
  longint event_done_cycle [MAX_EVENTS];
  int event_count = 0;
  int expect_queue [$];

  // TOWER STREAM DRIVER
  typedef struct packed {
    logic [63:0] data;
    logic last;
    logic [31:0] tag;
    logic [7:0] index;
    logic [15:0] gap;
  } stream_beat_t;

  stream_beat_t stream_queue [$];
  stream_beat_t stream_current = '0;
  bit stream_hold = 1'b0;
  bit stream_accepted = 1'b0;
  bit gap_drawn = 1'b0;
  int idle_left = 0;
  int gap_percent = 0;
  int gap_max = 3;

  function automatic int draw_gap();
    if (gap_percent > 0 && $urandom_range(0, 99) < gap_percent)
      return $urandom_range(1, gap_max);
    return 0;
  endfunction

  function automatic void present_next();
    stream_current = stream_queue.pop_front();
    s_tower_tdata = stream_current.data;
    s_tower_tlast = stream_current.last;
    s_tower_tvalid = 1'b1;
    gap_drawn = 1'b0;
  endfunction

  always @(posedge clk) begin
    stream_accepted = s_tower_tvalid && s_tower_tready;
    if (stream_accepted) begin
      frame_beat(stream_current);
    end
  end

  task automatic drive_stream();
    if (!rst_n) begin
      s_tower_tvalid = 1'b0;
      gap_drawn = 1'b0;
      idle_left = 0;
    end else if (!s_tower_tvalid || stream_accepted) begin
      s_tower_tvalid = 1'b0;
      s_tower_tdata = {$urandom, $urandom};
      s_tower_tlast = 1'($urandom);
      if (!stream_hold && stream_queue.size() > 0) begin
        if (!gap_drawn) begin
          idle_left = int'(stream_queue[0].gap) + draw_gap();
          gap_drawn = 1'b1;
        end
        if (idle_left > 0)
          idle_left--;
        else
          present_next();
      end
    end
  endtask

  // A beat waiting at the release of the compute reset is presented in that very cycle.
  always @(posedge rst_n) begin
    #0.01;
    if (checks_armed && !s_tower_tvalid && !stream_hold && stream_queue.size() > 0)
      present_next();
  end

  // FRAME RULES OF THE INTERFACE
  int frame_index = 0;
  bit frame_discard = 1'b0;
  logic [63:0] frame_data [BEATS];
  int frame_tag = NO_TAG;
  logic [1:0] frame_kset = 2'd0;
  logic [5:0] frame_ring = 6'd0;
  int good_events = 0;
  int frame_errors = 0;
  int dropped_frames = 0;

  function automatic void accept_event();
    int id;
    if (event_count >= MAX_EVENTS) begin
      fail("bench event table full");
      return;
    end
    id = event_count;
    event_count++;
    for (int b = 0; b < BEATS; b++)
      event_beats[id][b] = frame_data[b];
    event_kset[id] = frame_kset;
    event_ring[id] = frame_ring;
    event_tag[id] = frame_tag;
    event_in_cycle[id] = cycle;
    event_out_cycle[id] = -1;
    event_done_cycle[id] = -1;
    expect_queue.push_back(id);
    good_events++;
  endfunction

  function automatic void drop_frame();
    dropped_frames++;
    if (frame_errors < 65535)
      frame_errors++;
  endfunction

  function automatic void frame_beat(stream_beat_t beat);
    if (frame_discard) begin
      if (beat.last)
        frame_discard = 1'b0;
      frame_index = 0;
      return;
    end
    if (frame_index == 0) begin
      frame_kset = ctrl_kset;
      frame_ring = ctrl_ring;
      frame_tag = int'(beat.tag);
    end
    if (int'(beat.tag) != frame_tag || int'(beat.index) != frame_index)
      frame_tag = NO_TAG;
    frame_data[frame_index] = beat.data;
    if (frame_index == BEATS - 1) begin
      if (beat.last)
        accept_event();
      else begin
        drop_frame();
        frame_discard = 1'b1;
      end
      frame_index = 0;
    end else if (beat.last) begin
      drop_frame();
      frame_index = 0;
    end else begin
      frame_index++;
    end
  endfunction

  // EXPECTED RESULTS
  // Computed when the first beat of the event appears. A kernel set can't change between an
  // event's beat 0 and its last kernel read, so the shadow table then holds the event's words.
  function automatic void expected_results(int id, output logic [31:0] results [RESULT_BEATS]);
    logic [47:0] words [ROWS];
    logic [63:0] beats [BEATS];
    bit use_vector;
    int set;
    int index;
    for (int r = 0; r < ROWS; r++)
      words[r] = table_shadow[kernel_address(event_kset[id], event_ring[id], r)];
    use_vector = 1'b0;
    if (event_tag[id] != NO_TAG) begin
      set = event_tag[id] / 256;
      index = event_tag[id] % 256;
      use_vector = (event_kset[id] == case_kset[set][index]) && (event_ring[id] == case_ring[set]);
      for (int r = 0; r < ROWS; r++)
        if (words[r] !== case_kernel[set][kernel_address(event_kset[id], event_ring[id], r)])
          use_vector = 1'b0;
    end
    if (use_vector) begin
      for (int b = 0; b < RESULT_BEATS; b++)
        results[b] = case_results[set][index * RESULT_BEATS + b];
    end else begin
      for (int b = 0; b < BEATS; b++)
        beats[b] = event_beats[id][b];
      unfold_event(beats, words, results);
    end
  endfunction

  function automatic string event_name(int id);
    if (id < 0)
      return "none";
    if (event_tag[id] == NO_TAG)
      return $sformatf("event %0d (random data, set %0d)", id, event_kset[id]);
    return $sformatf("event %0d (%s %0d, set %0d)", id, case_names[event_tag[id] / 256], event_tag[id] % 256,
                     event_kset[id]);
  endfunction

  // RESULT STREAM MONITOR
  int out_beat = 0;
  bit out_started = 1'b0;
  int out_event = -1;
  logic [31:0] out_expected [RESULT_BEATS];
  int frames_out = 0;
  int stray_beats = 0;

  always @(posedge clk) begin
    if (checks_armed && rst_n) begin
      if (m_result_tvalid && !out_started) begin
        if (expect_queue.size() == 0) begin
          if (m_result_tready) begin
            stray_beats++;
            if (stray_beats <= 3)
              fail($sformatf("result beat %08h (tlast %0d) with no event outstanding", m_result_tdata, m_result_tlast));
          end
        end else begin
          out_event = expect_queue[0];
          event_out_cycle[out_event] = cycle;
          expected_results(out_event, out_expected);
          out_started = 1'b1;
        end
      end
      if (m_result_tvalid && m_result_tready && out_started) begin
        if (m_result_tdata !== out_expected[out_beat])
          fail($sformatf("%s beat %0d expected %08h got %08h", event_name(out_event), out_beat,
                         out_expected[out_beat], m_result_tdata));
        if (m_result_tlast !== (out_beat == RESULT_BEATS - 1))
          fail($sformatf("%s beat %0d tlast expected %0d got %0d", event_name(out_event), out_beat,
                         out_beat == RESULT_BEATS - 1, m_result_tlast));
        out_beat++;
        if (out_beat == RESULT_BEATS) begin
          event_done_cycle[out_event] = cycle;
          void'(expect_queue.pop_front());
          frames_out++;
          out_beat = 0;
          out_started = 1'b0;
        end
      end
    end
  end

  // RESULT READY
  int ready_percent = 100;
  int ready_burst = 0;
  int ready_run = 0;
  logic [RESULT_BEATS-1:0] ready_hold_beats = '0;   // beats of every frame at which tready falls
  int ready_hold_cycles = 6;
  int ready_hold_left = 0;
  int ready_held_frame = -1;
  int ready_held_beat = -1;

  task automatic drive_ready();
    if (ready_hold_left == 0 && out_started && m_result_tvalid && ready_hold_beats[out_beat] &&
        !(ready_held_frame == frames_out && ready_held_beat == out_beat)) begin
      ready_held_frame = frames_out;
      ready_held_beat = out_beat;
      ready_hold_left = ready_hold_cycles;
    end
    if (ready_hold_left > 0) begin
      ready_hold_left--;
      m_result_tready = 1'b0;
    end else if (ready_percent >= 100)
      m_result_tready = 1'b1;
    else if (ready_percent <= 0)
      m_result_tready = 1'b0;
    else if (ready_run > 0)
      ready_run--;
    else begin
      m_result_tready = ($urandom_range(0, 99) < ready_percent);
      ready_run = $urandom_range(0, ready_burst);
    end
  endtask

  // CLK DOMAIN INPUTS
  // Changed at the falling edge of clk, a time step that the clock needs anyway, because every
  // extra time step evaluates the whole design. Waits in the tests resume on clk_driven.
  event clk_driven;

  always @(posedge clk) begin
    #(clk_period / 2.0);
    drive_stream();
    drive_ready();
    -> clk_driven;
  end

  // COMPUTE RESET BOOKKEEPING
  // The reset drops every event and the open frames on both streams and clears the registers.

  always @(negedge rst_n) begin
    stream_queue.delete();
    expect_queue.delete();
    out_beat = 0;
    out_started = 1'b0;
    out_event = -1;
    frame_index = 0;
    frame_discard = 1'b0;
    good_events = 0;
    frame_errors = 0;
    ctrl_kset = 2'd0;
    ctrl_ring = 6'd0;
    events_seen = 0;
  end

  // RESET WINDOWS
  // Outputs sampled at the edges from the assertion up to the second edge after the release.
  bit compute_window = 1'b0;
  int compute_edges = 0;
  bit fabric_window = 1'b0;
  int fabric_edges = 0;

  always @(posedge clk) begin
    if (checks_armed) begin
      if (!rst_n) begin
        compute_window = 1'b1;
        compute_edges = 0;
      end
      if (compute_window) begin
        if (s_tower_tready)
          fail("s_tower_tready high during the compute reset or within two clk cycles of its release");
        if (m_result_tvalid)
          fail("m_result_tvalid high during the compute reset or within two clk cycles of its release");
        if (rst_n) begin
          compute_edges++;
          if (compute_edges >= 2)
            compute_window = 1'b0;
        end
      end
    end
  end

  always @(negedge rst_n) begin
    #0.05;
    if (checks_armed && (s_tower_tready || m_result_tvalid))
      fail("s_tower_tready or m_result_tvalid still high after the compute reset was asserted");
  end

  function automatic bit axil_outputs_active();
    return s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid;
  endfunction

  always @(posedge axil_clk) begin
    if (checks_armed) begin
      if (!axil_rst_n) begin
        fabric_window = 1'b1;
        fabric_edges = 0;
      end
      if (fabric_window) begin
        if (axil_outputs_active())
          fail($sformatf("AXI4-Lite ready or valid high during the fabric reset or within two axil_clk cycles of its release (awready %0d wready %0d bvalid %0d arready %0d rvalid %0d)",
                         s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
        if (axil_rst_n) begin
          fabric_edges++;
          if (fabric_edges >= 2)
            fabric_window = 1'b0;
        end
      end
    end
  end

  always @(negedge axil_rst_n) begin
    #0.05;
    if (checks_armed && axil_outputs_active())
      fail("AXI4-Lite ready or valid still high after the fabric reset was asserted");
  end

  // AXI4-LITE RESPONSE ACCOUNTING
  int writes_open = 0;
  int reads_open = 0;

  always @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      writes_open = 0;
      reads_open = 0;
    end else if (checks_armed) begin
      if (s_axil_awready !== s_axil_wready)
        fail($sformatf("awready %0d and wready %0d not raised together", s_axil_awready, s_axil_wready));
      if (s_axil_bvalid && writes_open == 0)
        fail("bvalid with no write outstanding");
      if (s_axil_rvalid && reads_open == 0)
        fail("rvalid with no read outstanding");
      if (s_axil_bvalid && s_axil_bready)
        writes_open--;
      if (s_axil_rvalid && s_axil_rready)
        reads_open--;
      if (s_axil_awvalid && s_axil_awready)
        writes_open++;
      if (s_axil_arvalid && s_axil_arready)
        reads_open++;
    end
  end

  // PROTOCOL ASSERTIONS
  a_result_hold: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    m_result_tvalid && !m_result_tready |=> m_result_tvalid && $stable(m_result_tdata) && $stable(m_result_tlast))
    else fail("m_result_tvalid dropped or its payload changed before the handshake");

  a_tower_hold: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    s_tower_tvalid && !s_tower_tready |=> s_tower_tvalid && $stable(s_tower_tdata) && $stable(s_tower_tlast))
    else fail("bench broke the tower stream rule");

  a_write_response_hold: assert property (@(posedge axil_clk) disable iff (!axil_rst_n || !checks_armed)
    s_axil_bvalid && !s_axil_bready |=> s_axil_bvalid && $stable(s_axil_bresp))
    else fail("bvalid dropped or bresp changed before the handshake");

  a_read_response_hold: assert property (@(posedge axil_clk) disable iff (!axil_rst_n || !checks_armed)
    s_axil_rvalid && !s_axil_rready |=> s_axil_rvalid && $stable(s_axil_rdata) && $stable(s_axil_rresp))
    else fail("rvalid dropped or rdata or rresp changed before the handshake");

  a_write_address_hold: assert property (@(posedge axil_clk) disable iff (!axil_rst_n || !checks_armed)
    s_axil_awvalid && !s_axil_awready |=> s_axil_awvalid && $stable(s_axil_awaddr))
    else fail("bench broke the write address rule");

  a_write_data_hold: assert property (@(posedge axil_clk) disable iff (!axil_rst_n || !checks_armed)
    s_axil_wvalid && !s_axil_wready |=> s_axil_wvalid && $stable(s_axil_wdata) && $stable(s_axil_wstrb))
    else fail("bench broke the write data rule");

  a_read_address_hold: assert property (@(posedge axil_clk) disable iff (!axil_rst_n || !checks_armed)
    s_axil_arvalid && !s_axil_arready |=> s_axil_arvalid && $stable(s_axil_araddr))
    else fail("bench broke the read address rule");

  // AXI4-LITE MASTER
  // One process per channel drives the handshakes, and tests hand it their requests. Like the clk
  // domain inputs, its outputs change at the falling edge of axil_clk.
  semaphore write_lock = new(1);
  semaphore read_lock = new(1);
  semaphore kernel_lock = new(1);
  int response_delay_max = 0;
  int response_wait = 0;                         // axil_clk cycles before bready or rready rises
  realtime write_accept_time = 0.0;
  realtime write_response_time = 0.0;
  realtime read_accept_time = 0.0;
  realtime read_response_time = 0.0;

  bit write_go = 1'b0;
  bit write_done = 1'b0;
  logic [11:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strobe = '0;
  int write_response = NO_RESPONSE;
  bit read_go = 1'b0;
  bit read_done = 1'b0;
  logic [11:0] read_address = '0;
  logic [31:0] read_data = '0;
  int read_response = NO_RESPONSE;

  always begin : write_channel
    bit address_done;
    bit data_done;
    bit aborted;
    int waited;
    wait (write_go);
    write_response = NO_RESPONSE;
    address_done = 1'b0;
    data_done = 1'b0;
    aborted = !axil_rst_n;
    waited = 0;
    if (!aborted) begin
      s_axil_awaddr = write_address;
      s_axil_wdata = write_data;
      s_axil_wstrb = write_strobe;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      while (!(address_done && data_done) && !aborted) begin
        @(posedge axil_clk);
        if (!axil_rst_n) begin
          aborted = 1'b1;
        end else begin
          if (s_axil_awvalid && s_axil_awready) begin
            address_done = 1'b1;
            write_accept_time = $realtime;
          end
          if (s_axil_wvalid && s_axil_wready)
            data_done = 1'b1;
          waited++;
          if (waited > 400) begin
            fail($sformatf("write to %03h not accepted within 400 axil_clk cycles", write_address));
            aborted = 1'b1;
          end
        end
        #(axil_period / 2.0);
        if (address_done || aborted)
          s_axil_awvalid = 1'b0;
        if (data_done || aborted)
          s_axil_wvalid = 1'b0;
      end
    end
    if (!aborted) begin
      repeat (response_wait) begin
        @(posedge axil_clk);
        #(axil_period / 2.0);
      end
      if (response_delay_max > 0)
        repeat ($urandom_range(0, response_delay_max)) begin
          @(posedge axil_clk);
          #(axil_period / 2.0);
        end
      s_axil_bready = 1'b1;
      waited = 0;
      while (write_response == NO_RESPONSE && !aborted) begin
        @(posedge axil_clk);
        if (!axil_rst_n) begin
          aborted = 1'b1;
        end else if (s_axil_bvalid && s_axil_bready) begin
          write_response = int'(s_axil_bresp);
          write_response_time = $realtime;
        end else begin
          waited++;
          if (waited > 400) begin
            fail($sformatf("no write response for %03h within 400 axil_clk cycles", write_address));
            aborted = 1'b1;
          end
        end
      end
      #(axil_period / 2.0);
      s_axil_bready = 1'b0;
    end
    write_go = 1'b0;
    write_done = 1'b1;
  end

  always begin : read_channel
    bit address_done;
    bit aborted;
    int waited;
    wait (read_go);
    read_response = NO_RESPONSE;
    read_data = '0;
    address_done = 1'b0;
    aborted = !axil_rst_n;
    waited = 0;
    if (!aborted) begin
      s_axil_araddr = read_address;
      s_axil_arvalid = 1'b1;
      while (!address_done && !aborted) begin
        @(posedge axil_clk);
        if (!axil_rst_n) begin
          aborted = 1'b1;
        end else if (s_axil_arvalid && s_axil_arready) begin
          address_done = 1'b1;
          read_accept_time = $realtime;
        end else begin
          waited++;
          if (waited > 400) begin
            fail($sformatf("read of %03h not accepted within 400 axil_clk cycles", read_address));
            aborted = 1'b1;
          end
        end
        #(axil_period / 2.0);
        if (address_done || aborted)
          s_axil_arvalid = 1'b0;
      end
    end
    if (!aborted) begin
      repeat (response_wait) begin
        @(posedge axil_clk);
        #(axil_period / 2.0);
      end
      if (response_delay_max > 0)
        repeat ($urandom_range(0, response_delay_max)) begin
          @(posedge axil_clk);
          #(axil_period / 2.0);
        end
      s_axil_rready = 1'b1;
      waited = 0;
      while (read_response == NO_RESPONSE && !aborted) begin
        @(posedge axil_clk);
        if (!axil_rst_n) begin
          aborted = 1'b1;
        end else if (s_axil_rvalid && s_axil_rready) begin
          read_response = int'(s_axil_rresp);
          read_data = s_axil_rdata;
          read_response_time = $realtime;
        end else begin
          waited++;
          if (waited > 400) begin
            fail($sformatf("no read response for %03h within 400 axil_clk cycles", read_address));
            aborted = 1'b1;
          end
        end
      end
      #(axil_period / 2.0);
      s_axil_rready = 1'b0;
    end
    read_go = 1'b0;
    read_done = 1'b1;
  end

  // The request is presented in the time step of the call.
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output int response);
    write_lock.get(1);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_done = 1'b0;
    write_go = 1'b1;
    wait (write_done);
    response = write_response;
    write_lock.put(1);
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output int response);
    read_lock.get(1);
    read_address = address;
    read_done = 1'b0;
    read_go = 1'b1;
    wait (read_done);
    data = read_data;
    response = read_response;
    read_lock.put(1);
  endtask

  // REGISTER HELPERS
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int expected, input string what);
    int response;
    axil_write(address, data, strobe, response);
    if (response != expected)
      fail($sformatf("%s: write of %08h to %03h (wstrb %b) answered %s, expected %s", what, data, address, strobe,
                     response_name(response), response_name(expected)));
    if (response == OKAY && address == ADDR_FRAME_ERRORS)
      frame_errors = 0;
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    int response;
    axil_read(address, data, response);
    if (response != OKAY)
      fail($sformatf("%s: read of %03h answered %s, expected OKAY", what, address, response_name(response)));
    else if (data !== expected)
      fail($sformatf("%s: read of %03h expected %08h got %08h", what, address, expected, data));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input string what);
    int response;
    axil_read(address, data, response);
    if (response != OKAY)
      fail($sformatf("%s: read of %03h answered %s, expected OKAY", what, address, response_name(response)));
  endtask

  bit ctrl_changing = 1'b0;
  logic [31:0] ctrl_pending = '0;

  task automatic set_ctrl(input logic [1:0] kset, input logic [5:0] ring_base);
    ctrl_pending = {18'd0, ring_base, 6'd0, kset};
    ctrl_changing = 1'b1;
    reg_write(ADDR_CTRL, ctrl_pending, 4'hF, OKAY, "CTRL");
    ctrl_kset = kset;
    ctrl_ring = ring_base;
    ctrl_changing = 1'b0;
  endtask

  // Every enqueued beat has been accepted and nothing is presented.
  task automatic wait_stream_sent(input int limit);
    int waited;
    waited = 0;
    while ((stream_queue.size() > 0 || s_tower_tvalid) && waited < limit) begin
      next_cycle();
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("tower stream stuck: %0d beats queued, s_tower_tready %0d", stream_queue.size(), s_tower_tready));
  endtask

  // A CTRL write between frames, with the stream held, so that the next beat 0 sees the new KSET.
  task automatic change_ctrl(input logic [1:0] kset, input logic [5:0] ring_base);
    wait_stream_sent(20000);
    stream_hold = 1'b1;
    set_ctrl(kset, ring_base);
    stream_hold = 1'b0;
  endtask

  task automatic kernel_write(input logic [7:0] address, input logic [47:0] word, output int response);
    kernel_lock.get(1);
    reg_write(ADDR_KWORD_LO, word[31:0], 4'hF, OKAY, "KWORD_LO");
    reg_write(ADDR_KWORD_HI, {16'd0, word[47:32]}, 4'hF, OKAY, "KWORD_HI");
    axil_write(ADDR_KACCESS, {23'd0, 1'b1, address}, 4'b0011, response);
    if (response == OKAY)
      table_shadow[address] = word;
    kernel_lock.put(1);
  endtask

  task automatic kernel_read(input logic [7:0] address, output logic [47:0] word);
    logic [31:0] low;
    logic [31:0] high;
    kernel_lock.get(1);
    reg_write(ADDR_KACCESS, {23'd0, 1'b0, address}, 4'b0011, OKAY, "KACCESS read");
    reg_read(ADDR_KWORD_LO, low, "KWORD_LO after a kernel read");
    reg_read(ADDR_KWORD_HI, high, "KWORD_HI after a kernel read");
    if (high[31:16] !== 16'd0)
      fail($sformatf("KWORD_HI bits [31:16] read %04h, expected 0", high[31:16]));
    word = {high[15:0], low};
    kernel_lock.put(1);
  endtask

  task automatic kernel_check(input logic [7:0] address, input string what);
    logic [47:0] word;
    kernel_read(address, word);
    if (word !== table_shadow[address])
      fail($sformatf("%s: kernel word %02h expected %012h got %012h", what, address, table_shadow[address], word));
  endtask

  task automatic kernel_write_expect(input logic [7:0] address, input logic [47:0] word, input int expected,
                                     input string what);
    int response;
    logic [47:0] previous;
    previous = table_shadow[address];
    kernel_write(address, word, response);
    if (response != expected)
      fail($sformatf("%s: kernel write of %012h to %02h answered %s, expected %s", what, word, address,
                     response_name(response), response_name(expected)));
    if (response != OKAY)
      table_shadow[address] = previous;
    kernel_check(address, what);
  endtask

  task automatic load_kernel(input int set);
    int response;
    for (int a = 0; a < KERNEL_WORDS; a++) begin
      kernel_write(8'(a), case_kernel[set][a], response);
      if (response != OKAY)
        fail($sformatf("loading the %s kernel: write of word %02h answered %s", case_names[set], a,
                       response_name(response)));
    end
  endtask

  task automatic check_table(input string what);
    logic [47:0] word;
    int wrong;
    wrong = 0;
    for (int a = 0; a < KERNEL_WORDS; a++) begin
      kernel_read(8'(a), word);
      if (word !== table_shadow[a]) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("%s: kernel word %02h expected %012h got %012h", what, a, table_shadow[a], word));
      end
    end
  endtask

  // STIMULUS
  function automatic void queue_beats(input logic [63:0] beats [BEATS], input int tag, input int gap_each);
    stream_beat_t beat;
    for (int b = 0; b < BEATS; b++) begin
      beat.data = beats[b];
      beat.last = (b == BEATS - 1);
      beat.tag = tag;
      beat.index = 8'(b);
      beat.gap = 16'(gap_each > 0 ? $urandom_range(1, gap_each) : 0);
      stream_queue.push_back(beat);
    end
  endfunction

  function automatic void queue_case_event(input int set, input int index, input int gap_each);
    logic [63:0] beats [BEATS];
    for (int b = 0; b < BEATS; b++)
      beats[b] = case_towers[set][index * BEATS + b];
    queue_beats(beats, 256 * set + index, gap_each);
  endfunction

  function automatic void random_beats(output logic [63:0] beats [BEATS], input int style);
    int towers [TOWERS];
    int energy;
    int centre;
    int row;
    int column;
    int n;
    for (n = 0; n < TOWERS; n++) begin
      case (style)
        0: towers[n] = ($urandom_range(0, 99) < 55) ? 0 : $urandom_range(0, 60);
        1: towers[n] = $urandom_range(0, 65535);
        2: towers[n] = $urandom_range(0, 8000);
        3: towers[n] = ($urandom_range(0, 9) == 0) ? $urandom_range(20000, 65535) : 0;
        default: towers[n] = $urandom_range(60000, 65535);
      endcase
    end
    if (style == 0) begin
      repeat ($urandom_range(0, 3)) begin
        energy = $urandom_range(100, 60000);
        row = $urandom_range(0, 5);
        column = $urandom_range(0, FRAME_COLUMNS - 1);
        for (int i = -1; i <= 1; i++) begin
          for (int j = -1; j <= 1; j++) begin
            if (row + i >= 0 && row + i < 6 && column + j >= 0 && column + j < FRAME_COLUMNS) begin
              n = FRAME_COLUMNS * (row + i) + column + j;
              centre = (i == 0 && j == 0) ? energy * 6 / 10 : ((i == 0 || j == 0) ? energy * 7 / 100 : energy * 3 / 100);
              towers[n] = (towers[n] + centre > 65535) ? 65535 : towers[n] + centre;
            end
          end
        end
      end
    end
    for (int b = 0; b < BEATS; b++)
      beats[b] = {16'(towers[4 * b + 3]), 16'(towers[4 * b + 2]), 16'(towers[4 * b + 1]), 16'(towers[4 * b])};
  endfunction

  function automatic void queue_random_event(input int gap_each);
    logic [63:0] beats [BEATS];
    random_beats(beats, $urandom_range(0, 9) < 6 ? 0 : $urandom_range(1, 4));
    queue_beats(beats, NO_TAG, gap_each);
  endfunction

  // A frame that breaks the rules: tlast on beat early_beat (< 26), or beat 26 without tlast
  // followed by extra beats of which the last has tlast (extra = 0 leaves the frame open).
  function automatic void queue_bad_frame(input int early_beat, input int extra);
    stream_beat_t beat;
    int length;
    length = (early_beat >= 0) ? early_beat + 1 : BEATS + extra;
    for (int b = 0; b < length; b++) begin
      beat.data = {$urandom, $urandom};
      beat.last = (early_beat >= 0) ? (b == early_beat) : (extra > 0 && b == length - 1);
      beat.tag = NO_TAG;
      beat.index = 8'(b);
      beat.gap = 16'd0;
      stream_queue.push_back(beat);
    end
  endfunction

  // WAITING
  task automatic wait_all_done(input int limit, input string what);
    int waited;
    waited = 0;
    while ((stream_queue.size() > 0 || s_tower_tvalid || expect_queue.size() > 0) && waited < limit) begin
      next_cycle();
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: not done after %0d cycles: %0d beats queued, %0d result frames outstanding (next %s, beat %0d), s_tower_tready %0d",
                     what, limit, stream_queue.size(), expect_queue.size(),
                     expect_queue.size() > 0 ? event_name(expect_queue[0]) : "none", out_beat, s_tower_tready));
  endtask

  task automatic next_cycle();
    @(posedge clk);
    @(clk_driven);
  endtask

  task automatic clk_wait(input int n);
    if (n == 0)
      #0.3;
    else begin
      repeat (n) @(posedge clk);
      @(clk_driven);
    end
  endtask

  task automatic axil_wait(input int n);
    repeat (n) @(posedge axil_clk);
    #(axil_period / 2.0);
  endtask

  // No result beat may follow once every event has left.
  task automatic quiet(input int n, input string what);
    int previous;
    previous = stray_beats;
    clk_wait(n);
    if (stray_beats != previous)
      fail($sformatf("%s: %0d result beats with no event outstanding", what, stray_beats - previous));
  endtask

  task automatic check_counters(input string what);
    reg_check(ADDR_EVENTS, 32'(good_events), {what, ", EVENTS"});
    reg_check(ADDR_FRAME_ERRORS, 32'(frame_errors), {what, ", FRAME_ERRORS"});
  endtask

  task automatic check_idle(input string what);
    quiet(200, what);
    reg_check(ADDR_STATUS, 32'd0, {what, ", STATUS when idle"});
    check_counters(what);
  endtask

  // RESETS
  // Asynchronous edges are kept clear of both clocks' rising edges, so that the bench's
  // sampling is deterministic.
  function automatic real clear_of_edges(input real start);
    real t;
    real since_clk;
    real since_axil;
    t = start;
    for (int i = 0; i < 40; i++) begin
      since_clk = t - clk_period / 2.0 - clk_period * $floor((t - clk_period / 2.0) / clk_period);
      since_axil = t - axil_phase - axil_period / 2.0
                 - axil_period * $floor((t - axil_phase - axil_period / 2.0) / axil_period);
      if (since_clk < 0.5 || since_clk > clk_period - 0.4 || since_axil < 0.5 || since_axil > axil_period - 0.4)
        t += 0.3;
      else
        break;
    end
    return t;
  endfunction

  function automatic bit clear_pair(input real t);
    return (clear_of_edges(t) == t) && (clear_of_edges(t + reset_ns) == t + reset_ns);
  endfunction

  realtime reset_assert_time = 0.0;
  realtime reset_release_time = 0.0;

  // Asserts the chosen resets within about a cycle and holds them for exactly the minimum length.
  task automatic pulse_reset(input bit compute, input bit fabric);
    real t;
    t = $realtime;
    while (!clear_pair(t))
      t += 0.3;
    #(t - $realtime);
    if (compute)
      rst_n = 1'b0;
    if (fabric)
      axil_rst_n = 1'b0;
    reset_assert_time = $realtime;
    #(reset_ns);
    if (compute)
      rst_n = 1'b1;
    if (fabric)
      axil_rst_n = 1'b1;
    reset_release_time = $realtime;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    #(reset_ns / 2.0);
    checks_armed = 1'b1;
    #(reset_ns);
    #(clear_of_edges($realtime) - $realtime);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    axil_wait(4);
  endtask

  // TESTS
  task automatic test_workload();
    real per_event;
    longint gap_min;
    longint gap_max_seen;
    longint gap;
    int first;
    int last;
    int base;
    load_kernel(0);
    set_ctrl(2'd0, case_ring[0]);
    ready_percent = 100;
    gap_percent = 0;
    base = event_count;
    for (int e = 0; e < case_events[0]; e++)
      queue_case_event(0, e, 0);
    wait_all_done(8000, "workload");
    if (good_events != case_events[0])
      fail($sformatf("workload: %0d events accepted, expected %0d", good_events, case_events[0]));

    // steady part: after the first eight frames, over whole rounds of the four positions
    first = base + 8;
    last = first + 4 * ((case_events[0] - 9) / 4);
    gap_min = 1000000;
    gap_max_seen = 0;
    for (int id = first + 1; id <= last; id++) begin
      gap = event_done_cycle[id] - event_done_cycle[id - 1];
      if (gap < gap_min)
        gap_min = gap;
      if (gap > gap_max_seen)
        gap_max_seen = gap;
    end
    per_event = real'(event_done_cycle[last] - event_done_cycle[first]) / real'(last - first);
    $display("result frame interval over events %0d to %0d: mean %0.2f, min %0d, max %0d cycles", first - base,
             last - base, per_event, gap_min, gap_max_seen);
    if (per_event == $floor(per_event))
      $display("FIGURE cycles_per_event %0d", int'(per_event));
    else
      $display("FIGURE cycles_per_event %0.3f", per_event);
    if (per_event > 64.0)
      fail($sformatf("sustained interval %0.2f cycles per event, the specification's limit is 64", per_event));
    quiet(300, "workload");
  endtask

  task automatic test_latency();
    longint latency;
    longint worst;
    int id;
    int indices [9] = '{0, 7, 13, 21, 30, 38, 45, 52, 63};
    load_kernel(0);
    set_ctrl(2'd0, case_ring[0]);
    ready_percent = 100;
    worst = 0;
    foreach (indices[i]) begin
      clk_wait($urandom_range(1, 9));
      id = event_count;
      queue_case_event(0, indices[i], 0);
      wait_all_done(2000, $sformatf("latency event %0d", i));
      if (event_count != id + 1) begin
        fail("latency: event not accepted");
      end else begin
        latency = event_out_cycle[id] - event_in_cycle[id];
        $display("latency of %s: %0d cycles", event_name(id), latency);
        if (latency > worst)
          worst = latency;
      end
    end
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > 280)
      fail($sformatf("latency %0d cycles, the specification's limit is 280", worst));
    check_idle("latency");
  endtask

  task automatic test_burst();
    logic [31:0] status;
    int accepted;
    load_kernel(0);
    set_ctrl(2'd0, case_ring[0]);

    // both stores fill while the output is held
    ready_percent = 0;
    for (int e = 0; e < 40; e++)
      queue_case_event(0, e, 0);
    clk_wait(2400);
    accepted = good_events;
    clk_wait(300);
    if (good_events != accepted || good_events != 32 || frame_index != 0)
      fail($sformatf("burst: with the output held, %0d then %0d events accepted and %0d beats of the next, expected 32 (16 in each store) and none",
                     accepted, good_events, frame_index));
    if (frames_out != 0)
      fail("burst: a result frame completed while m_result_tready was low");
    reg_read(ADDR_STATUS, status, "STATUS with both stores full");
    if (status[3:0] !== 4'd0 || status[8:4] !== 5'd16 || status[16:12] !== 5'd16 || status[23:20] !== 4'b0001 ||
        status[24] !== 1'b0)
      fail($sformatf("burst: STATUS with both stores full read %08h: positions %b, seed store %0d, result store %0d, sets in use %b, frame open %0d; expected 0, 16, 16, 0001, 0",
                     status, status[3:0], status[8:4], status[16:12], status[23:20], status[24]));

    // release under random back-pressure, more events back to back; tready also falls for a few
    // cycles when beat 27 or beat 31 of a frame is presented
    ready_percent = 50;
    ready_burst = 6;
    ready_hold_beats = (RESULT_BEATS'(1) << 27) | (RESULT_BEATS'(1) << 31);
    for (int e = 0; e < 24; e++)
      queue_random_event(0);
    wait_all_done(12000, "burst");
    ready_hold_beats = '0;
    ready_percent = 100;
    if (good_events != 64)
      fail($sformatf("burst: %0d events accepted, expected 64", good_events));
    check_idle("burst");
  endtask

  task automatic test_corner();
    load_kernel(1);
    set_ctrl(case_kset[1][0], case_ring[1]);
    ready_percent = 100;
    for (int e = 0; e < case_events[1]; e++) begin
      if (case_kset[1][e] != ctrl_kset)
        change_ctrl(case_kset[1][e], case_ring[1]);
      queue_case_event(1, e, 0);
    end
    wait_all_done(6000, "corner");
    if (good_events != case_events[1])
      fail($sformatf("corner: %0d events accepted, expected %0d", good_events, case_events[1]));
    check_idle("corner");
  endtask

  task automatic test_frames();
    int planned_good;
    int planned_errors;
    int early_beats [4] = '{0, 1, 13, 25};
    load_kernel(0);
    set_ctrl(2'd0, case_ring[0]);
    ready_percent = 100;
    planned_good = 0;
    planned_errors = 0;

    queue_case_event(0, 0, 0);
    planned_good++;

    // tlast early
    foreach (early_beats[i]) begin
      queue_bad_frame(early_beats[i], 0);
      planned_errors++;
      queue_case_event(0, 1 + i, 0);
      planned_good++;
    end

    // two early frames in a row
    queue_bad_frame(4, 0);
    queue_bad_frame(20, 0);
    planned_errors += 2;
    queue_case_event(0, 5, 0);
    planned_good++;

    // tlast late, one and five beats after beat 26
    queue_bad_frame(-1, 1);
    planned_errors++;
    queue_case_event(0, 6, 0);
    planned_good++;
    queue_bad_frame(-1, 5);
    planned_errors++;
    queue_case_event(0, 7, 0);
    planned_good++;

    // tlast missing on beat 26: the good frame after it is discarded through its tlast
    queue_bad_frame(-1, 0);
    planned_errors++;
    queue_case_event(0, 8, 0);
    queue_case_event(0, 9, 0);
    planned_good++;
    wait_all_done(6000, "frames, first group");

    // the same with pauses before every beat
    queue_bad_frame(-1, 0);
    planned_errors++;
    queue_case_event(0, 10, 3);
    queue_case_event(0, 11, 4);
    planned_good++;
    queue_bad_frame(9, 0);
    planned_errors++;
    queue_case_event(0, 12, 2);
    planned_good++;
    wait_all_done(6000, "frames, paused group");

    // a frame paused for a long time in the middle
    for (int b = 0; b < BEATS; b++) begin
      stream_queue.push_back('{data: case_towers[0][13 * BEATS + b], last: b == BEATS - 1, tag: 13,
                               index: 8'(b), gap: (b == 14) ? 16'd600 : 16'd0});
    end
    planned_good++;
    wait_all_done(6000, "frames, long pause");

    if (good_events != planned_good || dropped_frames != planned_errors)
      fail($sformatf("bench frame rules counted %0d events and %0d drops, planned %0d and %0d", good_events,
                     dropped_frames, planned_good, planned_errors));
    check_counters("frames");

    // a write clears FRAME_ERRORS
    reg_write(ADDR_FRAME_ERRORS, 32'h1234_5678, 4'hF, OKAY, "FRAME_ERRORS clear");
    reg_check(ADDR_FRAME_ERRORS, 32'd0, "FRAME_ERRORS after its clearing write");
    queue_bad_frame(2, 0);
    queue_case_event(0, 14, 0);
    wait_all_done(3000, "frames, after the clear");
    check_idle("frames");
  endtask


  // Accesses cut by a reset of either side are not judged here; the reset runs check those.
  // Mode 0 reads registers, 1 adds kernel accesses, 2 makes only kernel accesses.
  task automatic start_traffic(input int mode, input logic [1:0] free_set, input int pause_max);
    background_stop = 1'b0;
    background_done = 1'b0;
    background_accesses = 0;
    background_kernel = 0;
    fork
      register_traffic(mode, free_set, pause_max);
    join_none
  endtask

  task automatic stop_traffic();
    background_stop = 1'b1;
    wait (background_done);
  endtask

  int compute_resets = 0;
  int fabric_resets = 0;

  realtime last_release = 0.0;

  always @(negedge rst_n)
    compute_resets++;

  always @(negedge axil_rst_n)
    fabric_resets++;

  always @(posedge rst_n or posedge axil_rst_n)
    last_release = $realtime;

  function automatic bit access_clear(input int resets, input realtime started);
    return resets == compute_resets + fabric_resets && rst_n && axil_rst_n &&
           started > last_release + 10.0 * axil_period;
  endfunction

  task automatic register_traffic(input int mode, input logic [1:0] free_set, input int pause_max);
    logic [31:0] data;
    logic [47:0] word;
    int response;
    int choice;
    int resets;
    logic [7:0] address;
    logic [11:0] register;
    logic [31:0] expected;
    logic [31:0] ctrl_after;
    realtime started;
    while (!background_stop) begin
      choice = (mode == 2) ? $urandom_range(6, 9) : $urandom_range(0, (mode == 1) ? 9 : 5);
      resets = compute_resets + fabric_resets;
      started = $realtime;
      case (choice)
        0, 1, 5: begin
          register = (choice == 0) ? ADDR_ID : ((choice == 1) ? ADDR_CTRL : ADDR_KACCESS);
          expected = (choice == 0) ? ID_VALUE : ((choice == 1) ? {18'd0, ctrl_ring, 6'd0, ctrl_kset} : 32'd0);
          axil_read(register, data, response);
          ctrl_after = {18'd0, ctrl_ring, 6'd0, ctrl_kset};
          // a CTRL write may land in the compute domain before its response updates our copy
          if (choice == 1 && (data === ctrl_after || (ctrl_changing && data === ctrl_pending)))
            expected = data;
          if (access_clear(resets, started) && (response != OKAY || data !== expected))
            fail($sformatf("read of %03h while running answered %s with %08h, expected OKAY with %08h", register,
                           response_name(response), data, expected));
        end
        2: begin
          axil_read(ADDR_EVENTS, data, response);
          if (access_clear(resets, started)) begin
            if (response != OKAY || int'(data) < events_seen || int'(data) > good_events)
              fail($sformatf("EVENTS while running answered %s with %0d, expected OKAY with %0d to %0d",
                             response_name(response), data, events_seen, good_events));
            events_seen = int'(data);
          end
        end
        3: begin
          axil_read(ADDR_STATUS, data, response);
          if (access_clear(resets, started) && (response != OKAY || data[8:4] > 5'd16 || data[16:12] > 5'd16))
            fail($sformatf("STATUS while running answered %s with %08h: expected OKAY and store counts up to 16",
                           response_name(response), data));
        end
        4: begin
          axil_read(ADDR_FRAME_ERRORS, data, response);
          if (access_clear(resets, started) && (response != OKAY || int'(data) > frame_errors))
            fail($sformatf("FRAME_ERRORS while running answered %s with %0d, expected OKAY with at most %0d",
                           response_name(response), data, frame_errors));
        end
        6, 7, 8: begin
          address = 8'($urandom);
          kernel_lock.get(1);
          axil_write(ADDR_KACCESS, {23'd0, 1'b0, address}, 4'b0011, response);
          axil_read(ADDR_KWORD_LO, data, response);
          word[31:0] = data;
          axil_read(ADDR_KWORD_HI, data, response);
          word[47:32] = data[15:0];
          kernel_lock.put(1);
          if (access_clear(resets, started) && word !== table_shadow[address])
            fail($sformatf("kernel word %02h read while running expected %012h got %012h", address,
                           table_shadow[address], word));
          background_kernel++;
        end
        default: begin
          address = {free_set, 6'($urandom)};
          word = {$urandom, $urandom};
          kernel_lock.get(1);
          axil_write(ADDR_KWORD_LO, word[31:0], 4'hF, response);
          axil_write(ADDR_KWORD_HI, {16'd0, word[47:32]}, 4'hF, response);

          // a write staged across a reset is not sent; one cut by a reset may or may not happen
          if (access_clear(resets, started)) begin
            background_address = address;
            background_word = word;
            background_writing = 1'b1;
            axil_write(ADDR_KACCESS, {23'd0, 1'b1, address}, 4'b0011, response);
            if (response == OKAY)
              table_shadow[address] = word;
            if (access_clear(resets, started)) begin
              background_writing = 1'b0;
              if (response != OKAY)
                fail($sformatf("kernel write to free set %0d answered %s", free_set, response_name(response)));
            end
          end
          kernel_lock.put(1);
          background_kernel++;
        end
      endcase
      background_accesses++;
      if (pause_max > 0)
        clk_wait($urandom_range(0, pause_max));
    end
    background_done = 1'b1;
  endtask

  task automatic test_registers();
    logic [31:0] data;
    int response;
    int write_response;
    int read_response;
    logic [31:0] read_data;
    logic [11:0] unmapped [7] = '{12'h014, 12'h018, 12'h01C, 12'h02C, 12'h030, 12'h400, 12'hFFC};
    logic [11:0] unaligned [8] = '{12'h001, 12'h006, 12'h007, 12'h00E, 12'h012, 12'h021, 12'h026, 12'h02A};
    int waiting;
    int paused_id;
    logic [3:0] bad_strobes [4] = '{4'b0001, 4'b0010, 4'b1100, 4'b1101};

    // reset values
    reg_check(ADDR_ID, ID_VALUE, "ID");
    reg_check(ADDR_CTRL, 32'd0, "CTRL reset value");
    reg_check(ADDR_STATUS, 32'd0, "STATUS reset value");
    reg_check(ADDR_FRAME_ERRORS, 32'd0, "FRAME_ERRORS reset value");
    reg_check(ADDR_EVENTS, 32'd0, "EVENTS reset value");
    reg_check(ADDR_KWORD_LO, 32'd0, "KWORD_LO reset value");
    reg_check(ADDR_KWORD_HI, 32'd0, "KWORD_HI reset value");
    reg_check(ADDR_KACCESS, 32'd0, "KACCESS reads 0");

    // unmapped offsets
    foreach (unmapped[i]) begin
      axil_read(unmapped[i], data, response);
      if (response != SLVERR || data !== 32'd0)
        fail($sformatf("read of unmapped %03h answered %s with %08h, expected SLVERR with 0", unmapped[i],
                       response_name(response), data));
      reg_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR, "unmapped offset");
    end

    // unaligned offsets inside mapped registers are not in the map either
    foreach (unaligned[i]) begin
      axil_read(unaligned[i], data, response);
      if (response != SLVERR || data !== 32'd0)
        fail($sformatf("read of unaligned %03h answered %s with %08h, expected SLVERR with 0", unaligned[i],
                       response_name(response), data));
      reg_write(unaligned[i], 32'hFFFF_FFFF, 4'hF, SLVERR, "unaligned offset");
    end
    reg_check(ADDR_CTRL, 32'd0, "CTRL after writes to unmapped and unaligned offsets");
    reg_check(ADDR_KWORD_LO, 32'd0, "KWORD_LO after writes to unmapped and unaligned offsets");
    reg_check(ADDR_KWORD_HI, 32'd0, "KWORD_HI after writes to unmapped and unaligned offsets");

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'hFFFF_FFFF, 4'hF, OKAY, "ID write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY, "STATUS write");
    reg_write(ADDR_EVENTS, 32'h1234_5678, 4'hF, OKAY, "EVENTS write");
    reg_check(ADDR_ID, ID_VALUE, "ID after a write");
    reg_check(ADDR_STATUS, 32'd0, "STATUS after a write");
    reg_check(ADDR_EVENTS, 32'd0, "EVENTS after a write");

    // byte strobes
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'hF, OKAY, "CTRL");
    reg_check(ADDR_CTRL, 32'h0000_3F03, "CTRL after writing all ones");
    reg_write(ADDR_CTRL, 32'h0000_0000, 4'b0001, OKAY, "CTRL byte 0");
    reg_check(ADDR_CTRL, 32'h0000_3F00, "CTRL after a byte 0 write");
    reg_write(ADDR_CTRL, 32'h0000_2A02, 4'b0010, OKAY, "CTRL byte 1");
    reg_check(ADDR_CTRL, 32'h0000_2A00, "CTRL after a byte 1 write");
    reg_write(ADDR_CTRL, 32'hFFFF_FF01, 4'b1101, OKAY, "CTRL bytes 0, 2 and 3");
    reg_check(ADDR_CTRL, 32'h0000_2A01, "CTRL after a write of bytes 0, 2 and 3");
    reg_write(ADDR_KWORD_LO, 32'hA5A5_A5A5, 4'hF, OKAY, "KWORD_LO");
    reg_write(ADDR_KWORD_LO, 32'h1122_3344, 4'b0101, OKAY, "KWORD_LO bytes 0 and 2");
    reg_check(ADDR_KWORD_LO, 32'hA522_A544, "KWORD_LO after a strobed write");
    reg_write(ADDR_KWORD_HI, 32'hFFFF_FFFF, 4'hF, OKAY, "KWORD_HI");
    reg_check(ADDR_KWORD_HI, 32'h0000_FFFF, "KWORD_HI after writing all ones");
    reg_write(ADDR_KWORD_HI, 32'h0000_1200, 4'b0010, OKAY, "KWORD_HI byte 1");
    reg_check(ADDR_KWORD_HI, 32'h0000_12FF, "KWORD_HI after a byte 1 write");

    // a write and a read pending together: the write is served first
    for (int i = 0; i < 3; i++) begin
      data = {18'd0, 6'(7 * i + 5), 6'd0, 2'(i + 1)};
      fork
        axil_write(ADDR_CTRL, data, 4'hF, write_response);
        axil_read(ADDR_CTRL, read_data, read_response);
      join
      if (write_response != OKAY || read_response != OKAY || read_data !== data)
        fail($sformatf("write and read of CTRL presented together: write %s, read %s with %08h, expected OKAY, OKAY with %08h",
                       response_name(write_response), response_name(read_response), read_data, data));
    end

    load_kernel(0);
    set_ctrl(2'd0, case_ring[0]);

    // KACCESS needs wstrb[1:0] = 11
    reg_write(ADDR_KWORD_LO, 32'hDEAD_BEEF, 4'hF, OKAY, "KWORD_LO");
    reg_write(ADDR_KWORD_HI, 32'h0000_CAFE, 4'hF, OKAY, "KWORD_HI");
    foreach (bad_strobes[i])
      reg_write(ADDR_KACCESS, {23'd0, 1'b1, 8'h85}, bad_strobes[i], SLVERR, "KACCESS with wstrb[1:0] not 11");
    reg_write(ADDR_KACCESS, {23'd0, 1'b0, 8'h86}, 4'b1110, SLVERR, "KACCESS read with wstrb[0] low");
    reg_check(ADDR_KWORD_LO, 32'hDEAD_BEEF, "KWORD_LO after refused KACCESS");
    kernel_check(8'h85, "table after refused KACCESS");
    reg_write(ADDR_KACCESS, {23'd0, 1'b0, 8'h86}, 4'b0011, OKAY, "KACCESS read with wstrb 0011");
    reg_check(ADDR_KWORD_LO, table_shadow[8'h86][31:0], "KWORD_LO after a kernel read");
    reg_check(ADDR_KWORD_HI, {16'd0, table_shadow[8'h86][47:32]}, "KWORD_HI after a kernel read");

    // accesses while events run, including kernel reads and writes to a free set
    ready_percent = 100;
    events_seen = 0;
    start_traffic(1, 2'd2, 3);
    for (int e = 0; e < 20; e++)
      queue_case_event(0, e, 0);

    // a write to set 0 while events of set 0 wait for the pipeline
    waiting = 0;
    while (waiting < 3000 && (expect_queue.size() < 4 || event_out_cycle[expect_queue[3]] >= 0)) begin
      clk_wait(1);
      waiting++;
    end
    reg_read(ADDR_STATUS, data, "STATUS with set 0 in use");
    if (data[20] !== 1'b1)
      fail($sformatf("STATUS read %08h while events of set 0 are held: set 0 not shown in use", data));
    kernel_write_expect(kernel_address(2'd0, case_ring[0], 1), 48'h0123_4567_89AB, SLVERR,
                        "kernel write to set 0 in use");
    wait_all_done(10000, "registers, running");
    stop_traffic();
    $display("registers: %0d accesses while running, %0d of them kernel accesses", background_accesses,
             background_kernel);

    // events of the set written while running
    change_ctrl(2'd2, case_ring[0]);
    queue_random_event(0);
    queue_case_event(0, 20, 0);
    wait_all_done(3000, "registers, set 2");

    // a frame paused for a long time with KSET changed, its set refused
    change_ctrl(2'd1, case_ring[0]);
    stream_hold = 1'b1;
    paused_id = event_count;
    queue_case_event(0, 21, 0);
    for (int b = 14; b < BEATS; b++)
      stream_queue[b].gap = 16'd0;
    stream_hold = 1'b0;
    waiting = 0;
    while (stream_queue.size() > 13 && waiting < 200) begin
      clk_wait(1);
      waiting++;
    end
    stream_hold = 1'b1;
    clk_wait(30);
    reg_read(ADDR_STATUS, data, "STATUS with a paused frame");
    if (data[24] !== 1'b1 || data[23:20] !== 4'b0010 || data[16:12] !== 5'd0 || data[3:0] !== 4'd0 ||
        data[8:4] > 5'd1)
      fail($sformatf("STATUS with a frame of set 1 paused read %08h, expected frame open, sets in use 0010, no positions or stored results",
                     data));
    set_ctrl(2'd3, case_ring[0]);
    kernel_write_expect(kernel_address(2'd1, case_ring[0], 2), 48'hFEDC_BA98_7654, SLVERR,
                        "kernel write to the paused frame's set");
    kernel_write_expect(kernel_address(2'd3, case_ring[0], 0), 48'h8003_0C03_0060, OKAY,
                        "kernel write to a free set during the pause");
    clk_wait(600);
    stream_hold = 1'b0;
    queue_case_event(0, 22, 0);
    wait_all_done(3000, "registers, paused frame");
    if (event_count != paused_id + 2 || event_kset[paused_id] != 2'd1 || event_kset[paused_id + 1] != 2'd3)
      fail("registers: the paused frame and the one after it were not taken as two events of sets 1 and 3");

    // kernel accesses while events are in their last sweep
    change_ctrl(2'd0, case_ring[0]);
    start_traffic(2, 2'd3, 0);
    for (int e = 23; e < 39; e++)
      queue_case_event(0, e, 0);
    wait_all_done(6000, "registers, kernel accesses in the last sweep");
    stop_traffic();
    $display("registers: %0d accesses during the last burst, %0d kernel accesses", background_accesses,
             background_kernel);

    // FRAME_ERRORS count and clear
    queue_bad_frame(3, 0);
    queue_bad_frame(-1, 2);
    queue_case_event(0, 40, 0);
    wait_all_done(3000, "registers, frame errors");
    check_counters("registers");
    reg_write(ADDR_FRAME_ERRORS, 32'd0, 4'hF, OKAY, "FRAME_ERRORS clear");
    check_idle("registers");
  endtask

  task automatic test_ksets();
    logic [47:0] word;
    load_kernel(2);
    set_ctrl(case_kset[2][0], case_ring[2]);
    ready_percent = 100;
    for (int e = 0; e < case_events[2]; e++) begin
      if (case_kset[2][e] != ctrl_kset)
        change_ctrl(case_kset[2][e], case_ring[2]);
      queue_case_event(2, e, 0);
    end
    wait_all_done(6000, "ksets");

    // new words in set 3 while set 0 runs, then used
    change_ctrl(2'd0, case_ring[2]);
    for (int e = 0; e < 6; e++)
      queue_case_event(2, e, 0);
    clk_wait(60);
    for (int r = 0; r < ROWS; r++) begin
      word = case_kernel[2][kernel_address(2'd1, case_ring[2], r)];
      kernel_write_expect(kernel_address(2'd3, case_ring[2], r), word, OKAY, "kernel write to free set 3");
    end
    kernel_write_expect(kernel_address(2'd0, case_ring[2], 0), 48'h0, SLVERR, "kernel write to set 0 in use");
    wait_all_done(3000, "ksets, set 0");
    change_ctrl(2'd3, case_ring[2]);
    for (int e = 6; e < 10; e++)
      queue_case_event(2, e, 0);
    wait_all_done(3000, "ksets, rewritten set 3");

    // another ring base
    change_ctrl(2'd2, 6'h05);
    for (int e = 10; e < 14; e++)
      queue_case_event(2, e, 0);
    wait_all_done(3000, "ksets, ring base 05");
    check_idle("ksets");
  endtask

  task automatic test_reset_compute();
    logic [31:0] data;
    int response;
    int waited;
    int id;
    real last_start;

    // a response already presented when rst_n falls is held until its handshake
    for (int kind = 0; kind < 2; kind++) begin
      response_wait = 24;
      fork
        begin
          if (kind == 0)
            axil_read(ADDR_ID, data, response);
          else
            axil_write(ADDR_CTRL, 32'h0000_0102, 4'hF, response);
        end
        begin
          waited = 0;
          while (!(kind == 0 ? s_axil_rvalid : s_axil_bvalid) && waited < 100) begin
            @(posedge axil_clk);
            waited++;
          end
          axil_wait(2);
          pulse_reset(1'b1, 1'b0);
        end
      join
      response_wait = 0;
      if (kind == 0 && (response != OKAY || data !== ID_VALUE))
        fail($sformatf("reset_compute: read of ID answered before rst_n fell and taken during it: %s with %08h, expected OKAY with %08h",
                       response_name(response), data, ID_VALUE));
      if (kind == 1 && response != OKAY)
        fail($sformatf("reset_compute: write of CTRL answered before rst_n fell and taken during it: %s, expected OKAY",
                       response_name(response)));
      axil_wait(4);
    end
    reg_check(ADDR_CTRL, 32'd0, "CTRL after the compute reset that followed its write");

    load_kernel(0);
    set_ctrl(2'd0, case_ring[0]);
    ready_percent = 80;
    ready_burst = 2;
    for (int e = 0; e < 12; e++)
      queue_case_event(0, e, 0);

    // wait for a result frame and a tower frame both half way
    waited = 0;
    while (!(out_started && out_beat >= 6 && out_beat <= 24 && frame_index >= 4 && frame_index <= 20) &&
           waited < 6000) begin
      @(posedge clk);
      #1.3;
      waited++;
    end
    if (waited >= 6000)
      fail("reset_compute: no cycle found with both frames open");
    $display("reset_compute: rst_n falls with result beat %0d of %s and tower beat %0d open", out_beat,
             event_name(out_event), frame_index);

    fork
      pulse_reset(1'b1, 1'b0);
      begin
        // accesses during the reset, once the fabric side can have seen it
        #(3.0 * axil_period);
        last_start = reset_ns - 10.0 * axil_period;
        axil_read(ADDR_ID, data, response);
        if (response != SLVERR || data !== 32'd0)
          fail($sformatf("reset_compute: read of ID during rst_n answered %s with %08h, expected SLVERR with 0",
                         response_name(response), data));
        if ($realtime - reset_assert_time < last_start) begin
          axil_write(ADDR_CTRL, 32'h0000_3E02, 4'hF, response);
          if (response != SLVERR)
            fail($sformatf("reset_compute: write of CTRL during rst_n answered %s, expected SLVERR",
                           response_name(response)));
        end
        if ($realtime - reset_assert_time < last_start) begin
          axil_write(ADDR_KACCESS, {23'd0, 1'b1, 8'h40}, 4'b0011, response);
          if (response != SLVERR)
            fail($sformatf("reset_compute: kernel write during rst_n answered %s, expected SLVERR",
                           response_name(response)));
        end
        // a frame waits for the first cycle after the release
        wait (stream_queue.size() == 0);
        id = event_count;
        queue_case_event(0, 30, 0);
      end
    join

    // an access in the first cycle after the release: OKAY with the ID, or SLVERR with 0
    fork
      begin
        axil_read(ADDR_ID, data, response);
        if (!((response == OKAY && data == ID_VALUE) || (response == SLVERR && data == 32'd0)))
          fail($sformatf("reset_compute: read of ID in the first cycle after rst_n rose answered %s with %08h",
                         response_name(response), data));
      end
      begin
        while (!(s_tower_tvalid && s_tower_tready) && $realtime - reset_release_time < 200.0)
          @(posedge clk);
      end
    join
    $display("reset_compute: first tower beat after the release accepted %0.1f ns after it",
             $realtime - reset_release_time);
    wait_all_done(2000, "reset_compute, first event after the reset");
    if (good_events != 1 || event_count != id + 1 || event_kset[id] != 2'd0 || event_ring[id] != 6'd0)
      fail("reset_compute: the frame sent at the release was not taken as one event with CTRL at its reset value");

    reg_check(ADDR_CTRL, 32'd0, "CTRL after the compute reset");
    check_counters("after the compute reset");
    check_table("kernel table after the compute reset");

    set_ctrl(2'd0, case_ring[0]);
    for (int e = 31; e < 39; e++)
      queue_case_event(0, e, 0);
    wait_all_done(4000, "reset_compute, events after the reset");
    ready_percent = 100;
    check_idle("reset_compute");
  endtask

  task automatic test_reset_fabric();
    logic [31:0] data;
    logic [31:0] previous;
    int response;
    int waited;

    load_kernel(0);
    set_ctrl(2'd0, case_ring[0]);
    ready_percent = 85;
    ready_burst = 3;
    for (int e = 0; e < 14; e++)
      queue_case_event(0, e, 0);

    for (int round = 0; round < 2; round++) begin
      waited = 0;
      while (!(out_started && out_beat >= 4) && waited < 6000) begin
        @(posedge clk);
        #1.3;
        waited++;
      end
      reg_read(ADDR_EVENTS, previous, "EVENTS before the fabric reset");

      // an access in flight when axil_rst_n falls gets no response
      fork
        begin
          if (round == 0)
            axil_read(ADDR_STATUS, data, response);
          else
            axil_write(ADDR_CTRL, {18'd0, ctrl_ring, 6'd0, ctrl_kset}, 4'hF, response);
          if (response != NO_RESPONSE)
            fail($sformatf("reset_fabric: the access in flight got a response (%s)", response_name(response)));
        end
        begin
          axil_wait(round + 1);
          pulse_reset(1'b0, 1'b1);
        end
      join

      // an access in the first cycle after the release
      axil_read(ADDR_ID, data, response);
      if (response != OKAY || data !== ID_VALUE)
        fail($sformatf("reset_fabric: read of ID in the first cycle after axil_rst_n rose answered %s with %08h",
                       response_name(response), data));
      reg_check(ADDR_CTRL, {18'd0, ctrl_ring, 6'd0, ctrl_kset}, "CTRL after the fabric reset");
      reg_read(ADDR_EVENTS, data, "EVENTS after the fabric reset");
      if (int'(data) < int'(previous) || int'(data) > good_events)
        fail($sformatf("reset_fabric: EVENTS read %0d after the fabric reset, expected %0d to %0d", data, previous,
                       good_events));
    end
    wait_all_done(6000, "reset_fabric");
    ready_percent = 100;
    check_idle("reset_fabric");
  endtask

  // Random traffic and accesses, left running when the reset comes.
  task automatic random_state(input int cycles);
    ready_percent = $urandom_range(30, 100);
    ready_burst = $urandom_range(0, 5);
    gap_percent = $urandom_range(0, 40);
    for (int e = 0; e < 8; e++) begin
      if ($urandom_range(0, 4) == 0)
        queue_bad_frame($urandom_range(0, 1) ? $urandom_range(0, 25) : -1, $urandom_range(0, 3));
      if ($urandom_range(0, 1))
        queue_case_event(2, $urandom_range(0, 15), 0);
      else
        queue_random_event(0);
    end
    start_traffic(1, 2'd3, 5);
    clk_wait(cycles);
  endtask

  task automatic test_reset_both();
    logic [47:0] word;
    logic [7:0] address;
    for (int round = 0; round < 3; round++) begin
      if (round == 0) begin
        load_kernel(2);
        set_ctrl(2'd1, case_ring[2]);
      end else begin
        set_ctrl(2'($urandom_range(0, 2)), case_ring[2]);
      end

      // set 3 stays free for the background's kernel writes
      random_state($urandom_range(100, 900));
      pulse_reset(1'b1, 1'b1);
      stop_traffic();
      gap_percent = 0;
      ready_percent = 100;
      axil_wait(3);
      $display("reset_both: round %0d reset at %0.1f ns", round, reset_assert_time);

      reg_check(ADDR_CTRL, 32'd0, "CTRL after both resets");
      reg_check(ADDR_KWORD_LO, 32'd0, "KWORD_LO after both resets");
      check_counters("after both resets");
      reg_check(ADDR_STATUS, 32'd0, "STATUS after both resets");

      // a kernel write to set 3 cut by the reset either happened whole or not at all
      for (int r = 0; r < 64; r++) begin
        address = {2'd3, 6'(r)};
        kernel_read(address, word);
        if (word !== table_shadow[address] && !(background_writing && address == background_address &&
                                                 word === background_word))
          fail($sformatf("reset_both: kernel word %02h read %012h after the reset, expected %012h%s", address, word,
                         table_shadow[address], (background_writing && address == background_address) ?
                         $sformatf(" or the cut write's %012h", background_word) : ""));
        table_shadow[address] = word;
      end
      background_writing = 1'b0;
      for (int a = 0; a < 192; a++)
        kernel_check(8'(a), "kernel table after both resets");

      set_ctrl(2'($urandom_range(0, 2)), case_ring[2]);
      for (int e = 0; e < 4; e++)
        queue_case_event(2, $urandom_range(0, 15), 0);
      queue_random_event(0);
      wait_all_done(3000, "reset_both, events after the reset");
      check_idle("reset_both");
    end
  endtask

  // Each reset placed in every cycle of a register transfer: a CTRL write, a CTRL read and a
  // kernel write. The offset steps by 2.9 ns, shorter than either clock period and a fraction of
  // neither, so every cycle of both clocks is hit at several phases.
  task automatic test_reset_transfer();
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] after;
    logic [31:0] read_value;
    logic [47:0] old_word;
    logic [47:0] new_word;
    logic [47:0] word;
    logic [7:0] address;
    int response;
    int first_response;
    realtime start;
    realtime answered;
    realtime accepted;
    real span;
    real offset;
    real step;
    bit compute;
    bit fabric;
    int preset_errors;
    int iterations;
    string where;

    load_kernel(2);
    set_ctrl(2'd0, case_ring[2]);

    // the length of one transfer and its return to idle, measured
    axil_wait(1);
    start = $realtime;
    reg_write(ADDR_CTRL, 32'h0000_0501, 4'hF, OKAY, "CTRL");
    axil_read(ADDR_CTRL, data, response);
    span = $realtime - start + 4.0 * clk_period;
    $display("reset_transfer: a write and a read take %0.1f ns, offsets 0 to %0.1f ns", $realtime - start, span);
    iterations = 0;

    for (int kind = 0; kind < 3; kind++) begin
      compute = (kind != 1);
      fabric = (kind != 0);
      for (int transfer = 0; transfer < 3; transfer++) begin
        step = (kind == 2) ? 8.7 : 2.9;
        for (int index = 0; index * step <= span; index++) begin
          offset = index * step;
          where = $sformatf("%s reset at offset %0.1f ns of a %s", kind == 0 ? "compute" : (kind == 1 ? "fabric" : "both"),
                            offset, transfer == 0 ? "CTRL write" : (transfer == 1 ? "CTRL read" : "kernel write"));

          // a known state, with a frame error counted so that a stray clearing write shows
          if (frame_errors == 0) begin
            queue_bad_frame(1, 0);
            wait_stream_sent(200);
          end
          previous = {18'd0, 6'($urandom), 6'd0, 2'($urandom)};
          data = {18'd0, 6'($urandom), 6'd0, 2'($urandom)};
          if (data == previous)
            data[0] = !data[0];
          set_ctrl(previous[1:0], previous[13:8]);
          address = {2'd3, 6'(index + 11 * transfer)};
          old_word = table_shadow[address];
          new_word = {$urandom, $urandom};
          reg_write(ADDR_KWORD_LO, new_word[31:0], 4'hF, OKAY, "KWORD_LO");
          reg_write(ADDR_KWORD_HI, {16'd0, new_word[47:32]}, 4'hF, OKAY, "KWORD_HI");
          preset_errors = frame_errors;
          axil_wait(1);
          start = $realtime;
          first_response = NO_RESPONSE;
          read_value = '0;

          fork
            begin
              case (transfer)
                0: axil_write(ADDR_CTRL, data, 4'hF, first_response);
                1: axil_read(ADDR_CTRL, read_value, first_response);
                default: axil_write(ADDR_KACCESS, {23'd0, 1'b1, address}, 4'b0011, first_response);
              endcase
              answered = (transfer == 1) ? read_response_time : write_response_time;
              accepted = (transfer == 1) ? read_accept_time : write_accept_time;
            end
            begin
              #(offset + 0.37);
              pulse_reset(compute, fabric);
            end
          join
          iterations++;
          where = $sformatf("%s (reset %0.1f ns after the request, accepted at %0.1f ns, answered %s at %0.1f ns)", where,
                            reset_assert_time - start, accepted > start ? accepted - start : -1.0,
                            response_name(first_response), answered > start ? answered - start : -1.0);

          // the response to the transfer itself
          if (first_response == NO_RESPONSE && !fabric)
            fail($sformatf("reset_transfer, %s: no response", where));
          if (first_response != NO_RESPONSE && first_response != OKAY && first_response != SLVERR)
            fail($sformatf("reset_transfer, %s: answered %s", where, response_name(first_response)));
          if (compute && first_response == OKAY && answered > reset_assert_time + 3.0 * axil_period)
            fail($sformatf("reset_transfer, %s: answered OKAY %0.1f ns after rst_n fell, expected SLVERR", where,
                           answered - reset_assert_time));
          if (transfer == 1 && first_response == OKAY && read_value !== previous)
            fail($sformatf("reset_transfer, %s: OKAY with %08h, CTRL held %08h", where, read_value, previous));
          if (transfer == 1 && first_response == SLVERR && accepted > reset_assert_time + 3.0 * axil_period &&
              read_value !== 32'd0)
            fail($sformatf("reset_transfer, %s: SLVERR with %08h, expected read data 0", where, read_value));

          // an access in the first cycle after the release; only a compute reset alone may still refuse it
          axil_read(ADDR_CTRL, after, response);
          if (response == SLVERR && !fabric && after === 32'd0)
            axil_read(ADDR_CTRL, after, response);
          if (response != OKAY)
            fail($sformatf("reset_transfer, %s: read of CTRL after the release answered %s", where,
                           response_name(response)));

          // registers: nothing written but the target, and only with its own data
          if (compute) begin
            if (after !== 32'd0)
              fail($sformatf("reset_transfer, %s: CTRL read %08h, expected its reset value 0", where, after));
          end else if (transfer == 0) begin
            if (after !== previous && after !== data)
              fail($sformatf("reset_transfer, %s: CTRL read %08h, expected %08h or %08h", where, after, previous, data));
            if (first_response == OKAY && after !== data)
              fail($sformatf("reset_transfer, %s: write answered OKAY but CTRL reads %08h", where, after));
          end else if (after !== previous) begin
            fail($sformatf("reset_transfer, %s: CTRL read %08h, expected %08h", where, after, previous));
          end
          ctrl_kset = after[1:0];
          ctrl_ring = after[13:8];
          reg_read(ADDR_KWORD_LO, data, "KWORD_LO after a reset in a transfer");
          if (compute ? (data !== 32'd0) : (data !== new_word[31:0]))
            fail($sformatf("reset_transfer, %s: KWORD_LO read %08h, expected %08h", where, data,
                           compute ? 32'd0 : new_word[31:0]));
          reg_check(ADDR_FRAME_ERRORS, compute ? 32'd0 : 32'(preset_errors),
                    $sformatf("reset_transfer, %s: FRAME_ERRORS", where));

          // the kernel word: old or new whole, and new after an OKAY
          kernel_read(address, word);
          if (transfer == 2) begin
            if (word !== old_word && word !== new_word)
              fail($sformatf("reset_transfer, %s: kernel word %02h read %012h, expected %012h or %012h", where,
                             address, word, old_word, new_word));
            if (first_response == OKAY && word !== new_word)
              fail($sformatf("reset_transfer, %s: OKAY but kernel word %02h reads %012h", where, address, word));
          end else if (word !== old_word) begin
            fail($sformatf("reset_transfer, %s: kernel word %02h changed to %012h", where, address, word));
          end
          table_shadow[address] = word;
        end
      end
    end
    $display("reset_transfer: %0d resets placed", iterations);

    // no write landed anywhere else, and accesses still work
    check_table("kernel table after the reset sweep");
    set_ctrl(2'd2, case_ring[2]);
    reg_check(ADDR_CTRL, {18'd0, case_ring[2], 6'd0, 2'd2}, "CTRL after the reset sweep");
    for (int e = 0; e < 4; e++)
      queue_case_event(2, 4 * e + 2, 0);
    wait_all_done(3000, "reset_transfer, events after the sweep");
    check_idle("reset_transfer");
  endtask

  task automatic test_random();
    logic [1:0] kset;
    load_kernel(2);
    set_ctrl(2'd0, case_ring[2]);
    gap_percent = 25;
    gap_max = 6;
    ready_percent = 70;
    ready_burst = 8;
    response_delay_max = 3;
    start_traffic(1, 2'd3, 40);
    for (int e = 0; e < 60; e++) begin
      if ($urandom_range(0, 5) == 0) begin
        kset = 2'($urandom_range(0, 2));
        change_ctrl(kset, case_ring[2]);
      end
      if ($urandom_range(0, 12) == 0)
        queue_bad_frame($urandom_range(0, 1) ? $urandom_range(0, 25) : -1, $urandom_range(1, 3));
      if ($urandom_range(0, 1))
        queue_case_event(2, $urandom_range(0, 15), $urandom_range(0, 1) ? 0 : 3);
      else
        queue_random_event(0);
      if ($urandom_range(0, 7) == 0) begin
        ready_percent = $urandom_range(10, 100);
        gap_percent = $urandom_range(0, 60);
      end
      while (stream_queue.size() > 60)
        clk_wait(10);
    end
    wait_all_done(20000, "random");
    stop_traffic();
    ready_percent = 100;
    response_delay_max = 0;
    check_idle("random");
  endtask

  // MAIN
  bit setup_done = 1'b0;

  task automatic finish_run();
    $display("test %s: %0d events accepted, %0d result frames checked, %0d frames dropped, %0d failures", test_name,
             event_count, frames_out, dropped_frames, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL [%s] %0d failures", test_name, errors);
    $finish;
  endtask

  initial begin
    real watchdog_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.5;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    reset_ns = (40.0 * clk_period > 20.0 * axil_period) ? 40.0 * clk_period : 20.0 * axil_period;
    watchdog_ns = 4.0e6;

    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
        $finish;
      end
    join_none

    read_cases();
    check_model_against_vectors();
    power_up();
    $display("test %s, seed %0d, clk %0.2f ns, axil_clk %0.2f ns from %0.2f ns, resets %0.1f ns", test_name, seed,
             clk_period, axil_period, axil_phase, reset_ns);
    if (!(test_name inside {"workload", "latency", "burst", "corner", "frames", "registers", "ksets", "reset_compute", "reset_fabric", "reset_both", "reset_transfer", "random"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    setup_done = 1'b1;
  end

  // Each run in its own process keeps the generated code of any one process small.
  initial begin
    wait (setup_done);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "burst") begin
      test_burst();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "corner") begin
      test_corner();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "frames") begin
      test_frames();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "ksets") begin
      test_ksets();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "reset_compute") begin
      test_reset_compute();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "reset_fabric") begin
      test_reset_fabric();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "reset_both") begin
      test_reset_both();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "reset_transfer") begin
      test_reset_transfer();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

endmodule
