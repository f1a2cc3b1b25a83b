// Fetch port unit test

module fetch_tb;

  parameter int CYCLES = 3000;

  logic        clk;
  logic        rst_n;
  logic        push;
  logic [1:0]  push_kind;
  logic [4:0]  push_slot;
  logic [7:0]  push_tag;
  logic [39:0] push_data;
  logic        full;
  logic        fetch_valid;
  logic        fetch_ready;
  logic [1:0]  fetch_kind;
  logic [4:0]  fetch_slot;
  logic [7:0]  fetch_tag;
  logic [39:0] fetch_data;

  kvg_fetch_port dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_n_pin   (1'b1),
    .scan_en     (1'b0),
    .push        (push),
    .push_kind   (push_kind),
    .push_slot   (push_slot),
    .push_tag    (push_tag),
    .push_data   (push_data),
    .full        (full),
    .fetch_valid (fetch_valid),
    .fetch_ready (fetch_ready),
    .fetch_kind  (fetch_kind),
    .fetch_slot  (fetch_slot),
    .fetch_tag   (fetch_tag),
    .fetch_data  (fetch_data)
  );

  logic [54:0] queued [$];
  int errors;
  int pushes;
  int transfers;
  int push_percent;
  int ready_percent;
  int most;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Check every transfer against the order of pushes
  always @(posedge clk) begin
    if (rst_n) begin
      if (fetch_valid && fetch_ready) begin
        logic [54:0] expected;
        if (queued.size() == 0) begin
          $display("ERROR transfer with nothing queued");
          errors++;
        end else begin
          expected = queued.pop_front();
          if ({fetch_kind, fetch_slot, fetch_tag, fetch_data} !== expected) begin
            $display("ERROR word %h, expected %h", {fetch_kind, fetch_slot, fetch_tag, fetch_data}, expected);
            errors++;
          end
        end
        transfers++;
      end
      if (push) begin
        queued.push_back({push_kind, push_slot, push_tag, push_data});
        pushes++;
      end
      if (queued.size() > most) begin
        most = queued.size();
      end
    end
  end

  initial begin
    errors = 0;
    pushes = 0;
    transfers = 0;
    most = 0;
    rst_n = 1'b0;
    push = 1'b0;
    push_kind = '0;
    push_slot = '0;
    push_tag = '0;
    push_data = '0;
    fetch_ready = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    if (fetch_valid !== 1'b0 || {fetch_kind, fetch_slot, fetch_tag, fetch_data} !== '0) begin
      $display("ERROR fetch port not cleared by reset");
      errors++;
    end
    rst_n = 1'b1;
    $display("fetch_tb: random traffic, %0d cycles", CYCLES);
    for (int c = 0; c < CYCLES; c++) begin
      if (c % 1000 == 0) begin
        push_percent = 20 + ($urandom % 81);
        ready_percent = 20 + ($urandom % 81);
        $display("fetch_tb: cycle %0d, push %0d%%, ready %0d%%, %0d transfers", c, push_percent, ready_percent, transfers);
      end
      push = !full && (($urandom % 100) < push_percent);
      push_kind = 2'($urandom);
      push_slot = 5'($urandom);
      push_tag = 8'($urandom);
      push_data = {8'($urandom), $urandom};
      fetch_ready = ($urandom % 100) < ready_percent;
      @(posedge clk);
      #1;
    end
    push = 1'b0;
    fetch_ready = 1'b1;
    repeat (8) @(posedge clk);
    #1;
    if (queued.size() != 0 || fetch_valid) begin
      $display("ERROR %0d words left", queued.size());
      errors++;
    end
    $display("fetch_tb: %0d pushes, %0d transfers, at most %0d queued, %0d errors", pushes, transfers, most, errors);
    if (errors == 0 && most == 4) begin
      $display("PASS fetch_tb");
    end else begin
      $display("FAIL fetch_tb");
    end
    $finish;
  end

endmodule
