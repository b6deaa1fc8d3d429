// Block sequencing and the active configuration of a lane.
module lane_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       fill_first,
  input  logic       block_start,
  input  logic       block_done,

  input  logic [2:0] pending_depth,
  input  logic [5:0] pending_sufficient,
  output logic [2:0] active_depth,
  output logic [5:0] cfg_sufficient,

  output logic       match_enable
);

  typedef enum logic [1:0] {
    IDLE,
    FILL,
    PARSE
  } state_t;

  state_t state;

  // BLOCK STATE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:    if (fill_first)  state <= FILL;
        FILL:    if (block_start) state <= PARSE;
        default: if (block_done)  state <= IDLE;
      endcase
    end
  end

  // ACTIVE CONFIGURATION

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_depth   <= 3'd4;
      cfg_sufficient <= 6'd32;
    end else if (state == IDLE && fill_first) begin
      active_depth   <= pending_depth;
      cfg_sufficient <= pending_sufficient;
    end
  end

  // MATCH UNIT ENABLE

  // The finder runs from the fill to the end of the block, so its gate is
  // open before block_start arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_enable <= 1'b1;
    end else begin
      match_enable <= state != IDLE || fill_first;
    end
  end

endmodule
