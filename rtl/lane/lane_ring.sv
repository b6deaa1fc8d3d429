// Ring node: forwards words, takes its number and configuration, inserts status.
module lane_ring (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] ring_in,
  output logic [15:0] ring_out,

  input  logic        block_done,

  output logic [2:0]  pending_depth,
  output logic [5:0]  pending_sufficient
);

  localparam logic [2:0] TYPE_IDLE   = 3'd0;
  localparam logic [2:0] TYPE_NUMBER = 3'd1;
  localparam logic [2:0] TYPE_CONFIG = 3'd2;
  localparam logic [2:0] TYPE_STATUS = 3'd3;

  // PORT REGISTER

  logic [15:0] word;
  logic [1:0]  lane_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= 16'd0;
    end else begin
      word <= ring_in;
    end
  end

  // CONFIGURATION

  logic [2:0] field_depth;
  logic [5:0] field_sufficient;

  assign field_depth      = word[2:0];
  assign field_sufficient = word[8:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_number        <= 2'd0;
      pending_depth      <= 3'd4;
      pending_sufficient <= 6'd32;
    end else begin
      if (word[15:13] == TYPE_NUMBER) begin
        lane_number <= word[1:0];
      end
      if (word[15:13] == TYPE_CONFIG) begin
        if (field_depth == 3'd0) begin
          pending_depth <= 3'd1;
        end else if (field_depth > 3'd4) begin
          pending_depth <= 3'd4;
        end else begin
          pending_depth <= field_depth;
        end
        if (field_sufficient < 6'd8) begin
          pending_sufficient <= 6'd8;
        end else if (field_sufficient > 6'd32) begin
          pending_sufficient <= 6'd32;
        end else begin
          pending_sufficient <= field_sufficient;
        end
      end
    end
  end

  // STATUS AND FORWARDING

  logic status_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_pending <= 1'b0;
      ring_out       <= 16'd0;
    end else begin
      if (word[15:13] == TYPE_IDLE && status_pending) begin
        ring_out       <= {TYPE_STATUS, 10'd0, 1'b1, lane_number};
        status_pending <= block_done;
      end else begin
        if (word[15:13] == TYPE_NUMBER) begin
          ring_out <= {word[15:3], word[2:0] + 3'd1};
        end else begin
          ring_out <= word;
        end
        if (block_done) begin
          status_pending <= 1'b1;
        end
      end
    end
  end

endmodule
