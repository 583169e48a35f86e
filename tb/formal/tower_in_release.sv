// Tower input of release 1.2.2 (commit 0133e5c), the reference of the tower input's release proof.
module tower_in_release
  import alcor_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // TOWER STREAM
  input  logic [63:0] s_tower_tdata,
  input  logic        s_tower_tvalid,
  input  logic        s_tower_tlast,
  output logic        s_tower_tready,

  // CONFIGURATION AND SEED STORE
  input  logic [1:0]  kernel_set,       // CTRL.KSET
  input  logic        seed_free,        // oldest stored event fully read by the tiles

  // KERNEL SET GUARD
  output logic        frame_start,      // beat 0 accepted in this cycle

  // BEAT TO THE WINDOW UNIT
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic [2:0]  beat_row,         // row of lane 0
  output logic [4:0]  beat_column,      // column of lane 0
  output logic [3:0]  beat_slot,
  output logic        beat_event_end,   // last beat of an accepted event
  output logic        beat_start,       // the beat is beat 0
  output logic [1:0]  beat_set,         // kernel set of a frame starting with the beat
  output logic        beat_drop,        // the beat dropped its frame
  output logic [1:0]  beat_drop_set,

  // STATUS
  output logic [4:0]  seed_events,
  output logic        frame_open
);

  localparam int LAST_BEAT = BEATS - 1;

  logic       receiving;                // frame open with a seed store slot
  logic       discarding;               // beats up to the next tlast are dropped
  logic [4:0] beat_index;
  logic [2:0] row;
  logic [4:0] column;
  logic [1:0] frame_set;
  logic [3:0] write_slot;
  logic [4:0] stored;                   // accepted events not yet freed
  logic       ready;

  logic       accept;
  logic       frame_done;               // beat 26 accepted with tlast
  logic       frame_drop;
  logic [1:0] frame_drop_set;
  logic       frame_beat;
  logic       at_last_beat;
  logic       receiving_next;
  logic       discarding_next;
  logic [4:0] stored_next;

  // FRAME CHECK
  assign accept = s_tower_tvalid & ready;
  assign frame_beat = accept & !discarding;
  assign at_last_beat = beat_index == 5'(LAST_BEAT);

  assign frame_start = frame_beat & !receiving;
  assign frame_done = frame_beat & s_tower_tlast & at_last_beat;
  assign frame_drop = frame_beat & (s_tower_tlast != at_last_beat);
  assign frame_drop_set = receiving ? frame_set : kernel_set;

  always_comb begin
    receiving_next = receiving;
    discarding_next = discarding;
    if (accept) begin
      if (discarding) begin
        discarding_next = !s_tower_tlast;
      end else begin
        receiving_next = !(s_tower_tlast | at_last_beat);
        discarding_next = at_last_beat & !s_tower_tlast;
      end
    end
  end

  assign stored_next = stored + 5'(frame_done) - 5'(seed_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      discarding <= 1'b0;
      beat_index <= '0;
      row <= '0;
      column <= '0;
      frame_set <= '0;
      write_slot <= '0;
      stored <= '0;
      ready <= 1'b0;
    end else begin
      receiving <= receiving_next;
      discarding <= discarding_next;
      stored <= stored_next;
      ready <= receiving_next | discarding_next | (stored_next < 5'(STORE_EVENTS));

      if (frame_start) begin
        frame_set <= kernel_set;
      end

      if (frame_done) begin
        write_slot <= write_slot + 4'd1;
      end

      // beat position, lane 0 of the next beat
      if (frame_beat) begin
        if (s_tower_tlast | at_last_beat) begin
          beat_index <= '0;
          row <= '0;
          column <= '0;
        end else begin
          beat_index <= beat_index + 5'd1;
          if (column >= 5'(FRAME_COLUMNS - LANES)) begin
            column <= column - 5'(FRAME_COLUMNS - LANES);
            row <= row + 3'd1;
          end else begin
            column <= column + 5'(LANES);
          end
        end
      end
    end
  end

  assign s_tower_tready = ready;

  // PORT REGISTER
  // The data register loads every cycle, so it needs no enable; beat_valid marks the beats that count.
  always_ff @(posedge clk) begin
    beat_data <= s_tower_tdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_row <= '0;
      beat_column <= '0;
      beat_slot <= '0;
      beat_event_end <= 1'b0;
      beat_start <= 1'b0;
      beat_set <= '0;
      beat_drop <= 1'b0;
      beat_drop_set <= '0;
    end else begin
      beat_valid <= frame_beat;
      beat_row <= row;
      beat_column <= column;
      beat_slot <= write_slot;
      beat_event_end <= frame_done;
      beat_start <= frame_start;
      beat_set <= kernel_set;
      beat_drop <= frame_drop;
      beat_drop_set <= frame_drop_set;
    end
  end

  // STATUS
  assign seed_events = stored + 5'(receiving);
  assign frame_open = receiving | discarding;

endmodule
