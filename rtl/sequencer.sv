// Sequencer: admits stored events into the four positions and issues one update slot per cycle.
module sequencer
  import alcor_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // CONFIGURATION
  input  logic [5:0] ring_base,           // CTRL.RING_BASE

  // TOWER FRAMES, one cycle after the beat
  input  logic       frame_start,
  input  logic [1:0] frame_set,
  input  logic [3:0] frame_slot,
  input  logic       frame_drop,
  input  logic [1:0] frame_drop_set,
  input  logic       event_ready,         // seeds of the next stored event are written

  // RESULT STORE
  input  logic       event_sent,          // tlast left the result port

  // KERNEL TABLE
  input  logic       stall,               // the kernel table port serves a register access
  output logic       issue_valid,
  output logic [1:0] issue_position,
  output logic [3:0] issue_event,
  output logic [5:0] issue_index,
  output logic [7:0] issue_address,       // kernel word {set, ring}

  // STATUS
  output logic [3:0] positions_busy,
  output logic [4:0] result_events,
  output logic [3:0] sets_in_use
);

  localparam int LAST_INDEX = SLOTS - 1;

  // EVENT STATE
  logic [1:0]                    rotation;
  logic [POSITIONS-1:0]          busy;
  logic [POSITIONS-1:0][5:0]     slot_index;
  logic [POSITIONS-1:0][3:0]     position_event;
  logic [POSITIONS-1:0][1:0]     position_set;
  logic [STORE_EVENTS-1:0][1:0]  stored_set;     // kernel set of each seed store slot
  logic [3:0]                    admit_slot;
  logic [4:0]                    ready_events;   // written, not yet admitted
  logic [4:0]                    result_count;

  // ISSUE
  logic       admit;
  logic       position_busy;
  logic [1:0] issue_set;
  logic       issue_last;

  assign position_busy = busy[rotation];
  assign admit = !stall && !position_busy && ready_events != '0 && result_count < 5'(STORE_EVENTS);

  assign issue_valid = !stall && (position_busy || admit);
  assign issue_position = rotation;
  assign issue_event = position_busy ? position_event[rotation] : admit_slot;
  assign issue_index = position_busy ? slot_index[rotation] : '0;
  assign issue_set = position_busy ? position_set[rotation] : stored_set[admit_slot];
  assign issue_last = issue_valid && issue_index == 6'(LAST_INDEX);
  assign issue_address = {issue_set, ring_base + 6'(issue_index[1:0])};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= '0;
      busy <= '0;
      slot_index <= '0;
      position_event <= '0;
      position_set <= '0;
      admit_slot <= '0;
      ready_events <= '0;
      result_count <= '0;
    end else begin
      if (!stall) begin
        rotation <= rotation + 2'd1;
      end

      if (issue_valid) begin
        busy[rotation] <= !issue_last;
        slot_index[rotation] <= issue_index + 6'd1;
        position_event[rotation] <= issue_event;
        position_set[rotation] <= issue_set;
      end

      if (admit) begin
        admit_slot <= admit_slot + 4'd1;
      end
      ready_events <= ready_events + 5'(event_ready) - 5'(admit);
      result_count <= result_count + 5'(admit) - 5'(event_sent);
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      stored_set[frame_slot] <= frame_set;
    end
  end

  // KERNEL SET USE
  // A set counts its stored and running events, from beat 0 to the last slot's kernel read. The
  // count lags the beat by a cycle, and the beat's own flag covers that cycle.
  logic [3:0][4:0] set_events;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_events <= '0;
    end else begin
      for (int set = 0; set < 4; set++) begin
        set_events[set] <= set_events[set]
                           + 5'(frame_start && frame_set == 2'(set))
                           - 5'(frame_drop && frame_drop_set == 2'(set))
                           - 5'(issue_last && issue_set == 2'(set));
      end
    end
  end

  always_comb begin
    for (int set = 0; set < 4; set++) begin
      sets_in_use[set] = set_events[set] != '0 || (frame_start && frame_set == 2'(set));
    end
  end

  assign positions_busy = busy;
  assign result_events = result_count;

endmodule
