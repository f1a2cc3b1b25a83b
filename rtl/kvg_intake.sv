// Index link intake FIFO

module kvg_intake #(
  parameter int DEPTH = kvg_pkg::INTAKE_DEPTH
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_pin,
  input  logic        scan_en,
  input  logic        ready_enable,

  input  logic        idx_valid,
  output logic        idx_ready,
  input  logic        idx_config,
  input  logic [95:0] idx_data,

  output logic        head_valid,
  output logic        head_config,
  output logic [95:0] head_data,
  input  logic        pop
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] second_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [COUNT_WIDTH-1:0]   count_next;
  logic                     push;
  logic                     advance;
  logic [COUNT_WIDTH:0]     free_after_pop;
  logic [96:0]              incoming;
  logic [96:0]              entry [DEPTH];
  logic [DEPTH-1:0]         entry_clk;
  logic                     head_written;
  logic                     second_written;
  logic [96:0]              head_held;
  logic [96:0]              second_word;
  logic [96:0]              head;
  logic                     head_present;

  function automatic logic [POINTER_WIDTH-1:0] next_pointer(input logic [POINTER_WIDTH-1:0] pointer);
    if (pointer == POINTER_WIDTH'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  assign push = idx_valid & idx_ready;
  assign incoming = {idx_config, idx_data};

  // Entries, written straight from the pins
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic [96:0] word;

    kvg_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER_WIDTH'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      word <= incoming;
    end

    assign entry[i] = word;
  end

  // Pointers and count
  // The second pointer runs one entry ahead of the read pointer, so the
  // entry behind the head is selected straight from flops.
  assign count_next = count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      second_pointer <= next_pointer('0);
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (pop) begin
        read_pointer <= second_pointer;
        second_pointer <= next_pointer(second_pointer);
      end
      count <= count_next;
    end
  end

  // Drive ready only while two entries are free after this cycle's pop,
  // because a transfer may complete at the same edge without idx_valid
  // being looked at here. The pin itself clears ready at the first edge
  // that samples the reset.
  assign free_after_pop = (COUNT_WIDTH + 1)'(DEPTH) - {1'b0, count} + (COUNT_WIDTH + 1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idx_ready <= 1'b0;
    end else begin
      idx_ready <= ready_enable & rst_n_pin & (free_after_pop >= (COUNT_WIDTH + 1)'(2));
    end
  end

  // Head register
  // The head register holds entry[read_pointer] in every cycle. A pop loads
  // it from the entry behind the head, and an entry written at the same
  // edge loads it from the pins. Reset loads entry 0, because the entries
  // themselves are not reset. With scan_en high every entry gate is open,
  // so every entry takes the incoming word.
  assign advance = pop & rst_n;
  assign second_word = entry[second_pointer];
  assign second_written = scan_en | (push & (write_pointer == second_pointer));

  always_comb begin
    if (!rst_n) begin
      head_held = entry[0];
      head_written = scan_en | (push & (write_pointer == '0));
    end else begin
      head_held = head;
      head_written = scan_en | (push & (write_pointer == read_pointer));
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      head <= second_written ? incoming : second_word;
    end else begin
      head <= head_written ? incoming : head_held;
    end
  end

  // Valid flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_present <= 1'b0;
    end else begin
      head_present <= (count_next != '0);
    end
  end

  assign head_valid = head_present;
  assign head_config = head[96];
  assign head_data = head[95:0];

  // Check no push into a full queue and no pop from an empty one
  always_ff @(posedge clk) begin
    if (rst_n && rst_n_pin) begin
      assert (!(push & (count == COUNT_WIDTH'(DEPTH)) & ~pop));
      assert (!(pop & ~head_valid));
    end
  end

endmodule
