module tower_in_release_miter (
  input logic        clk,
  input logic        rst_n,
  input logic [63:0] s_tower_tdata,
  input logic        s_tower_tvalid,
  input logic        s_tower_tlast,
  input logic [1:0]  kernel_set,
  input logic        seed_free
);

  // BOTH COPIES
  logic        tready [2];
  logic        frame_start [2];
  logic        beat_valid [2];
  logic [63:0] beat_data [2];
  logic [2:0]  beat_row [2];
  logic [4:0]  beat_column [2];
  logic [3:0]  beat_slot [2];
  logic        beat_event_end [2];
  logic        beat_start [2];
  logic [1:0]  beat_set [2];
  logic        beat_drop [2];
  logic [1:0]  beat_drop_set [2];
  logic [4:0]  seed_events [2];
  logic        frame_open [2];

  tower_in_release u_release (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_tower_tdata  (s_tower_tdata),
    .s_tower_tvalid (s_tower_tvalid),
    .s_tower_tlast  (s_tower_tlast),
    .s_tower_tready (tready[0]),
    .kernel_set     (kernel_set),
    .seed_free      (seed_free),
    .frame_start    (frame_start[0]),
    .beat_valid     (beat_valid[0]),
    .beat_data      (beat_data[0]),
    .beat_row       (beat_row[0]),
    .beat_column    (beat_column[0]),
    .beat_slot      (beat_slot[0]),
    .beat_event_end (beat_event_end[0]),
    .beat_start     (beat_start[0]),
    .beat_set       (beat_set[0]),
    .beat_drop      (beat_drop[0]),
    .beat_drop_set  (beat_drop_set[0]),
    .seed_events    (seed_events[0]),
    .frame_open     (frame_open[0])
  );

  tower_in u_current (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_tower_tdata  (s_tower_tdata),
    .s_tower_tvalid (s_tower_tvalid),
    .s_tower_tlast  (s_tower_tlast),
    .s_tower_tready (tready[1]),
    .kernel_set     (kernel_set),
    .seed_free      (seed_free),
    .frame_start    (frame_start[1]),
    .beat_valid     (beat_valid[1]),
    .beat_data      (beat_data[1]),
    .beat_row       (beat_row[1]),
    .beat_column    (beat_column[1]),
    .beat_slot      (beat_slot[1]),
    .beat_event_end (beat_event_end[1]),
    .beat_start     (beat_start[1]),
    .beat_set       (beat_set[1]),
    .beat_drop      (beat_drop[1]),
    .beat_drop_set  (beat_drop_set[1]),
    .seed_events    (seed_events[1]),
    .frame_open     (frame_open[1])
  );

  // RESET AT THE START
  // Both copies start in reset and may be reset again in any later cycle. Every input is free,
  // seed_free included. The port data register has no reset, so the copies agree from the first
  // edge on.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // EVERY REGISTER IN EVERY CYCLE
  always_comb begin
    if (started) begin
      assert (u_release.receiving == u_current.receiving);
      assert (u_release.discarding == u_current.discarding);
      assert (u_release.beat_index == u_current.beat_index);
      assert (u_release.row == u_current.row);
      assert (u_release.column == u_current.column);
      assert (u_release.frame_set == u_current.frame_set);
      assert (u_release.write_slot == u_current.write_slot);
      assert (u_release.stored == u_current.stored);
      assert (u_release.ready == u_current.ready);
    end
  end

  // EVERY OUTPUT IN EVERY CYCLE
  // The port register's outputs are the remaining registers.
  always_comb begin
    if (started) begin
      assert (tready[0] == tready[1]);
      assert (frame_start[0] == frame_start[1]);
      assert (beat_valid[0] == beat_valid[1]);
      assert (beat_data[0] == beat_data[1]);
      assert (beat_row[0] == beat_row[1]);
      assert (beat_column[0] == beat_column[1]);
      assert (beat_slot[0] == beat_slot[1]);
      assert (beat_event_end[0] == beat_event_end[1]);
      assert (beat_start[0] == beat_start[1]);
      assert (beat_set[0] == beat_set[1]);
      assert (beat_drop[0] == beat_drop[1]);
      assert (beat_drop_set[0] == beat_drop_set[1]);
      assert (seed_events[0] == seed_events[1]);
      assert (frame_open[0] == frame_open[1]);
    end
  end

endmodule
