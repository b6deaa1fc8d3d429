// Behavioural lane for the top unit testbench, with the ports of the lane partition.
module ops_lane (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          fill_valid,
  input  logic [63:0]   fill_data,
  output logic          fill_credit,
  output logic          seq_valid,
  output logic [63:0]   seq_data,
  output logic [3:0]    seq_bytes,
  output logic          seq_last,
  input  logic          seq_credit,
  input  logic [15:0]   ring_in,
  output logic [15:0]   ring_out,
  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out
);

  import top_unit_pkg::*;

  typedef enum logic [1:0] {IDLE, FILLING, WORKING, SENDING} state_t;

  logic         rst_q;
  logic         reset_seen;                 // no checks before the first full reset
  int           reset_length;
  logic         fill_valid_q;
  logic [63:0]  fill_data_q;
  logic         seq_credit_q;
  logic [15:0]  ring_in_q;

  state_t       state;
  int           fill_count;
  int           wait_count;
  int           credits;
  int           sent;
  int           stream_length;
  logic         status_pending;
  logic [1:0]   number;
  logic [8:0]   pending_config;
  logic [8:0]   active_config;
  block_t       window;
  stream_t      stream;

  int           lane_min;
  int           lane_max;
  int           seq_gap;
  int           fill_delay;
  logic         fill_valid_late;
  logic [63:0]  fill_data_late;
  logic         fill_write;
  logic [63:0]  fill_word;

  initial begin
    reset_seen   = 1'b0;
    reset_length = 0;
    lane_min = 40;
    lane_max = 400;
    seq_gap  = 20;
    fill_delay = 0;
    void'($value$plusargs("fill_delay=%d", fill_delay));
    void'($value$plusargs("lane_min=%d", lane_min));
    void'($value$plusargs("lane_max=%d", lane_max));
    void'($value$plusargs("seq_gap=%d", seq_gap));
  end

  assign scan_out    = scan_in;
  // A fill delay of 1 writes the window a cycle later, the slowest the fill link allows
  assign fill_write  = (fill_delay != 0) ? fill_valid_late : fill_valid_q;
  assign fill_word   = (fill_delay != 0) ? fill_data_late : fill_data_q;
  assign fill_credit = fill_write;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    rst_q        <= rst_n;
    if (rst_q === 1'b0) begin
      reset_length <= reset_length + 1;
      if (reset_length >= 8) begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_length <= 0;
    end
    fill_data_q  <= fill_data;
    ring_in_q    <= ring_in;
    seq_credit_q <= seq_credit;
    fill_data_late <= fill_data_q;
    if (!rst_n) begin
      fill_valid_q    <= 1'b0;
      fill_valid_late <= 1'b0;
    end else begin
      fill_valid_q    <= fill_valid;
      fill_valid_late <= fill_valid_q;
    end
  end

  // RING NODE
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      ring_out       <= 16'd0;
      number         <= 2'd0;
      pending_config <= {6'd32, 3'd4};
    end else begin
      ring_out <= ring_in_q;
      case (ring_in_q[15:13])
        3'd0: begin
          if (status_pending) begin
            ring_out <= {3'd3, 10'd0, 1'b1, number};
          end
        end
        3'd1: begin
          number   <= ring_in_q[1:0];
          ring_out <= {3'd1, 10'd0, ring_in_q[2:0] + 3'd1};
        end
        3'd2: begin
          pending_config <= ring_in_q[8:0];
        end
        default: begin
        end
      endcase
    end
  end

  // BLOCK
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      state          <= IDLE;
      fill_count     <= 0;
      credits        <= 4;
      sent           <= 0;
      status_pending <= 1'b0;
      seq_valid      <= 1'b0;
      seq_last       <= 1'b0;
    end else begin
      credits   <= credits + int'(seq_credit_q);
      seq_valid <= 1'b0;
      seq_last  <= 1'b0;

      if (ring_in_q[15:13] == 3'd0 && status_pending) begin
        status_pending <= 1'b0;
      end

      if (fill_write) begin
        if (fill_count == 0) begin
          assert (!reset_seen || (state == IDLE && !status_pending)) else $error("%m: fill while busy");
          assert (!reset_seen || credits == 4) else $error("%m: %0d seq credits at block start", credits);
          active_config <= pending_config;
          state         <= FILLING;
        end
        for (int j = 0; j < 8; j++) begin
          window[8 * fill_count + j] <= fill_word[8 * j +: 8];
        end
        if (fill_count == 511) begin
          fill_count <= 0;
          state      <= WORKING;
          wait_count <= (lane_max > lane_min) ? int'($urandom_range(lane_max - lane_min)) + lane_min : lane_min;
        end else begin
          fill_count <= fill_count + 1;
        end
      end

      if (state == WORKING) begin
        if (wait_count == 0) begin
          stream_length <= encode(window, active_config, stream);
          sent          <= 0;
          state         <= SENDING;
        end else begin
          wait_count <= wait_count - 1;
        end
      end

      if (state == SENDING && credits + int'(seq_credit_q) > 0 && int'($urandom_range(99)) >= seq_gap) begin
        seq_valid <= 1'b1;
        for (int j = 0; j < 8; j++) begin
          seq_data[8 * j +: 8] <= (sent + j < stream_length) ? stream[sent + j] : 8'd0;
        end
        seq_bytes <= (stream_length - sent >= 8) ? 4'd8 : 4'(stream_length - sent);
        credits   <= credits + int'(seq_credit_q) - 1;
        sent      <= sent + 8;
        if (stream_length - sent <= 8) begin
          seq_last       <= 1'b1;
          state          <= IDLE;
          status_pending <= 1'b1;
        end
      end

      assert (!reset_seen || credits <= 4) else $error("%m: %0d seq credits", credits);
    end
  end

endmodule
