`timescale 1ns/1ps

module register_units_tb;
  import alcor_pkg::KERNEL_WIDTH;

  // REGISTER MAP
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_FRAME_ERRORS = 12'h00C;
  localparam logic [11:0] ADDR_EVENTS = 12'h010;
  localparam logic [11:0] ADDR_KWORD_LO = 12'h020;
  localparam logic [11:0] ADDR_KWORD_HI = 12'h024;
  localparam logic [11:0] ADDR_KACCESS = 12'h028;

  localparam int BEATS = 27;
  localparam int ACCESS_LIMIT = 100;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = ~clk;

  // TOWER STREAM
  logic [63:0] s_tower_tdata = '0;
  logic        s_tower_tvalid = 1'b0;
  logic        s_tower_tlast = 1'b0;
  logic        s_tower_tready;

  // CROSSING SIDE OF THE REGISTER FILE
  logic        request = 1'b0;
  logic        request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [3:0]  request_strobe = '0;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_data;

  // UNITS, WIRED AS IN ALCOR_SUF
  // No window or tiles: no event is admitted, so an accepted event holds its set until reset.
  logic [1:0]              kernel_set;
  logic [5:0]              ring_base;
  logic                    seed_free;
  logic                    frame_start;
  logic                    beat_valid;
  logic [63:0]             beat_data;
  logic [2:0]              beat_row;
  logic [4:0]              beat_column;
  logic [3:0]              beat_slot;
  logic                    beat_event_end;
  logic                    beat_start;
  logic [1:0]              beat_set;
  logic                    beat_drop;
  logic [1:0]              beat_drop_set;
  logic [4:0]              seed_events;
  logic                    frame_open;
  logic                    access_pending;
  logic                    issue_valid;
  logic [1:0]              issue_position;
  logic [3:0]              issue_event;
  logic [5:0]              issue_index;
  logic [7:0]              issue_address;
  logic [3:0]              positions_busy;
  logic [4:0]              result_events;
  logic [3:0]              sets_in_use;
  logic                    command_load;
  logic                    command_start;
  logic                    command_write;
  logic [7:0]              command_address;
  logic [KERNEL_WIDTH-1:0] command_data;
  logic                    access_done;
  logic                    enable;
  logic                    slot_valid;
  logic [1:0]              slot_position;
  logic [3:0]              slot_event;
  logic [1:0]              slot_column;
  logic [1:0]              slot_row;
  logic [1:0]              slot_sweep;
  logic                    slot_last;
  logic [KERNEL_WIDTH-1:0] kernel;

  tower_in u_tower_in (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_tower_tdata  (s_tower_tdata),
    .s_tower_tvalid (s_tower_tvalid),
    .s_tower_tlast  (s_tower_tlast),
    .s_tower_tready (s_tower_tready),
    .kernel_set     (kernel_set),
    .seed_free      (seed_free),
    .frame_start    (frame_start),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_row       (beat_row),
    .beat_column    (beat_column),
    .beat_slot      (beat_slot),
    .beat_event_end (beat_event_end),
    .beat_start     (beat_start),
    .beat_set       (beat_set),
    .beat_drop      (beat_drop),
    .beat_drop_set  (beat_drop_set),
    .seed_events    (seed_events),
    .frame_open     (frame_open)
  );

  sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_base      (ring_base),
    .frame_start    (beat_start),
    .frame_set      (beat_set),
    .frame_slot     (beat_slot),
    .frame_drop     (beat_drop),
    .frame_drop_set (beat_drop_set),
    .event_ready    (1'b0),
    .event_sent     (1'b0),
    .stall          (access_pending),
    .issue_valid    (issue_valid),
    .issue_position (issue_position),
    .issue_event    (issue_event),
    .issue_index    (issue_index),
    .issue_address  (issue_address),
    .positions_busy (positions_busy),
    .result_events  (result_events),
    .sets_in_use    (sets_in_use)
  );

  kernel_table u_kernel_table (
    .clk             (clk),
    .rst_n           (rst_n),
    .kernel_rst_n    (rst_n),
    .issue_valid     (issue_valid),
    .issue_position  (issue_position),
    .issue_event     (issue_event),
    .issue_index     (issue_index),
    .issue_address   (issue_address),
    .command_load    (command_load),
    .command_start   (command_start),
    .command_write   (command_write),
    .command_address (command_address),
    .command_data    (command_data),
    .access_pending  (access_pending),
    .access_done     (access_done),
    .enable          (enable),
    .slot_valid      (slot_valid),
    .slot_position   (slot_position),
    .slot_event      (slot_event),
    .slot_column     (slot_column),
    .slot_row        (slot_row),
    .slot_sweep      (slot_sweep),
    .slot_last       (slot_last),
    .kernel          (kernel),
    .seed_free       (seed_free)
  );

  regs_compute u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_data   (response_data),
    .kernel_set      (kernel_set),
    .ring_base       (ring_base),
    .positions_busy  (positions_busy),
    .seed_events     (seed_events),
    .result_events   (result_events),
    .sets_in_use     (sets_in_use),
    .frame_open      (frame_open),
    .frame_start     (frame_start),
    .frame_dropped   (beat_drop),
    .frame_accepted  (beat_event_end),
    .command_load    (command_load),
    .command_start   (command_start),
    .command_write   (command_write),
    .command_address (command_address),
    .command_data    (command_data),
    .access_done     (access_done),
    .kernel_word     (kernel)
  );

  // FAILURES
  string test_name = "";
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("UNIT FAIL %s: %s", test_name, message);
  endfunction

  // COINCIDENCE MONITOR
  // Sampled mid-cycle, where every input already holds what the next rising edge takes.
  int clear_with_drop = 0;
  int kernel_write_with_start = 0;
  int ctrl_write_with_start = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (u_regs.write && u_regs.hit_frame_errors && beat_drop)
        clear_with_drop++;
      if (u_regs.write && u_regs.hit_access && request_data[8] && frame_start)
        kernel_write_with_start++;
      if (u_regs.write && u_regs.hit_control && frame_start)
        ctrl_write_with_start++;
    end
  end

  // Inputs change 1 ns after a rising edge.
  task automatic step(input int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic reset();
    rst_n = 1'b0;
    step(4);
    rst_n = 1'b1;
    step(2);
  endtask

  // TOWER BEATS
  task automatic present_beat(input bit last);
    if (!s_tower_tready)
      fail("s_tower_tready low where a beat is presented");
    s_tower_tvalid = 1'b1;
    s_tower_tlast = last;
    s_tower_tdata = {$urandom, $urandom};
  endtask

  task automatic idle_stream();
    s_tower_tvalid = 1'b0;
    s_tower_tlast = 1'b0;
  endtask

  // A frame of the given length with tlast on its last beat; 27 beats make an event.
  task automatic send_frame(input int beats);
    for (int b = 0; b < beats; b++) begin
      present_beat(b == beats - 1);
      step(1);
    end
    idle_stream();
    step(2);
  endtask

  // REGISTER ACCESS
  task automatic request_begin(input bit write, input logic [11:0] address, input logic [31:0] data,
                               input logic [3:0] strobe);
    if (acknowledge)
      fail("a request presented while the acknowledge of the last one is high");
    request_write = write;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    request = 1'b1;
  endtask

  task automatic request_end(output bit error, output logic [31:0] value);
    int waited;
    waited = 0;
    while (!acknowledge && waited < ACCESS_LIMIT) begin
      step(1);
      waited++;
    end
    if (!acknowledge)
      fail($sformatf("no acknowledge for %03h within %0d cycles", request_address, ACCESS_LIMIT));
    error = response_error;
    value = response_data;
    request = 1'b0;
    waited = 0;
    while (acknowledge && waited < ACCESS_LIMIT) begin
      step(1);
      waited++;
    end
  endtask

  function automatic string response_name(input bit error);
    return error ? "SLVERR" : "OKAY";
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input bit expected,
                           input string what);
    bit error;
    logic [31:0] value;
    request_begin(1'b1, address, data, 4'hF);
    request_end(error, value);
    if (error != expected)
      fail($sformatf("%s: write of %08h to %03h answered %s, expected %s", what, data, address,
                     response_name(error), response_name(expected)));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    request_begin(1'b0, address, '0, 4'h0);
    request_end(error, value);
    if (error)
      fail($sformatf("read of %03h answered SLVERR", address));
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: %03h read %08h, expected %08h", what, address, value, expected));
  endtask

  task automatic stage_word(input logic [47:0] word);
    reg_write(ADDR_KWORD_LO, word[31:0], 1'b0, "KWORD_LO");
    reg_write(ADDR_KWORD_HI, {16'd0, word[47:32]}, 1'b0, "KWORD_HI");
  endtask

  task automatic kernel_read(input logic [7:0] address, output logic [47:0] word);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(ADDR_KACCESS, {23'd0, 1'b0, address}, 1'b0, "KACCESS read");
    reg_read(ADDR_KWORD_LO, low);
    reg_read(ADDR_KWORD_HI, high);
    word = {high[15:0], low};
  endtask

  task automatic kernel_check(input logic [7:0] address, input logic [47:0] expected, input string what);
    logic [47:0] word;
    kernel_read(address, word);
    if (word !== expected)
      fail($sformatf("%s: kernel word %02h read %012h, expected %012h", what, address, word, expected));
  endtask

  // The sets in use (STATUS[23:20]) and the open-frame flag (STATUS[24]).
  task automatic status_check(input logic [3:0] sets, input bit open, input string what);
    logic [31:0] value;
    reg_read(ADDR_STATUS, value);
    if (value[23:20] !== sets || value[24] !== open)
      fail($sformatf("%s: STATUS read %08h, expected sets in use %04b and frame open %0d", what, value, sets,
                     open));
  endtask

  // FRAME_ERRORS: CLEARING WRITE AGAINST A DROP
  // A frame of one beat with tlast is dropped at that beat, and the drop reaches FRAME_ERRORS in the
  // next cycle (cycle 1 below). The clearing write is decided in cycle 1 + offset.
  task automatic clear_against_drop(input int offset, input logic [15:0] expected);
    bit error;
    logic [31:0] value;
    int seen;
    seen = clear_with_drop;
    for (int c = 0; c <= 2; c++) begin
      if (c == 0)
        present_beat(1'b1);
      else
        idle_stream();
      if (c == 1 + offset)
        request_begin(1'b1, ADDR_FRAME_ERRORS, 32'hFFFF_FFFF, 4'hF);
      step(1);
    end
    request_end(error, value);
    if (error)
      fail($sformatf("FRAME_ERRORS clear at offset %0d answered SLVERR", offset));
    if (clear_with_drop - seen != ((offset == 0) ? 1 : 0))
      fail($sformatf("clear at offset %0d: the write met the drop in %0d cycles", offset, clear_with_drop - seen));
    reg_check(ADDR_FRAME_ERRORS, {16'd0, expected},
              $sformatf("FRAME_ERRORS after a clear %0d cycles from a drop", offset));
  endtask

  task automatic test_frame_errors_clear();
    reset();
    for (int f = 0; f < 3; f++)
      send_frame(1 + f);
    reg_check(ADDR_FRAME_ERRORS, 32'd3, "FRAME_ERRORS after three drops");

    send_frame(2);
    clear_against_drop(-1, 16'd1);
    send_frame(2);
    clear_against_drop(0, 16'd1);
    send_frame(2);
    clear_against_drop(1, 16'd0);
    reg_check(ADDR_EVENTS, 32'd0, "EVENTS after dropped frames only");
  endtask

  // COUNTER LIMITS
  // The counters are loaded near their ends in mid-cycle, where no drop or event is in flight, and
  // counted on from there by the logic itself.
  task automatic test_counter_limits();
    reset();
    u_regs.frame_errors = 16'hFFFD;
    reg_check(ADDR_FRAME_ERRORS, 32'h0000_FFFD, "FRAME_ERRORS loaded");
    send_frame(3);
    reg_check(ADDR_FRAME_ERRORS, 32'h0000_FFFE, "FRAME_ERRORS one drop below the top");
    send_frame(3);
    reg_check(ADDR_FRAME_ERRORS, 32'h0000_FFFF, "FRAME_ERRORS at the top");
    send_frame(3);
    send_frame(BEATS + 1);
    reg_check(ADDR_FRAME_ERRORS, 32'h0000_FFFF, "FRAME_ERRORS two drops past the top");
    clear_against_drop(0, 16'd1);

    u_regs.events = 32'hFFFF_FFFE;
    reg_check(ADDR_EVENTS, 32'hFFFF_FFFE, "EVENTS loaded");
    send_frame(BEATS);
    reg_check(ADDR_EVENTS, 32'hFFFF_FFFF, "EVENTS at the top");
    send_frame(BEATS);
    reg_check(ADDR_EVENTS, 32'h0000_0000, "EVENTS wrapped");
    send_frame(BEATS);
    reg_check(ADDR_EVENTS, 32'h0000_0001, "EVENTS one past the wrap");
    reg_check(ADDR_FRAME_ERRORS, 32'd1, "FRAME_ERRORS after accepted events");
  endtask

  // KERNEL WRITE AGAINST BEAT 0
  // Beat 0 of a frame with the current KSET is accepted in cycle 0 and the frame then pauses. The
  // KACCESS write is decided in cycle offset; its word was staged before.
  task automatic kernel_write_against_beat0(input int offset, input logic [7:0] address, input logic [47:0] word,
                                            input bit expected);
    bit error;
    logic [31:0] value;
    int seen;
    stage_word(word);
    seen = kernel_write_with_start;
    for (int c = -1; c <= 1; c++) begin
      if (c == 0)
        present_beat(1'b0);
      else
        idle_stream();
      if (c == offset)
        request_begin(1'b1, ADDR_KACCESS, {23'd0, 1'b1, address}, 4'b0011);
      step(1);
    end
    idle_stream();
    request_end(error, value);
    if (error != expected)
      fail($sformatf("kernel write to %02h decided %0d cycles from beat 0 answered %s, expected %s", address, offset,
                     response_name(error), response_name(expected)));
    if (kernel_write_with_start - seen != ((offset == 0) ? 1 : 0))
      fail($sformatf("kernel write at offset %0d: the write met beat 0 in %0d cycles", offset,
                     kernel_write_with_start - seen));
  endtask

  task automatic test_kernel_write_beat0();
    logic [47:0] set1_word;
    logic [47:0] set2_word;
    reset();
    reg_write(ADDR_CTRL, 32'h0000_0001, 1'b0, "CTRL to KSET 1");
    set1_word = 48'h1111_2222_3333;
    set2_word = 48'h4444_5555_6666;
    stage_word(set1_word);
    reg_write(ADDR_KACCESS, 32'h0000_0145, 1'b0, "kernel write to 45 with no frame");
    stage_word(set2_word);
    reg_write(ADDR_KACCESS, 32'h0000_0185, 1'b0, "kernel write to 85 with no frame");
    kernel_check(8'h45, set1_word, "word 45 written with no frame");
    kernel_check(8'h85, set2_word, "word 85 written with no frame");

    // one cycle before beat 0: the set is still free
    set1_word = 48'hA1A1_B2B2_C3C3;
    kernel_write_against_beat0(-1, 8'h45, set1_word, 1'b0);
    send_frame(1);
    kernel_check(8'h45, set1_word, "word 45 after a write one cycle before beat 0");

    // in the cycle of beat 0: refused, table unchanged
    kernel_write_against_beat0(0, 8'h45, 48'hDEAD_BEEF_0BAD, 1'b1);
    send_frame(1);
    kernel_check(8'h45, set1_word, "word 45 after a refused write in the cycle of beat 0");

    // one cycle after beat 0: refused
    kernel_write_against_beat0(1, 8'h45, 48'hFEED_FACE_0BAD, 1'b1);
    send_frame(1);
    kernel_check(8'h45, set1_word, "word 45 after a refused write one cycle after beat 0");

    // another set in the cycle of beat 0: accepted
    set2_word = 48'h7777_8888_9999;
    kernel_write_against_beat0(0, 8'h85, set2_word, 1'b0);
    status_check(4'b0010, 1'b1, "beat 0 of set 1 met by a write to set 2");
    send_frame(1);
    kernel_check(8'h85, set2_word, "word 85 after a write to set 2 in the cycle of beat 0 of set 1");

    // the dropped frames released set 1
    status_check(4'b0000, 1'b0, "after the dropped frames");
    set1_word = 48'h0F0F_0F0F_0F0F;
    stage_word(set1_word);
    reg_write(ADDR_KACCESS, 32'h0000_0145, 1'b0, "kernel write to 45 after the drops");
    kernel_check(8'h45, set1_word, "word 45 after the drops");
  endtask

  // CTRL WRITE AGAINST BEAT 0
  task automatic ctrl_against_beat0(input int offset, input logic [1:0] new_set, input logic [1:0] frame_set);
    bit error;
    logic [31:0] value;
    int seen;
    seen = ctrl_write_with_start;
    for (int c = -1; c <= 1; c++) begin
      if (c == 0)
        present_beat(1'b0);
      else
        idle_stream();
      if (c == offset)
        request_begin(1'b1, ADDR_CTRL, {30'd0, new_set}, 4'hF);
      step(1);
    end
    idle_stream();
    request_end(error, value);
    if (error)
      fail($sformatf("CTRL write at offset %0d answered SLVERR", offset));
    if (ctrl_write_with_start - seen != ((offset == 0) ? 1 : 0))
      fail($sformatf("CTRL write at offset %0d: the write met beat 0 in %0d cycles", offset,
                     ctrl_write_with_start - seen));
    reg_check(ADDR_CTRL, {30'd0, new_set}, "CTRL after the write");
    status_check(4'(1) << frame_set, 1'b1, $sformatf("frame begun with a CTRL write at offset %0d", offset));

    // the kernel guard holds the frame's own set
    stage_word(48'h0123_4567_89AB);
    reg_write(ADDR_KACCESS, {23'd0, 1'b1, frame_set, 6'd9}, 1'b1, "kernel write to the frame's set");
    if (new_set != frame_set)
      reg_write(ADDR_KACCESS, {23'd0, 1'b1, new_set, 6'd9}, 1'b0, "kernel write to the new KSET");
    send_frame(1);
    status_check(4'b0000, 1'b0, "after the frame was dropped");
  endtask

  task automatic test_ctrl_write_beat0();
    reset();
    reg_write(ADDR_CTRL, 32'h0000_0001, 1'b0, "CTRL to KSET 1");
    ctrl_against_beat0(-1, 2'd2, 2'd2);
    ctrl_against_beat0(0, 2'd3, 2'd2);
    ctrl_against_beat0(1, 2'd0, 2'd3);

    // the next frame takes the new KSET
    send_frame(BEATS);
    status_check(4'b0001, 1'b0, "event after the CTRL writes");
    reg_check(ADDR_EVENTS, 32'd1, "EVENTS after one event");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    fork
      begin
        #200us;
        fail("watchdog: still running after 200 us");
        $fatal(1, "UNIT FAIL %s: watchdog", test_name);
      end
    join_none

    case (test_name)
      "frame_errors_clear": test_frame_errors_clear();
      "counter_limits": test_counter_limits();
      "kernel_write_beat0": test_kernel_write_beat0();
      "ctrl_write_beat0": test_ctrl_write_beat0();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    if (errors == 0) begin
      $display("UNIT PASS %s", test_name);
      $finish;
    end else begin
      $fatal(1, "UNIT FAIL %s: %0d failures", test_name, errors);
    end
  end

endmodule
