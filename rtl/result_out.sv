// Result store and readout: two result SRAMs, oldest event first, cut-through, skid buffer at the port.
module result_out
  import alcor_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // RESULTS FROM THE TILES
  input  logic                   result_valid,
  input  logic [1:0]             result_position,
  input  logic [TILES-1:0][15:0] result_data,

  // RESULT STREAM
  output logic [31:0]            m_result_tdata,
  output logic                   m_result_tvalid,
  output logic                   m_result_tlast,
  input  logic                   m_result_tready,

  // RESULT STORE
  output logic                   event_sent        // beat 31 left the port
);

  localparam int LAST_WORD = RESULT_WORDS - 1;

  // WRITE SIDE
  // Results of one position arrive in slot order k = 0 to 15. Events reach their first result in
  // admission order, so each takes the next store slot when its first result arrives.
  logic [POSITIONS-1:0][3:0]   word_count;
  logic [POSITIONS-1:0][3:0]   position_slot;
  logic [3:0]                  next_slot;
  logic [STORE_EVENTS-1:0]     event_written;
  logic                        first_word;
  logic [3:0]                  write_slot;
  logic [3:0]                  write_word;
  logic                        write_enable;
  logic [7:0]                  write_address;
  logic [1:0][31:0]            write_data;

  assign write_word = word_count[result_position];
  assign first_word = write_word == '0;
  assign write_slot = first_word ? next_slot : position_slot[result_position];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
      position_slot <= '0;
      next_slot <= '0;
      write_enable <= 1'b0;
    end else begin
      write_enable <= result_valid;
      if (result_valid) begin
        word_count[result_position] <= write_word + 4'd1;
        if (first_word) begin
          position_slot[result_position] <= next_slot;
          next_slot <= next_slot + 4'd1;
        end
      end
    end
  end

  // pin registers
  always_ff @(posedge clk) begin
    write_address <= {write_slot, write_word};
    write_data[0] <= {result_data[1], result_data[0]};
    write_data[1] <= {result_data[3], result_data[2]};
  end

  // READ SIDE
  logic [3:0]          read_slot;
  logic [3:0]          read_word;
  logic                read_half;            // 0 reads SRAM 0 (beat 2k), 1 reads SRAM 1 (beat 2k + 1)
  logic [7:0]          read_address;
  logic                word_final;
  logic                word_available;
  logic                read_issue;
  logic                read_last;
  logic [1:0]          read_enable;
  logic [1:0][31:0]    read_data;

  assign read_address = {read_slot, read_word};
  assign read_last = read_half && read_word == 4'(LAST_WORD);

  always_comb begin
    word_final = event_written[read_slot];
    for (int position = 0; position < POSITIONS; position++) begin
      if (word_count[position] != '0 && position_slot[position] == read_slot && word_count[position] > read_word) begin
        word_final = 1'b1;
      end
    end
  end

  // A word is read no earlier than the cycle after the SRAM has written it.
  assign word_available = word_final && !(write_enable && write_address == read_address);

  // RESULT SRAMS
  // The read enable is decided in the cycle and the address comes from the read pointer registers,
  // so a read returns its word in the next cycle.
  for (genvar half = 0; half < 2; half++) begin : g_store
    assign read_enable[half] = read_issue && read_half == 1'(half);

    result_sram u_sram (
      .clk           (clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[half]),
      .read_enable   (read_enable[half]),
      .read_address  (read_address),
      .read_data     (read_data[half])
    );
  end

  // CAPTURE
  // The capture registers load every cycle. An SRAM holds its output until its next read, and a
  // capture register is read again only after its beat has left, so the beat stays in place.
  logic [1:0][31:0] capture;
  logic [1:0]       reading;
  logic             reading_last;
  logic [1:0]       capture_valid;
  logic             capture_last;            // beat 31 in the SRAM 1 capture
  logic             pop_half;
  logic [1:0]       outstanding;             // beats read and not yet in the skid buffer
  logic             up_valid;
  logic             up_ready;
  logic             pop;
  logic [31:0]      up_data;
  logic             up_last;

  always_ff @(posedge clk) begin
    capture <= read_data;
  end

  assign up_valid = capture_valid[pop_half];
  assign pop = up_valid & up_ready;
  assign up_data = capture[pop_half];
  assign up_last = pop_half & capture_last;
  assign read_issue = word_available && (outstanding != 2'd2 || pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= '0;
      read_word <= '0;
      read_half <= 1'b0;
      event_written <= '0;
      reading <= '0;
      reading_last <= 1'b0;
      capture_valid <= '0;
      capture_last <= 1'b0;
      pop_half <= 1'b0;
      outstanding <= '0;
    end else begin
      if (read_issue) begin
        read_half <= !read_half;
        if (read_half) begin
          read_word <= read_word + 4'd1;
        end
        if (read_last) begin
          read_slot <= read_slot + 4'd1;
        end
      end

      for (int slot = 0; slot < STORE_EVENTS; slot++) begin
        if (result_valid && write_word == 4'(LAST_WORD) && write_slot == 4'(slot)) begin
          event_written[slot] <= 1'b1;
        end else if (read_issue && read_last && read_slot == 4'(slot)) begin
          event_written[slot] <= 1'b0;
        end
      end

      reading <= read_enable;
      reading_last <= read_issue & read_last;
      for (int half = 0; half < 2; half++) begin
        if (reading[half]) begin
          capture_valid[half] <= 1'b1;
        end else if (pop && pop_half == 1'(half)) begin
          capture_valid[half] <= 1'b0;
        end
      end
      if (reading[1]) begin
        capture_last <= reading_last;
      end

      if (pop) begin
        pop_half <= !pop_half;
      end
      outstanding <= outstanding + 2'(read_issue) - 2'(pop);
    end
  end

  // SKID BUFFER
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        port_ready;

  assign up_ready = !skid_valid;
  assign port_ready = !m_result_tvalid || m_result_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_result_tvalid <= 1'b0;
      m_result_tdata <= '0;
      m_result_tlast <= 1'b0;
      skid_valid <= 1'b0;
      skid_data <= '0;
      skid_last <= 1'b0;
    end else if (port_ready) begin
      if (skid_valid) begin
        m_result_tvalid <= 1'b1;
        m_result_tdata <= skid_data;
        m_result_tlast <= skid_last;
        skid_valid <= 1'b0;
      end else begin
        m_result_tvalid <= pop;
        m_result_tdata <= up_data;
        m_result_tlast <= up_last;
      end
    end else if (pop) begin
      skid_valid <= 1'b1;
      skid_data <= up_data;
      skid_last <= up_last;
    end
  end

  assign event_sent = m_result_tvalid & m_result_tready & m_result_tlast;

endmodule
