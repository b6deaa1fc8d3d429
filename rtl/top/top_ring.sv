// Ring master: lane numbering, configuration hand-over and lane status.
module top_ring (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [15:0]         ring_in,
  output logic [15:0]         ring_out,

  output logic                numbered,
  output logic [3:0]          lane_idle,
  output logic [8:0]          ring_config,     // {S, D} that every lane holds as pending
  output logic                config_busy,
  input  logic                config_send,
  input  logic [8:0]          config_value,    // held by the dispatcher until the next send

  input  logic                start,
  input  logic [1:0]          start_lane
);

  localparam logic [2:0] TYPE_IDLE   = 3'd0;
  localparam logic [2:0] TYPE_NUMBER = 3'd1;
  localparam logic [2:0] TYPE_CONFIG = 3'd2;
  localparam logic [2:0] TYPE_STATUS = 3'd3;

  logic                   gated_clk;
  logic                   active;

  logic [15:0]            ring_in_q;
  logic [2:0]             in_type;
  logic [3:0]             settle_count;
  logic                   number_sent;
  logic                   number_send;

  // CLOCK GATE
  assign active = !numbered | config_send | start | config_busy
                | (ring_in_q != 16'd0) | (ring_out != 16'd0);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // RING INPUT
  // The input register runs on the free clock because status words can
  // arrive at any time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_in_q <= 16'd0;
    end else begin
      ring_in_q <= ring_in;
    end
  end

  assign in_type = ring_in_q[15:13];

  // NUMBERING
  // The number word waits for the settle count because the lanes take their
  // reset one register later than the spine.
  assign number_send = !number_sent && settle_count == 4'd15;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      settle_count <= 4'd0;
      number_sent  <= 1'b0;
      numbered     <= 1'b0;
    end else begin
      if (settle_count != 4'd15) begin
        settle_count <= settle_count + 4'd1;
      end
      if (number_send) begin
        number_sent <= 1'b1;
      end
      if (number_sent && in_type == TYPE_NUMBER) begin
        numbered <= 1'b1;
      end
    end
  end

  // CONFIGURATION
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      config_busy <= 1'b0;
      ring_config <= {6'd32, 3'd4};
    end else if (config_send) begin
      config_busy <= 1'b1;
    end else if (config_busy && in_type == TYPE_CONFIG) begin
      config_busy <= 1'b0;
      ring_config <= config_value;
    end
  end

  // RING OUTPUT
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ring_out <= 16'd0;
    end else if (number_send) begin
      ring_out <= {TYPE_NUMBER, 13'd0};
    end else if (config_send) begin
      ring_out <= {TYPE_CONFIG, 4'd0, config_value};
    end else begin
      ring_out <= {TYPE_IDLE, 13'd0};
    end
  end

  // LANE STATUS
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      lane_idle <= 4'd0;
    end else begin
      if (!numbered && number_sent && in_type == TYPE_NUMBER) begin
        lane_idle <= 4'hf;
      end
      if (numbered && in_type == TYPE_STATUS && ring_in_q[2]) begin
        lane_idle[ring_in_q[1:0]] <= 1'b1;
      end
      if (start) begin
        lane_idle[start_lane] <= 1'b0;
      end
    end
  end

endmodule
