// Configuration packets and read-back

module kvg_config (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        head_valid,
  input  logic        head_config,
  input  logic [1:0]  head_operation,
  input  logic [11:0] head_address,
  input  logic [7:0]  head_tag,
  input  logic [38:0] head_write_data,
  output logic        pop,
  input  logic        unit_idle,

  output logic        table_read,
  output logic        table_write,
  output logic [10:0] table_key,
  output logic [38:0] table_word,
  input  logic [38:0] table_data,
  output logic        state_read,
  output logic [4:0]  state_slot,
  input  logic [11:0] state_data,

  output logic [4:0]  slot_index,
  input  logic [19:0] slot_fields,
  input  logic [4:0]  allocation_pointer,
  input  logic [3:0]  parked_total,

  input  logic [3:0]  error_set,

  input  logic        fetch_full,
  output logic        answer_valid,
  output logic [7:0]  answer_tag,
  output logic [39:0] answer_data
);

  localparam logic [1:0] TABLE_WRITE = 2'd0;
  localparam logic [1:0] TABLE_READ = 2'd1;
  localparam logic [1:0] REGISTER_WRITE = 2'd2;
  localparam logic [1:0] REGISTER_READ = 2'd3;

  localparam logic [11:0] ADDRESS_IDENT = 12'h000;
  localparam logic [11:0] ADDRESS_ERROR = 12'h001;
  localparam logic [11:0] ADDRESS_STATUS = 12'h003;
  localparam logic [31:0] IDENT_VALUE = 32'h004B5647;

  logic [1:0]  operation;
  logic [11:0] address;
  logic [7:0]  tag;
  logic [38:0] write_data;
  logic        is_read;
  logic        slot_address;
  logic        execute;
  logic        waiting_idle;

  logic        capture;
  logic        capture_table;
  logic        capture_slot;
  logic [11:0] capture_address;
  logic [7:0]  capture_tag;
  logic [31:0] register_value;

  logic [3:0]  error;
  logic [3:0]  error_clear;

  assign operation = head_operation;
  assign address = head_address;
  assign tag = head_tag;
  assign write_data = head_write_data;
  assign is_read = (operation == TABLE_READ) | (operation == REGISTER_READ);
  assign slot_address = (address[11:5] == 7'b0001000);

  // Execute a packet once every older index has left translation. A read
  // also waits for room on the fetch port and for the previous answer. The
  // idle test is registered to keep it off the memory address paths. It
  // stays true one cycle later, because no index passes a waiting packet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_idle <= 1'b0;
    end else begin
      waiting_idle <= head_valid & head_config & unit_idle;
    end
  end

  assign execute = head_valid & head_config & waiting_idle & ~capture & ~answer_valid & ~(is_read & fetch_full);
  assign pop = execute;

  assign table_read = execute & (operation == TABLE_READ);
  assign table_write = execute & (operation == TABLE_WRITE);
  assign table_key = address[10:0];
  assign table_word = write_data;
  assign state_read = execute & (operation == REGISTER_READ) & slot_address;
  assign state_slot = address[4:0];

  // Remember a read for the cycle in which its data arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= execute & is_read;
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      capture_table <= (operation == TABLE_READ);
      capture_slot <= slot_address;
      capture_address <= address;
      capture_tag <= tag;
    end
  end

  // Read the registers
  assign slot_index = capture_address[4:0];

  always_comb begin
    register_value = '0;
    if (capture_slot) begin
      register_value[19:0] = slot_fields;
      if (slot_fields[1:0] != kvg_pkg::SLOT_EMPTY) begin
        register_value[31:20] = {state_data[11], state_data[10:0]};
      end
    end else begin
      case (capture_address)
        ADDRESS_IDENT: register_value = IDENT_VALUE;
        ADDRESS_ERROR: register_value = {28'd0, error};
        ADDRESS_STATUS: register_value = {20'd0, parked_total, 3'd0, allocation_pointer};
        default: register_value = '0;
      endcase
    end
  end

  // Hold the answer until it is pushed into the fetch port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      answer_tag <= capture_tag;
      answer_data <= capture_table ? {1'b0, table_data} : {8'd0, register_value};
    end
  end

  // Sticky error flags, a new event wins over a clear in the same cycle
  assign error_clear = {4{execute & (operation == REGISTER_WRITE) & (address == ADDRESS_ERROR)}} & write_data[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= (error & ~error_clear) | error_set;
    end
  end

endmodule
