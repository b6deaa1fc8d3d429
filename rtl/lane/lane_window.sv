// Port arbiter and unaligned reader for the two window SRAMs.
module lane_window (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fill_write,
  input  logic [8:0]  fill_word,
  input  logic [63:0] fill_data,

  input  logic        cand_read,          // never in two consecutive cycles
  input  logic [7:0]  cand_even_addr,
  input  logic [7:0]  cand_odd_addr,
  input  logic        cand_first_odd,
  input  logic [2:0]  cand_shift,
  output logic [63:0] cand_data,          // cycle after cand_read

  input  logic        ahead_req,
  input  logic [8:0]  ahead_word,
  output logic        ahead_grant,
  output logic        ahead_valid,
  output logic [63:0] ahead_data,

  input  logic        hash_req,
  input  logic [8:0]  hash_word,
  output logic        hash_grant,
  output logic        hash_valid,
  output logic [63:0] hash_data,

  input  logic        lit_req,
  input  logic [11:0] lit_addr,
  output logic        lit_grant,
  output logic        lit_data_valid,     // 4 cycles after lit_grant
  output logic [63:0] lit_data,

  output logic        even_ce,
  output logic        even_we,
  output logic [7:0]  even_addr,
  output logic [63:0] even_wdata,
  input  logic [63:0] even_rdata,
  output logic        odd_ce,
  output logic        odd_we,
  output logic [7:0]  odd_addr,
  output logic [63:0] odd_wdata,
  input  logic [63:0] odd_rdata
);

  // LITERAL REQUEST BUFFER

  logic        lit_pending;
  logic        lit_waited;                // lost its first cycle to the finder
  logic [11:0] lit_pending_addr;
  logic        lit_access;

  assign lit_grant  = lit_req && !lit_pending;
  assign lit_access = lit_pending && !fill_write && !cand_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lit_pending <= 1'b0;
      lit_waited  <= 1'b0;
    end else if (lit_grant) begin
      lit_pending <= 1'b1;
      lit_waited  <= 1'b0;
    end else if (lit_access) begin
      lit_pending <= 1'b0;
    end else if (lit_pending) begin
      lit_waited  <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (lit_grant) begin
      lit_pending_addr <= lit_addr;
    end
  end

  // PORT PRIORITY

  logic       single_free;
  logic       single_odd;
  logic [7:0] single_addr;
  logic [7:0] lit_even_addr;

  assign single_free = !fill_write && !cand_read && !lit_pending;
  assign ahead_grant = single_free && ahead_req;
  assign hash_grant  = single_free && !ahead_req && hash_req;
  assign single_odd  = ahead_req ? ahead_word[0] : hash_word[0];
  assign single_addr = ahead_req ? ahead_word[8:1] : hash_word[8:1];

  assign lit_even_addr = lit_pending_addr[11:4] + {7'd0, lit_pending_addr[3]};

  always_comb begin
    even_ce    = 1'b0;
    even_we    = 1'b0;
    even_addr  = single_addr;
    even_wdata = fill_data;
    odd_ce     = 1'b0;
    odd_we     = 1'b0;
    odd_addr   = single_addr;
    odd_wdata  = fill_data;
    if (fill_write) begin
      even_ce   = !fill_word[0];
      even_we   = 1'b1;
      even_addr = fill_word[8:1];
      odd_ce    = fill_word[0];
      odd_we    = 1'b1;
      odd_addr  = fill_word[8:1];
    end else if (cand_read) begin
      even_ce   = 1'b1;
      even_addr = cand_even_addr;
      odd_ce    = 1'b1;
      odd_addr  = cand_odd_addr;
    end else if (lit_pending) begin
      even_ce   = 1'b1;
      even_addr = lit_even_addr;
      odd_ce    = 1'b1;
      odd_addr  = lit_pending_addr[11:4];
    end else if (ahead_req || hash_req) begin
      even_ce   = !single_odd;
      odd_ce    = single_odd;
    end
  end

  // READ RETURN

  logic         lit_read_q;
  logic         lit_late_q;
  logic         ahead_read_q;
  logic         hash_read_q;
  logic         first_odd_q;
  logic [2:0]   shift_q;
  logic         single_odd_q;
  logic [127:0] pair;
  logic [63:0]  shifted;
  logic [63:0]  single_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lit_read_q   <= 1'b0;
      ahead_read_q <= 1'b0;
      hash_read_q  <= 1'b0;
    end else begin
      lit_read_q   <= lit_access;
      ahead_read_q <= ahead_grant;
      hash_read_q  <= hash_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (cand_read) begin
      first_odd_q <= cand_first_odd;
      shift_q     <= cand_shift;
    end else if (lit_pending) begin
      first_odd_q <= lit_pending_addr[3];
      shift_q     <= lit_pending_addr[2:0];
    end
    lit_late_q   <= lit_waited;
    single_odd_q <= single_odd;
  end

  assign pair        = first_odd_q ? {even_rdata, odd_rdata} : {odd_rdata, even_rdata};
  assign shifted     = pair[{1'b0, shift_q, 3'b000} +: 64];
  assign single_data = single_odd_q ? odd_rdata : even_rdata;

  assign cand_data   = shifted;
  assign ahead_valid = ahead_read_q;
  assign ahead_data  = single_data;
  assign hash_valid  = hash_read_q;
  assign hash_data   = single_data;

  // LITERAL DATA

  // An access that got its first cycle is held one extra cycle, so every
  // literal read returns exactly 4 cycles after its grant.
  logic        lit_hold_valid;
  logic [63:0] lit_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lit_hold_valid <= 1'b0;
      lit_data_valid <= 1'b0;
    end else begin
      lit_hold_valid <= lit_read_q && !lit_late_q;
      lit_data_valid <= (lit_read_q && lit_late_q) || lit_hold_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lit_read_q && !lit_late_q) begin
      lit_hold <= shifted;
    end
    if (lit_read_q && lit_late_q) begin
      lit_data <= shifted;
    end else if (lit_hold_valid) begin
      lit_data <= lit_hold;
    end
  end

  // ASSERTIONS

  // A random start state is never judged: the checks arm at the first reset.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) cand_read |=> !cand_read);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) lit_pending && lit_waited |-> lit_access);

endmodule
