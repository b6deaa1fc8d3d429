// Bench of the lane front end: fill, window, hash and match finder against the model's match stream.
module tb;

  localparam int CASE_WORDS = 512 + 1 + 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // DUT SIGNALS

  logic        fill_valid;
  logic [63:0] fill_data;
  logic        fill_credit;
  logic        window_write;
  logic [8:0]  window_word;
  logic [63:0] window_data;
  logic        clear_write;
  logic [7:0]  clear_addr;
  logic        fill_first;
  logic        block_start;

  logic [2:0]  cfg_depth;
  logic [5:0]  cfg_sufficient;

  logic        cand_read;
  logic [7:0]  cand_even_addr;
  logic [7:0]  cand_odd_addr;
  logic        cand_first_odd;
  logic [2:0]  cand_shift;
  logic [63:0] cand_data;
  logic        ahead_req;
  logic [8:0]  ahead_word;
  logic        ahead_grant;
  logic        ahead_valid;
  logic [63:0] ahead_data;
  logic        hash_req;
  logic [8:0]  hash_word;
  logic        hash_grant;
  logic        hash_valid;
  logic [63:0] hash_data;
  logic        lit_req;
  logic [11:0] lit_addr;
  logic        lit_grant;
  logic        lit_data_valid;
  logic [63:0] lit_data;

  logic        entry_valid;
  logic [15:0] entry_head;
  logic [2:0]  entry_tag;
  logic        entry_pop;
  logic        chain_read;
  logic [11:0] chain_pos;
  logic [15:0] chain_entry;

  logic        match_valid;
  logic [11:0] match_pos;
  logic [5:0]  match_length;
  logic [11:0] match_offset;
  logic        match_ready;

  logic         even_ce, even_we, odd_ce, odd_we, head_ce, head_we;
  logic [7:0]   even_addr, odd_addr, head_addr;
  logic [63:0]  even_wdata, even_rdata, odd_wdata, odd_rdata, head_wdata, head_rdata;
  logic         chain0_ce, chain0_we, chain1_ce, chain1_we;
  logic [7:0]   chain0_addr, chain1_addr;
  logic [127:0] chain0_wdata, chain0_rdata, chain1_wdata, chain1_rdata;

  // DUT

  sram_256x64  u_window_even (.clk(clk), .ce(even_ce), .we(even_we), .addr(even_addr), .wdata(even_wdata), .rdata(even_rdata));
  sram_256x64  u_window_odd  (.clk(clk), .ce(odd_ce), .we(odd_we), .addr(odd_addr), .wdata(odd_wdata), .rdata(odd_rdata));
  sram_256x64  u_head        (.clk(clk), .ce(head_ce), .we(head_we), .addr(head_addr), .wdata(head_wdata), .rdata(head_rdata));
  sram_256x128 u_chain0      (.clk(clk), .ce(chain0_ce), .we(chain0_we), .addr(chain0_addr), .wdata(chain0_wdata), .rdata(chain0_rdata));
  sram_256x128 u_chain1      (.clk(clk), .ce(chain1_ce), .we(chain1_we), .addr(chain1_addr), .wdata(chain1_wdata), .rdata(chain1_rdata));

  lane_fill u_fill (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .fill_valid(fill_valid), .fill_data(fill_data), .fill_credit(fill_credit),
    .window_write(window_write), .window_word(window_word), .window_data(window_data),
    .clear_write(clear_write), .clear_addr(clear_addr),
    .fill_first(fill_first), .block_start(block_start)
  );

  lane_window u_window (
    .clk(clk), .rst_n(rst_n),
    .fill_write(window_write), .fill_word(window_word), .fill_data(window_data),
    .cand_read(cand_read), .cand_even_addr(cand_even_addr), .cand_odd_addr(cand_odd_addr),
    .cand_first_odd(cand_first_odd), .cand_shift(cand_shift), .cand_data(cand_data),
    .ahead_req(ahead_req), .ahead_word(ahead_word), .ahead_grant(ahead_grant),
    .ahead_valid(ahead_valid), .ahead_data(ahead_data),
    .hash_req(hash_req), .hash_word(hash_word), .hash_grant(hash_grant),
    .hash_valid(hash_valid), .hash_data(hash_data),
    .lit_req(lit_req), .lit_addr(lit_addr), .lit_grant(lit_grant),
    .lit_data_valid(lit_data_valid), .lit_data(lit_data),
    .even_ce(even_ce), .even_we(even_we), .even_addr(even_addr), .even_wdata(even_wdata), .even_rdata(even_rdata),
    .odd_ce(odd_ce), .odd_we(odd_we), .odd_addr(odd_addr), .odd_wdata(odd_wdata), .odd_rdata(odd_rdata)
  );

  lane_hash u_hash (
    .clk(clk), .rst_n(rst_n), .block_start(block_start),
    .clear_write(clear_write), .clear_addr(clear_addr),
    .word_req(hash_req), .word_index(hash_word), .word_grant(hash_grant),
    .word_valid(hash_valid), .word_data(hash_data),
    .head_ce(head_ce), .head_we(head_we), .head_addr(head_addr), .head_wdata(head_wdata), .head_rdata(head_rdata),
    .chain0_ce(chain0_ce), .chain0_we(chain0_we), .chain0_addr(chain0_addr), .chain0_wdata(chain0_wdata), .chain0_rdata(chain0_rdata),
    .chain1_ce(chain1_ce), .chain1_we(chain1_we), .chain1_addr(chain1_addr), .chain1_wdata(chain1_wdata), .chain1_rdata(chain1_rdata),
    .chain_read(chain_read), .chain_pos(chain_pos), .chain_entry(chain_entry),
    .entry_valid(entry_valid), .entry_head(entry_head), .entry_tag(entry_tag), .entry_pop(entry_pop)
  );

  lane_match u_match (
    .clk(clk), .rst_n(rst_n), .block_start(block_start),
    .cfg_depth(cfg_depth), .cfg_sufficient(cfg_sufficient),
    .entry_valid(entry_valid), .entry_head(entry_head), .entry_tag(entry_tag), .entry_pop(entry_pop),
    .chain_read(chain_read), .chain_pos(chain_pos), .chain_entry(chain_entry),
    .cand_read(cand_read), .cand_even_addr(cand_even_addr), .cand_odd_addr(cand_odd_addr),
    .cand_first_odd(cand_first_odd), .cand_shift(cand_shift), .cand_data(cand_data),
    .ahead_req(ahead_req), .ahead_word(ahead_word), .ahead_grant(ahead_grant),
    .ahead_valid(ahead_valid), .ahead_data(ahead_data),
    .match_valid(match_valid), .match_pos(match_pos), .match_length(match_length),
    .match_offset(match_offset), .match_ready(match_ready)
  );

  // CASE DATA

  logic [63:0] image [CASE_WORDS];
  logic [7:0]  block_bytes [4096];
  int          errors;
  int          cycle;
  int          stall_percent;
  int          lit_percent;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // MATCH STREAM CHECK

  int entries;
  int window_first_cycle;
  int window_cycles_max;
  int block_first_cycle;
  int block_cycles_max;

  always @(posedge clk) begin
    if (rst_n) begin
      match_ready <= ($urandom_range(99) >= stall_percent);
    end else begin
      match_ready <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst_n && match_valid && match_ready) begin
      if (match_pos != entries[11:0]
          || match_length != image[513 + entries][17:12]
          || match_offset != image[513 + entries][11:0]) begin
        errors = errors + 1;
        if (errors < 20) begin
          $error("position %0d: got pos %0d length %0d offset %0d, expected length %0d offset %0d",
                 entries, match_pos, match_length, match_offset,
                 image[513 + entries][17:12], image[513 + entries][11:0]);
        end
      end
      if (entries[8:0] == 9'd0) begin
        window_first_cycle = cycle;
      end
      if (entries[8:0] == 9'd511 && cycle - window_first_cycle > window_cycles_max) begin
        window_cycles_max = cycle - window_first_cycle;
      end
      entries = entries + 1;
    end
  end

  // LITERAL READS

  int          lit_queue_addr [$];
  int          lit_queue_cycle [$];
  logic        lit_enable;

  always @(posedge clk) begin
    if (!rst_n || !lit_enable) begin
      lit_req <= 1'b0;
    end else if (!lit_req || lit_grant) begin
      lit_req  <= ($urandom_range(99) < lit_percent);
      lit_addr <= 12'($urandom_range(4095));
    end
  end

  always @(posedge clk) begin
    if (rst_n && lit_req && lit_grant) begin
      lit_queue_addr.push_back(int'(lit_addr));
      lit_queue_cycle.push_back(cycle);
    end
    if (rst_n && lit_data_valid) begin
      if (lit_queue_addr.size() == 0) begin
        errors = errors + 1;
        $error("literal data without a grant");
      end else begin
        int address;
        int granted;
        address = lit_queue_addr.pop_front();
        granted = lit_queue_cycle.pop_front();
        if (cycle - granted != 4) begin
          errors = errors + 1;
          $error("literal read at %0d returned after %0d cycles", address, cycle - granted);
        end
        for (int j = 0; j < 8; j++) begin
          if (address + j < 4096 && lit_data[8*j +: 8] !== block_bytes[address + j]) begin
            errors = errors + 1;
            $error("literal byte %0d: got %02x expected %02x", address + j, lit_data[8*j +: 8], block_bytes[address + j]);
          end
        end
      end
    end
  end

  // FILL

  int credits;

  always @(posedge clk) begin
    if (!rst_n) begin
      credits <= 8;
    end else begin
      credits <= credits - int'(fill_valid) + int'(fill_credit);
    end
  end

  // A beat is written exactly 2 cycles after it reaches the pin, with its
  // credit in the same cycle.
  logic [1:0] beat_delay;

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_delay <= 2'b00;
    end else begin
      beat_delay <= {beat_delay[0], fill_valid};
      if (window_write !== beat_delay[1] || fill_credit !== beat_delay[1]) begin
        errors = errors + 1;
        $error("fill write or credit out of step");
      end
    end
  end

  task automatic fill_block();
    int beat;
    beat = 0;
    while (beat < 512) begin
      @(negedge clk);
      if (credits > 0 && $urandom_range(99) < 90) begin
        fill_valid = 1'b1;
        fill_data  = image[beat];
        beat = beat + 1;
      end else begin
        fill_valid = 1'b0;
      end
    end
    @(negedge clk);
    fill_valid = 1'b0;
  endtask

  // SEQUENCE

  string dir;
  int    count;

  initial begin
    fill_valid     = 1'b0;
    fill_data      = 64'd0;
    lit_enable     = 1'b0;
    errors         = 0;
    cycle          = 0;
    stall_percent  = 0;
    lit_percent    = 0;
    cfg_depth      = 3'd4;
    cfg_sufficient = 6'd32;
    block_cycles_max  = 0;
    window_cycles_max = 0;
    if (!$value$plusargs("dir=%s", dir)) begin
      dir = "build/lane_front/cases";
    end
    if (!$value$plusargs("count=%d", count)) begin
      count = 1;
    end
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("lit=%d", lit_percent));

    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (int index = 0; index < count; index++) begin
      $readmemh($sformatf("%s/case%0d.hex", dir, index), image);
      for (int i = 0; i < 4096; i++) begin
        block_bytes[i] = image[i / 8][8 * (i % 8) +: 8];
      end
      cfg_depth      = image[512][18:16];
      cfg_sufficient = image[512][29:24];
      entries        = 0;
      block_first_cycle = cycle;

      fill_block();
      lit_enable = 1'b1;
      while (entries < 4096) begin
        @(posedge clk);
      end
      lit_enable = 1'b0;
      repeat (8) @(posedge clk);
      if (cycle - block_first_cycle > block_cycles_max) begin
        block_cycles_max = cycle - block_first_cycle;
      end
      $display("case %0d done: %0d cycles from first fill beat, errors so far %0d",
               index, cycle - block_first_cycle, errors);
    end

    $display("FIGURE front_block_cycles %0d", block_cycles_max);
    $display("FIGURE front_window_cycles %0d", window_cycles_max);
    if (errors != 0) begin
      $error("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    repeat (1000000) @(posedge clk);
    $error("FAIL: timeout");
    $fatal(1);
  end

endmodule
