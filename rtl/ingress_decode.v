// ----------------------------------------------------------------
// ingress_decode.v
// Gateway ingress register, admission and field checks
// ----------------------------------------------------------------

module ingress_decode #(
  parameter SWEEP_DEPTH = 8
) (
  input          clk,
  input          rst_n,
  input          port_rst_n,

  // gateway link
  input          gw_valid,
  output         gw_ready,
  input  [95:0]  gw_data,

  // control levels
  input          ctrl_enable,
  input          ctrl_retail_halt,
  input          ctrl_add_halt,
  input  [127:0] symbol_halt,

  // admission state
  input  [4:0]   tr_credits,
  input  [2:0]   md_credits,
  input          pool_full,

  // decoded message, valid for one cycle after acceptance
  output         message_valid,
  output         is_retail,
  output         is_add,
  output         is_cancel,
  output [2:0]   status,
  output [7:0]   provider,
  output [6:0]   symbol,
  output         side,
  output [2:0]   level,
  output [15:0]  quantity,
  output [15:0]  minimum,
  output [8:0]   slot,
  output [3:0]   tag,
  output [31:0]  reference,
  output [21:0]  seq_number,

  // slot field on the gateway, a cycle ahead of the ingress register
  output [8:0]   gateway_slot,

  output         ev_stall
);

  localparam [4:0] RETAIL_WORDS = SWEEP_DEPTH + 1;
  localparam [4:0] RETAIL_HOLD  = 2 * SWEEP_DEPTH + 2;
  localparam [4:0] OTHER_HOLD   = 5'd3;

  localparam [2:0] STATUS_OK         = 3'd0;
  localparam [2:0] STATUS_BAD_OPCODE = 3'd1;
  localparam [2:0] STATUS_BAD_FIELD  = 3'd2;
  localparam [2:0] STATUS_HALTED     = 3'd3;
  localparam [2:0] STATUS_POOL_FULL  = 3'd4;

  reg  [95:0] word_q;
  reg         valid_q;
  reg  [21:0] seq_q;
  reg  [21:0] seq_count;
  reg         ready_q;
  reg  [4:0]  hold_count;

  wire        fire;
  wire        offered_retail;
  wire        tr_room;
  wire        ready_next;

  // ---------------------------------------------------------------
  // Admission
  // ---------------------------------------------------------------

  assign fire = gw_valid & gw_ready;

  // A word already waiting is held by the sender, so its own opcode can
  // relax the trade-reporting room needed to a single word.
  assign offered_retail = ~gw_valid | (gw_data[95:92] == 4'd1);
  assign tr_room        = (tr_credits >= RETAIL_WORDS) | (~offered_retail & (tr_credits != 5'd0));

  // The engine holds an add, cancel or rejected opcode for 4 cycles and a
  // retail order for 2D + 4, counted from acceptance.
  assign ready_next = ~fire & ~(valid_q & is_retail) & (hold_count <= 5'd1) &
                      ctrl_enable & tr_room & (md_credits != 3'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      hold_count <= 5'd0;
    end else begin
      ready_q <= ready_next;
      if (fire) begin
        hold_count <= OTHER_HOLD;
      end else if (valid_q & is_retail) begin
        hold_count <= RETAIL_HOLD;
      end else if (hold_count != 5'd0) begin
        hold_count <= hold_count - 1'b1;
      end
    end
  end

  // The reset asserts without a clock, so the register is masked to keep
  // gw_ready low from the first moment of a core reset. The mask has its
  // own synchronizer to keep the reset tree off the port path.
  assign gw_ready = ready_q & port_rst_n;

  // ---------------------------------------------------------------
  // Ingress register and sequence number
  // ---------------------------------------------------------------

  always @(posedge clk) begin
    if (fire) begin
      word_q <= gw_data;
      seq_q  <= seq_count;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_q   <= 1'b0;
      seq_count <= 22'd0;
    end else begin
      valid_q <= fire;
      if (fire) begin
        seq_count <= seq_count + 1'b1;
      end
    end
  end

  // stall cycles as seen at the port
  assign ev_stall = gw_valid & ~gw_ready & rst_n;

  // ---------------------------------------------------------------
  // Field decode
  // ---------------------------------------------------------------

  wire [3:0]  opcode;
  wire        reserved_set;
  wire        quantity_zero;
  wire        minimum_zero;
  wire        minimum_over;
  wire        bad_field;
  wire        halted;

  assign opcode     = word_q[95:92];
  assign provider   = word_q[91:84];
  assign symbol     = word_q[83:77];
  assign side       = word_q[76];
  assign level      = word_q[75:73];
  assign quantity   = word_q[72:57];
  assign minimum    = word_q[56:41];
  assign slot       = word_q[56:48];
  assign tag        = word_q[47:44];
  assign reference  = word_q[40:9];
  assign seq_number = seq_q;

  assign gateway_slot = gw_data[56:48];

  assign is_retail = (opcode == 4'd1);
  assign is_add    = (opcode == 4'd2);
  assign is_cancel = (opcode == 4'd3);

  // checks in status order
  assign quantity_zero = (quantity == 16'd0);
  assign minimum_zero  = (minimum == 16'd0);
  assign minimum_over  = (minimum > quantity);

  assign reserved_set = (word_q[8:0] != 9'd0) |
                        (is_retail & ~minimum_zero) |
                        (is_cancel & ((level != 3'd0) | ~quantity_zero | (word_q[43:41] != 3'd0)));

  assign bad_field = reserved_set |
                     (is_retail & quantity_zero) |
                     (is_add & (quantity_zero | minimum_zero | minimum_over));

  assign halted = (is_retail & (ctrl_retail_halt | symbol_halt[symbol])) |
                  (is_add & (ctrl_add_halt | symbol_halt[symbol]));

  assign status = ~(is_retail | is_add | is_cancel) ? STATUS_BAD_OPCODE :
                  bad_field                         ? STATUS_BAD_FIELD  :
                  halted                            ? STATUS_HALTED     :
                  (is_add & pool_full)              ? STATUS_POOL_FULL  :
                                                      STATUS_OK;

  assign message_valid = valid_q;

endmodule
