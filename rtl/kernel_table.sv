// Kernel table port: pipeline reads and register accesses on one SRAM port, and the slot word to the tiles.
module kernel_table
  import alcor_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,            // compute reset, asynchronous assertion
  input  logic                    kernel_rst_n,     // compute reset, synchronous assertion

  // PIPELINE READ FROM THE SEQUENCER
  input  logic                    issue_valid,
  input  logic [1:0]              issue_position,
  input  logic [3:0]              issue_event,
  input  logic [5:0]              issue_index,
  input  logic [7:0]              issue_address,

  // REGISTER ACCESS
  input  logic                    command_load,     // holds a new command
  input  logic                    command_start,    // and starts it, the kernel set guard passed
  input  logic                    command_write,
  input  logic [7:0]              command_address,
  input  logic [KERNEL_WIDTH-1:0] command_data,
  output logic                    access_pending,   // takes the port in this cycle
  output logic                    access_done,      // a read's word is in kernel

  // SLOT WORD TO THE TILES
  output logic                    enable,
  output logic                    slot_valid,
  output logic [1:0]              slot_position,
  output logic [3:0]              slot_event,
  output logic [1:0]              slot_column,
  output logic [1:0]              slot_row,
  output logic [1:0]              slot_sweep,
  output logic                    slot_last,
  output logic [KERNEL_WIDTH-1:0] kernel,

  // SEED STORE
  output logic                    seed_free         // the tiles have read the last slot of an event
);

  localparam int LAST_INDEX = SLOTS - 1;

  // ACCESS COMMAND
  // The command and the SRAM pin registers have no asynchronous reset, and the flags that start an
  // access clear only on a clock edge, so a compute reset can never cut a write in half or send it
  // to another address. The table keeps its contents through the reset.
  logic                    command_write_held;
  logic [7:0]              command_address_held;
  logic [KERNEL_WIDTH-1:0] command_data_held;        // drives the data pins directly
  logic                    pending;
  logic                    pin_enable;
  logic                    pin_write;
  logic                    pin_read;
  logic [7:0]              pin_address;

  // A compute reset clears the register side at once and may let it present a command again with
  // cleared data, so the held command loads only while the port has no access in flight.
  logic command_hold;

  assign command_hold = pending | pin_write | !kernel_rst_n;

  always_ff @(posedge clk) begin
    if (command_load && !command_hold) begin
      command_write_held <= command_write;
      command_address_held <= command_address;
      command_data_held <= command_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!kernel_rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= command_start;
    end
  end

  assign access_pending = pending;

  // SRAM PINS

  always_ff @(posedge clk) begin
    if (!kernel_rst_n) begin
      pin_enable <= 1'b0;
      pin_write <= 1'b0;
      pin_read <= 1'b0;
    end else begin
      pin_enable <= pending | issue_valid;
      pin_write <= pending & command_write_held;
      pin_read <= pending ? !command_write_held : issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_address <= pending ? command_address_held : issue_address;
  end

  logic [KERNEL_WIDTH-1:0] read_data;

  kernel_sram u_sram (
    .clk        (clk),
    .enable     (pin_enable),
    .write      (pin_write),
    .read       (pin_read),
    .address    (pin_address),
    .write_data (command_data_held),
    .read_data  (read_data)
  );

  // Read data goes straight into a register at the pins.
  always_ff @(posedge clk) begin
    kernel <= read_data;
  end

  // ACCESS COMPLETION
  logic [1:0] access_stage;

  always_ff @(posedge clk) begin
    if (!kernel_rst_n) begin
      access_stage <= '0;
      access_done <= 1'b0;
    end else begin
      access_stage <= {access_stage[0], pending};
      access_done <= access_stage[1];
    end
  end

  // SLOT WORD
  // Two stages match the pin register and the SRAM read, the third sits beside the kernel register.
  logic       pin_slot_enable;
  logic       pin_slot_valid;
  logic [1:0] pin_slot_position;
  logic [3:0] pin_slot_event;
  logic [5:0] pin_slot_index;
  logic       read_slot_enable;
  logic       read_slot_valid;
  logic [1:0] read_slot_position;
  logic [3:0] read_slot_event;
  logic [5:0] read_slot_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_slot_enable <= 1'b1;
      pin_slot_valid <= 1'b0;
      pin_slot_position <= '0;
      pin_slot_event <= '0;
      pin_slot_index <= '0;
      read_slot_enable <= 1'b1;
      read_slot_valid <= 1'b0;
      read_slot_position <= '0;
      read_slot_event <= '0;
      read_slot_index <= '0;
      enable <= 1'b1;
      slot_valid <= 1'b0;
      slot_position <= '0;
      slot_event <= '0;
      slot_column <= '0;
      slot_row <= '0;
      slot_sweep <= '0;
      slot_last <= 1'b0;
      seed_free <= 1'b0;
    end else begin
      pin_slot_enable <= !pending;
      pin_slot_valid <= issue_valid;
      pin_slot_position <= issue_position;
      pin_slot_event <= issue_event;
      pin_slot_index <= issue_index;

      read_slot_enable <= pin_slot_enable;
      read_slot_valid <= pin_slot_valid;
      read_slot_position <= pin_slot_position;
      read_slot_event <= pin_slot_event;
      read_slot_index <= pin_slot_index;

      enable <= read_slot_enable;
      slot_valid <= read_slot_valid;
      slot_position <= read_slot_position;
      slot_event <= read_slot_event;
      slot_sweep <= read_slot_index[5:4];
      slot_column <= read_slot_index[3:2];
      slot_row <= read_slot_index[1:0];
      slot_last <= read_slot_valid && read_slot_index == 6'(LAST_INDEX);

      // the tiles' input register reads the seed store one cycle after this word
      seed_free <= slot_last;
    end
  end

endmodule
