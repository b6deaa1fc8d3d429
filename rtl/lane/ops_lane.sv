// One compression lane: window, hash, match finder, forward pass, trace and emitter.
module ops_lane (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fill_valid,
  input  logic [63:0] fill_data,
  output logic        fill_credit,

  output logic        seq_valid,
  output logic [63:0] seq_data,
  output logic [3:0]  seq_bytes,
  output logic        seq_last,
  input  logic        seq_credit,

  input  logic [15:0] ring_in,
  output logic [15:0] ring_out,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // RESET

  // The reset is registered at the pin like every other port and then
  // fans out from that flop.
  logic lane_rst_n;

  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  // Scan chains are stitched after placement, so scan_in has no load here.
  assign scan_out = 4'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] scan_unused;
  assign scan_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // INTERNAL SIGNALS

  logic        window_write;
  logic [8:0]  window_word;
  logic [63:0] window_data;
  logic        clear_write;
  logic [7:0]  clear_addr;
  logic        fill_first;
  logic        block_start;

  logic [2:0]  pending_depth;
  logic [5:0]  pending_sufficient;
  logic [2:0]  active_depth;
  logic [5:0]  cfg_sufficient;
  logic        match_enable;
  logic        block_done;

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

  // SRAM PORTS

  logic         even_ce;
  logic         even_we;
  logic [7:0]   even_addr;
  logic [63:0]  even_wdata;
  logic [63:0]  even_rdata;
  logic         odd_ce;
  logic         odd_we;
  logic [7:0]   odd_addr;
  logic [63:0]  odd_wdata;
  logic [63:0]  odd_rdata;
  logic         head_ce;
  logic         head_we;
  logic [7:0]   head_addr;
  logic [63:0]  head_wdata;
  logic [63:0]  head_rdata;
  logic         chain0_ce;
  logic         chain0_we;
  logic [7:0]   chain0_addr;
  logic [127:0] chain0_wdata;
  logic [127:0] chain0_rdata;
  logic         chain1_ce;
  logic         chain1_we;
  logic [7:0]   chain1_addr;
  logic [127:0] chain1_wdata;
  logic [127:0] chain1_rdata;
  logic         node0_ce;
  logic         node0_we;
  logic [7:0]   node0_addr;
  logic [63:0]  node0_wdata;
  logic [63:0]  node0_rdata;
  logic         node1_ce;
  logic         node1_we;
  logic [7:0]   node1_addr;
  logic [63:0]  node1_wdata;
  logic [63:0]  node1_rdata;

  // MEMORIES

  sram_256x64 u_window_even (
    .clk   (clk),
    .ce    (even_ce),
    .we    (even_we),
    .addr  (even_addr),
    .wdata (even_wdata),
    .rdata (even_rdata)
  );

  sram_256x64 u_window_odd (
    .clk   (clk),
    .ce    (odd_ce),
    .we    (odd_we),
    .addr  (odd_addr),
    .wdata (odd_wdata),
    .rdata (odd_rdata)
  );

  sram_256x64 u_head (
    .clk   (clk),
    .ce    (head_ce),
    .we    (head_we),
    .addr  (head_addr),
    .wdata (head_wdata),
    .rdata (head_rdata)
  );

  sram_256x128 u_chain0 (
    .clk   (clk),
    .ce    (chain0_ce),
    .we    (chain0_we),
    .addr  (chain0_addr),
    .wdata (chain0_wdata),
    .rdata (chain0_rdata)
  );

  sram_256x128 u_chain1 (
    .clk   (clk),
    .ce    (chain1_ce),
    .we    (chain1_we),
    .addr  (chain1_addr),
    .wdata (chain1_wdata),
    .rdata (chain1_rdata)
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

  // FILL AND WINDOW

  lane_fill u_fill (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .scan_en      (scan_en),
    .fill_valid   (fill_valid),
    .fill_data    (fill_data),
    .fill_credit  (fill_credit),
    .window_write (window_write),
    .window_word  (window_word),
    .window_data  (window_data),
    .clear_write  (clear_write),
    .clear_addr   (clear_addr),
    .fill_first   (fill_first),
    .block_start  (block_start)
  );

  lane_window u_window (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .fill_write     (window_write),
    .fill_word      (window_word),
    .fill_data      (window_data),
    .cand_read      (cand_read),
    .cand_even_addr (cand_even_addr),
    .cand_odd_addr  (cand_odd_addr),
    .cand_first_odd (cand_first_odd),
    .cand_shift     (cand_shift),
    .cand_data      (cand_data),
    .ahead_req      (ahead_req),
    .ahead_word     (ahead_word),
    .ahead_grant    (ahead_grant),
    .ahead_valid    (ahead_valid),
    .ahead_data     (ahead_data),
    .hash_req       (hash_req),
    .hash_word      (hash_word),
    .hash_grant     (hash_grant),
    .hash_valid     (hash_valid),
    .hash_data      (hash_data),
    .lit_req        (lit_req),
    .lit_addr       (lit_addr),
    .lit_grant      (lit_grant),
    .lit_data_valid (lit_data_valid),
    .lit_data       (lit_data),
    .even_ce        (even_ce),
    .even_we        (even_we),
    .even_addr      (even_addr),
    .even_wdata     (even_wdata),
    .even_rdata     (even_rdata),
    .odd_ce         (odd_ce),
    .odd_we         (odd_we),
    .odd_addr       (odd_addr),
    .odd_wdata      (odd_wdata),
    .odd_rdata      (odd_rdata)
  );

  // HASH AND MATCH FINDER

  lane_hash u_hash (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .block_start  (block_start),
    .clear_write  (clear_write),
    .clear_addr   (clear_addr),
    .word_req     (hash_req),
    .word_index   (hash_word),
    .word_grant   (hash_grant),
    .word_valid   (hash_valid),
    .word_data    (hash_data),
    .head_ce      (head_ce),
    .head_we      (head_we),
    .head_addr    (head_addr),
    .head_wdata   (head_wdata),
    .head_rdata   (head_rdata),
    .chain0_ce    (chain0_ce),
    .chain0_we    (chain0_we),
    .chain0_addr  (chain0_addr),
    .chain0_wdata (chain0_wdata),
    .chain0_rdata (chain0_rdata),
    .chain1_ce    (chain1_ce),
    .chain1_we    (chain1_we),
    .chain1_addr  (chain1_addr),
    .chain1_wdata (chain1_wdata),
    .chain1_rdata (chain1_rdata),
    .chain_read   (chain_read),
    .chain_pos    (chain_pos),
    .chain_entry  (chain_entry),
    .entry_valid  (entry_valid),
    .entry_head   (entry_head),
    .entry_tag    (entry_tag),
    .entry_pop    (entry_pop)
  );

  logic match_clk;

  clock_gate u_match_gate (
    .clk         (clk),
    .enable      (match_enable || !lane_rst_n),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  lane_match u_match (
    .clk            (match_clk),
    .rst_n          (lane_rst_n),
    .block_start    (block_start),
    .cfg_depth      (active_depth),
    .cfg_sufficient (cfg_sufficient),
    .entry_valid    (entry_valid),
    .entry_head     (entry_head),
    .entry_tag      (entry_tag),
    .entry_pop      (entry_pop),
    .chain_read     (chain_read),
    .chain_pos      (chain_pos),
    .chain_entry    (chain_entry),
    .cand_read      (cand_read),
    .cand_even_addr (cand_even_addr),
    .cand_odd_addr  (cand_odd_addr),
    .cand_first_odd (cand_first_odd),
    .cand_shift     (cand_shift),
    .cand_data      (cand_data),
    .ahead_req      (ahead_req),
    .ahead_word     (ahead_word),
    .ahead_grant    (ahead_grant),
    .ahead_valid    (ahead_valid),
    .ahead_data     (ahead_data),
    .match_valid    (match_valid),
    .match_pos      (match_pos),
    .match_length   (match_length),
    .match_offset   (match_offset),
    .match_ready    (match_ready)
  );

  // FORWARD PASS, TRACE AND EMIT

  lane_relax u_relax (
    .clk            (clk),
    .rst_n          (lane_rst_n),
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
    .rst_n           (lane_rst_n),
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

  lane_emit u_emit (
    .clk             (clk),
    .rst_n           (lane_rst_n),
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

  // CONTROL AND RING

  lane_ctrl u_ctrl (
    .clk                (clk),
    .rst_n              (lane_rst_n),
    .fill_first         (fill_first),
    .block_start        (block_start),
    .block_done         (block_done),
    .pending_depth      (pending_depth),
    .pending_sufficient (pending_sufficient),
    .active_depth       (active_depth),
    .cfg_sufficient     (cfg_sufficient),
    .match_enable       (match_enable)
  );

  lane_ring u_ring (
    .clk                (clk),
    .rst_n              (lane_rst_n),
    .ring_in            (ring_in),
    .ring_out           (ring_out),
    .block_done         (block_done),
    .pending_depth      (pending_depth),
    .pending_sufficient (pending_sufficient)
  );

endmodule
