// Testbench of the lane's forward pass, trace and emitter against expected seq bytes.
module tb;

  parameter int W = 16;
  parameter int LITERAL_SLOTS = 4;
  parameter int LITERAL_LATENCY = 3;     // lit_data_valid follows lit_grant by one more cycle

  localparam int MAX_BLOCKS = 32;
  localparam int MAX_BYTES = MAX_BLOCKS * 4608;
  localparam int TIMEOUT = 200000;

  // STIMULUS

  logic [63:0] data_mem   [MAX_BLOCKS * 512];
  logic [23:0] match_mem  [MAX_BLOCKS * 4096];
  logic [7:0]  config_mem [MAX_BLOCKS];
  logic [7:0]  expect_mem [MAX_BYTES];
  logic [15:0] size_mem   [MAX_BLOCKS];

  string directory;
  int    blocks;
  int    gap_percent;
  int    grant_percent;
  int    drain_percent;
  int    reset_block;
  int    reset_cycle;
  int    errors;
  int    cycles;
  int    parse_end;

  // CLOCK AND RESET

  logic clk;
  logic rst_n;
  logic scan_en;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // DEVICE UNDER TEST

  logic        block_start;
  logic [5:0]  cfg_sufficient;
  logic        match_valid;
  logic [11:0] match_pos;
  logic [5:0]  match_length;
  logic [11:0] match_offset;
  logic        match_ready;
  logic        node_write;
  logic        node_bank;
  logic [7:0]  node_addr;
  logic [63:0] node_wdata;
  logic        window_done;
  logic [12:0] window_run;
  logic        window_free;
  logic        record_read;
  logic        record_bank;
  logic [7:0]  record_addr;
  logic [63:0] record_data;
  logic        desc_valid;
  logic        desc_bank;
  logic        desc_head_valid;
  logic [7:0]  desc_head;
  logic        desc_last;
  logic [12:0] desc_final_run;
  logic        desc_taken;
  logic        node0_ce;
  logic        node0_we;
  logic [7:0]  node0_addr;
  logic [63:0] node0_wdata;
  logic [63:0] node0_rdata;
  logic        node1_ce;
  logic        node1_we;
  logic [7:0]  node1_addr;
  logic [63:0] node1_wdata;
  logic [63:0] node1_rdata;
  logic        lit_req;
  logic [11:0] lit_addr;
  logic        lit_grant;
  logic        lit_data_valid;
  logic [63:0] lit_data;
  logic        seq_valid;
  logic [63:0] seq_data;
  logic [3:0]  seq_bytes;
  logic        seq_last;
  logic        seq_credit;
  logic        block_done;

  lane_relax #(.W(W)) u_relax (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .block_start    (block_start),
    .cfg_sufficient (cfg_sufficient),
    .match_valid    (match_valid),
    .match_pos      (match_pos),
    .match_length   (match_length),
    .match_offset   (match_offset),
    .match_ready    (match_ready),
    .node_write     (node_write),
    .node_bank      (node_bank),
    .node_addr      (node_addr),
    .node_wdata     (node_wdata),
    .window_done    (window_done),
    .window_run     (window_run),
    .window_free    (window_free)
  );

  lane_trace u_trace (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .block_start     (block_start),
    .node_write      (node_write),
    .node_bank       (node_bank),
    .node_addr       (node_addr),
    .node_wdata      (node_wdata),
    .window_done     (window_done),
    .window_run      (window_run),
    .record_read     (record_read),
    .record_bank     (record_bank),
    .record_addr     (record_addr),
    .record_data     (record_data),
    .desc_valid      (desc_valid),
    .desc_bank       (desc_bank),
    .desc_head_valid (desc_head_valid),
    .desc_head       (desc_head),
    .desc_last       (desc_last),
    .desc_final_run  (desc_final_run),
    .desc_taken      (desc_taken),
    .node0_ce        (node0_ce),
    .node0_we        (node0_we),
    .node0_addr      (node0_addr),
    .node0_wdata     (node0_wdata),
    .node0_rdata     (node0_rdata),
    .node1_ce        (node1_ce),
    .node1_we        (node1_we),
    .node1_addr      (node1_addr),
    .node1_wdata     (node1_wdata),
    .node1_rdata     (node1_rdata)
  );

  lane_emit #(.LITERAL_SLOTS(LITERAL_SLOTS)) u_emit (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .block_start     (block_start),
    .desc_valid      (desc_valid),
    .desc_bank       (desc_bank),
    .desc_head_valid (desc_head_valid),
    .desc_head       (desc_head),
    .desc_last       (desc_last),
    .desc_final_run  (desc_final_run),
    .desc_taken      (desc_taken),
    .record_read     (record_read),
    .record_bank     (record_bank),
    .record_addr     (record_addr),
    .record_data     (record_data),
    .window_free     (window_free),
    .lit_req         (lit_req),
    .lit_addr        (lit_addr),
    .lit_grant       (lit_grant),
    .lit_data_valid  (lit_data_valid),
    .lit_data        (lit_data),
    .seq_valid       (seq_valid),
    .seq_data        (seq_data),
    .seq_bytes       (seq_bytes),
    .seq_last        (seq_last),
    .seq_credit      (seq_credit),
    .block_done      (block_done)
  );

  sram_256x64 u_node0 (
    .clk   (clk),
    .ce    (node0_ce),
    .we    (node0_we),
    .addr  (node0_addr),
    .wdata (node0_wdata),
    .rdata (node0_rdata)
  );

  sram_256x64 u_node1 (
    .clk   (clk),
    .ce    (node1_ce),
    .we    (node1_we),
    .addr  (node1_addr),
    .wdata (node1_wdata),
    .rdata (node1_rdata)
  );

  // MATCH STREAM

  int  block;
  int  position;
  logic feeding;

  always @(posedge clk) begin
    if (!rst_n || !feeding) begin
      match_valid <= 1'b0;
      position = 0;
    end else begin
      if (match_valid && match_ready) begin
        position = position + 1;
        match_valid <= 1'b0;
      end
      if ((!match_valid || match_ready) && position < 4096 && $urandom_range(99) >= gap_percent) begin
        match_valid <= 1'b1;
        match_pos <= 12'(position);
        match_length <= match_mem[block * 4096 + position][17:12];
        match_offset <= match_mem[block * 4096 + position][11:0];
      end
    end
  end

  // WINDOW READ PORT

  logic        return_valid [LITERAL_LATENCY];
  logic [11:0] return_addr  [LITERAL_LATENCY];

  function automatic logic [7:0] block_byte(int address);
    logic [63:0] word;
    if (address > 4095) begin
      return 8'hxx;
    end
    word = data_mem[block * 512 + address / 8];
    return word[8 * (address % 8) +: 8];
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      lit_grant <= 1'b0;
      for (int i = 0; i < LITERAL_LATENCY; i++) begin
        return_valid[i] <= 1'b0;
      end
      lit_data_valid <= 1'b0;
    end else begin
      lit_grant <= $urandom_range(99) < grant_percent;
      return_valid[0] <= lit_req && lit_grant;
      return_addr[0] <= lit_addr;
      for (int i = 1; i < LITERAL_LATENCY; i++) begin
        return_valid[i] <= return_valid[i - 1];
        return_addr[i] <= return_addr[i - 1];
      end
      lit_data_valid <= return_valid[LITERAL_LATENCY - 1];
      for (int k = 0; k < 8; k++) begin
        lit_data[8 * k +: 8] <= block_byte(int'(return_addr[LITERAL_LATENCY - 1]) + k);
      end
    end
  end

  // MERGER MODEL

  int buffered;
  int received;
  int byte_base;
  logic block_finished;

  always @(posedge clk) begin
    if (!rst_n) begin
      seq_credit <= 1'b0;
      buffered = 0;
    end else begin
      seq_credit <= 1'b0;
      if (seq_valid) begin
        buffered = buffered + 1;
        if (buffered > 4) begin
          $error("block %0d: seq beat sent without a credit", block);
          errors++;
        end
        if (seq_bytes == 4'd0 || seq_bytes > 4'd8 || (!seq_last && seq_bytes != 4'd8)) begin
          $error("block %0d: seq beat with %0d bytes, last %0d", block, seq_bytes, seq_last);
          errors++;
        end
        for (int k = 0; k < int'(seq_bytes); k++) begin
          if (received + k >= int'(size_mem[block])) begin
            if (k == 0) begin
              $error("block %0d: more than %0d bytes", block, size_mem[block]);
              errors++;
            end
          end else if (seq_data[8 * k +: 8] !== expect_mem[byte_base + received + k]) begin
            if (errors < 20) begin
              $error("block %0d byte %0d: got %02x, expected %02x", block, received + k,
                     seq_data[8 * k +: 8], expect_mem[byte_base + received + k]);
            end
            errors++;
          end
        end
        for (int k = int'(seq_bytes); k < 8; k++) begin
          if (seq_data[8 * k +: 8] !== 8'd0) begin
            $error("block %0d: byte %0d above seq_bytes is not zero", block, k);
            errors++;
          end
        end
        received = received + int'(seq_bytes);
        if (seq_last) begin
          block_finished <= 1'b1;
          if (received != int'(size_mem[block])) begin
            $error("block %0d: %0d bytes, expected %0d", block, received, size_mem[block]);
            errors++;
          end
        end
      end
      if (buffered > 0 && $urandom_range(99) < drain_percent) begin
        buffered = buffered - 1;
        seq_credit <= 1'b1;
      end
    end
  end

  // BLOCK SEQUENCE

  initial begin
    int start;
    int total;
    string prefix;

    if (!$value$plusargs("dir=%s", directory)) directory = ".";
    if (!$value$plusargs("blocks=%d", blocks)) blocks = 1;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 10;
    if (!$value$plusargs("grant=%d", grant_percent)) grant_percent = 70;
    if (!$value$plusargs("drain=%d", drain_percent)) drain_percent = 60;
    if (!$value$plusargs("reset_block=%d", reset_block)) reset_block = -1;
    if (!$value$plusargs("reset_cycle=%d", reset_cycle)) reset_cycle = 0;
    $readmemh({directory, "/data.hex"}, data_mem);
    $readmemh({directory, "/matches.hex"}, match_mem);
    $readmemh({directory, "/config.hex"}, config_mem);
    $readmemh({directory, "/expect.hex"}, expect_mem);
    $readmemh({directory, "/sizes.hex"}, size_mem);

    errors = 0;
    cycles = 0;
    total = 0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    block_start = 1'b0;
    feeding = 1'b0;
    block = 0;
    byte_base = 0;
    received = 0;
    block_finished = 1'b0;
    cfg_sufficient = 6'd32;
    // Drive from the falling edge to avoid races with the gated clocks.
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int b = 0; b < blocks; b++) begin
      int attempt;
      logic again;
      attempt = 0;
      do begin
        again = 1'b0;
        block = b;
        received = 0;
        block_finished = 1'b0;
        cfg_sufficient = 6'(config_mem[b]);
        @(negedge clk);
        block_start = 1'b1;
        start = cycles;
        @(negedge clk);
        block_start = 1'b0;
        feeding = 1'b1;
        while (!block_done && !again) begin
          @(negedge clk);
          cycles++;

          // A reset in mid-block restarts the block from its first entry.
          if (b == reset_block && attempt == 0 && cycles - start == reset_cycle) begin
            feeding = 1'b0;
            rst_n = 1'b0;
            repeat (12) @(negedge clk);
            rst_n = 1'b1;
            $display("block %0d: reset after %0d cycles and %0d bytes", b, reset_cycle, received);
            again = 1'b1;
          end

          if (cycles - start > TIMEOUT) begin
            $error("block %0d: no block_done after %0d cycles (%0d bytes)", b, TIMEOUT, received);
            $display("relax position %0d ready %b freed %0d, trace state %0d window %0d ready %0d, emit state %0d",
                     u_relax.position, match_ready, u_relax.windows_freed, u_trace.state, u_trace.window,
                     u_trace.windows_ready, u_emit.state);
            $display("emit fifo %0d slots %0d requests %0d lit_req %b credits %0d packed %0d literal_left %0d merger %0d",
                     u_emit.fifo_count, u_emit.slots_free, u_emit.request_left, lit_req, u_emit.credits,
                     u_emit.pack_count, u_emit.literal_left, buffered);
            $finish;
          end
        end
        attempt++;
      end while (again);
      feeding = 1'b0;
      if (!block_finished) begin
        $error("block %0d: block_done before seq_last", b);
        errors++;
      end
      $display("block %0d: S %0d, %0d bytes, %0d cycles, %0d after the forward pass", b, config_mem[b], received,
               cycles - start, cycles - parse_end);
      total += cycles - start;
      byte_base += int'(size_mem[b]);
      repeat ($urandom_range(5)) @(negedge clk);
    end

    prefix = errors == 0 ? "PASS" : "FAIL";
    $display("%s lane_back W %0d: %0d blocks, %0d cycles, %0d errors", prefix, W, blocks, total, errors);
    if (errors != 0) begin
      $error("lane_back failed");
    end
    $finish;
  end

  // FORWARD PASS END

  always @(negedge clk) begin
    if (u_relax.active && u_relax.closing) begin
      parse_end = cycles;
    end
  end

  // COVERAGE

  int cover_source_at_base;
  int cover_sufficient;
  int cover_held;
  int cover_bank_wait;
  int cover_long_run;
  int cover_long_match;
  int cover_empty_window;
  int cover_credit_wait;

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_trace.state == u_trace.STEP && !u_trace.source_read && u_trace.record_match
          && u_trace.record_source == u_trace.base) cover_source_at_base++;
      if (u_relax.has_match && u_relax.sufficient) cover_sufficient++;
      if (u_relax.price_busy) cover_held++;
      if (match_valid && !match_ready && u_relax.active && !u_relax.price_busy) cover_bank_wait++;
      if (u_emit.start_requests && u_emit.next_count >= 13'd270) cover_long_run++;
      if (u_emit.load && u_emit.next_length >= 6'd19) cover_long_match++;
      if (desc_valid && desc_taken && !desc_head_valid) cover_empty_window++;
      if (u_emit.credits == 3'd0 && u_emit.pack_count >= 5'd9) cover_credit_wait++;
    end
  end

  final begin
    $display("cover: source at window start %0d, sufficient %0d, held cycles %0d, bank wait cycles %0d",
             cover_source_at_base, cover_sufficient, cover_held, cover_bank_wait);
    $display("cover: runs >= 270 %0d, lengths >= 19 %0d, empty windows %0d, credit wait cycles %0d",
             cover_long_run, cover_long_match, cover_empty_window, cover_credit_wait);
  end

  // CONTROL OUTPUTS IN AND AFTER RESET

  int reset_cycles;

  always @(posedge clk) begin
    reset_cycles = rst_n ? 0 : reset_cycles + 1;
    if (reset_cycles >= 2 && (match_ready || seq_valid || lit_req || block_done || desc_valid || node_write)) begin
      $error("outputs active in reset");
      errors++;
    end
  end

  always @(posedge clk) begin
    if (rst_n && $isunknown({match_ready, node_write, window_done, desc_valid, record_read, lit_req,
                             seq_valid, block_done, window_free})) begin
      $error("control output unknown");
      errors++;
    end
  end

endmodule
