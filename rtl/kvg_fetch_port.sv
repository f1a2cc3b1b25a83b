// Fetch port output queue

module kvg_fetch_port #(
  parameter int DEPTH = kvg_pkg::FETCH_DEPTH
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_pin,
  input  logic        scan_en,

  input  logic        push,
  input  logic [1:0]  push_kind,
  input  logic [4:0]  push_slot,
  input  logic [7:0]  push_tag,
  input  logic [39:0] push_data,
  output logic        full,

  output logic        fetch_valid,
  input  logic        fetch_ready,
  output logic [1:0]  fetch_kind,
  output logic [4:0]  fetch_slot,
  output logic [7:0]  fetch_tag,
  output logic [39:0] fetch_data
);

  localparam int WORD_WIDTH = 55;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]       valid;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] next_count;
  logic                   pop;
  logic [WORD_WIDTH-1:0]  word [DEPTH];
  logic [WORD_WIDTH-1:0]  word_above [DEPTH];
  logic [WORD_WIDTH-1:0]  incoming;
  logic [DEPTH-1:0]       valid_above;
  logic [DEPTH-1:0]       load;
  logic [DEPTH-1:0]       gate_enable;
  logic [DEPTH-1:0]       take_incoming;
  logic [DEPTH-1:0]       entry_clk;

  assign incoming = {push_kind, push_slot, push_tag, push_data};
  assign pop = valid[0] & fetch_ready;
  assign valid_above = {1'b0, valid[DEPTH-1:1]};
  assign next_count = count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);

  // Shift toward entry 0 on a transfer, append behind the last word
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      take_incoming[i] = push & (pop ? (COUNT_WIDTH'(i + 1) == count) : (COUNT_WIDTH'(i) == count));
      load[i] = take_incoming[i] | (pop & valid_above[i]);
      gate_enable[i] = load[i] | ((i == 0) & ~rst_n);
    end
  end

  // Count and valid bits, cleared by the pin itself as well so that
  // fetch_valid falls at the first edge that samples the reset
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_n_pin) begin
      count <= '0;
      valid <= '0;
    end else begin
      count <= next_count;
      for (int i = 0; i < DEPTH; i++) begin
        valid[i] <= (COUNT_WIDTH'(i) < next_count);
      end
    end
  end

  // Feed each word from the one above it, the last from the input
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      word_above[i] = (i == DEPTH - 1) ? incoming : word[(i + 1) % DEPTH];
    end
  end

  // Words behind one clock gate each. The output word is reset so that the
  // port fields are known from the first cycle.
  for (genvar w = 0; w < DEPTH; w++) begin : gen_entry
    logic [WORD_WIDTH-1:0] stored;

    kvg_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable[w]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[w])
    );

    always_ff @(posedge entry_clk[w]) begin
      if ((w == 0) && !rst_n) begin
        stored <= '0;
      end else if (take_incoming[w]) begin
        stored <= incoming;
      end else begin
        stored <= word_above[w];
      end
    end

    assign word[w] = stored;
  end

  assign full = (count == COUNT_WIDTH'(DEPTH));
  assign fetch_valid = valid[0];
  assign {fetch_kind, fetch_slot, fetch_tag, fetch_data} = word[0];

  // Check no push into a full queue
  always_ff @(posedge clk) begin
    if (rst_n && rst_n_pin) begin
      assert (!(push & full & ~pop));
    end
  end

endmodule
