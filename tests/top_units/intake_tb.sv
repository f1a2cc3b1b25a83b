// Intake FIFO unit test

module intake_tb;

  parameter int CYCLES = 3000;

  logic        clk;
  logic        rst_n;
  logic        ports_enable;
  logic        idx_valid;
  logic        idx_ready;
  logic        idx_config;
  logic [95:0] idx_data;
  logic        head_valid;
  logic        head_config;
  logic [95:0] head_data;
  logic        pop;

  kvg_intake dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_n_pin    (rst_n),
    .scan_en      (1'b0),
    .ready_enable (ports_enable),
    .idx_valid    (idx_valid),
    .idx_ready    (idx_ready),
    .idx_config   (idx_config),
    .idx_data     (idx_data),
    .head_valid   (head_valid),
    .head_config  (head_config),
    .head_data    (head_data),
    .pop          (pop)
  );

  logic [96:0] sent [$];
  int errors;
  int transfers;
  int pops;
  int ready_cycles;
  int send_percent;
  int pop_percent;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Record transfers and check the head at each edge
  always @(posedge clk) begin
    if (rst_n) begin
      if (idx_valid && idx_ready) begin
        sent.push_back({idx_config, idx_data});
        transfers++;
      end
      if (pop) begin
        logic [96:0] expected;
        if (sent.size() == 0) begin
          $display("ERROR pop with nothing sent");
          errors++;
        end else begin
          expected = sent.pop_front();
          if ({head_config, head_data} !== expected) begin
            $display("ERROR head %h, expected %h", {head_config, head_data}, expected);
            errors++;
          end
        end
        pops++;
      end
      ready_cycles += idx_ready;
    end
  end

  // Keep the link protocol: hold the transfer until it completes
  initial begin
    errors = 0;
    transfers = 0;
    pops = 0;
    ready_cycles = 0;
    rst_n = 1'b0;
    ports_enable = 1'b0;
    idx_valid = 1'b0;
    idx_config = 1'b0;
    idx_data = '0;
    pop = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    if (idx_ready !== 1'b0) begin
      $display("ERROR idx_ready high before ports_enable");
      errors++;
    end
    @(posedge clk);
    #1;
    ports_enable = 1'b1;
    @(posedge clk);
    #1;
    if (idx_ready !== 1'b1) begin
      $display("ERROR idx_ready not high one edge after ports_enable");
      errors++;
    end
    $display("intake_tb: random traffic, %0d cycles", CYCLES);
    for (int c = 0; c < CYCLES; c++) begin
      if (c % 1000 == 0) begin
        send_percent = 30 + ($urandom % 71);
        pop_percent = 20 + ($urandom % 81);
        $display("intake_tb: cycle %0d, send %0d%%, pop %0d%%, %0d transfers", c, send_percent, pop_percent, transfers);
      end
      if (!idx_valid || idx_ready) begin
        idx_valid = ($urandom % 100) < send_percent;
        idx_config = ($urandom % 4) == 0;
        idx_data = {$urandom, $urandom, $urandom};
      end
      pop = head_valid && (($urandom % 100) < pop_percent);
      @(posedge clk);
      #1;
    end
    // Full rate: a transfer and a pop in every cycle
    $display("intake_tb: full rate");
    while (head_valid) begin
      pop = 1'b1;
      idx_valid = 1'b0;
      @(posedge clk);
      #1;
    end
    for (int c = 0; c < 200; c++) begin
      idx_valid = 1'b1;
      idx_config = 1'b0;
      idx_data = {$urandom, $urandom, $urandom};
      pop = head_valid;
      if (c > 2 && !idx_ready) begin
        $display("ERROR idx_ready low at full rate, cycle %0d", c);
        errors++;
      end
      @(posedge clk);
      #1;
    end
    idx_valid = 1'b0;
    while (head_valid) begin
      pop = 1'b1;
      @(posedge clk);
      #1;
    end
    pop = 1'b0;
    if (sent.size() != 0) begin
      $display("ERROR %0d transfers never reached the head", sent.size());
      errors++;
    end
    $display("intake_tb: %0d transfers, %0d pops, ready %0d of %0d cycles, %0d errors", transfers, pops, ready_cycles, CYCLES, errors);
    if (errors == 0 && transfers > CYCLES / 4) begin
      $display("PASS intake_tb");
    end else begin
      $display("FAIL intake_tb");
    end
    $finish;
  end

endmodule
