// ----------------------------------------------------------------
// output_queue.v
// Credited output queue with east-edge register
// ----------------------------------------------------------------

module output_queue #(
  parameter WIDTH       = 128,
  parameter DEPTH       = 16,
  parameter COUNT_WIDTH = 5,
  parameter INDEX_WIDTH = 4
) (
  input                    clk,
  input                    rst_n,
  input                    port_rst_n,

  // producer side
  input                    push,
  input  [WIDTH-1:0]       push_data,
  input  [COUNT_WIDTH-1:0] reserve,
  input  [COUNT_WIDTH-1:0] release_count,
  output [COUNT_WIDTH-1:0] credits,

  // link side
  output                   out_valid,
  input                    out_ready,
  output [WIDTH-1:0]       out_data
);

  localparam integer BUFFER_DEPTH = DEPTH - 1;

  localparam [INDEX_WIDTH-1:0] LAST_ENTRY = BUFFER_DEPTH[INDEX_WIDTH-1:0] - 1'b1;
  localparam [COUNT_WIDTH-1:0] ALL_WORDS  = DEPTH[COUNT_WIDTH-1:0];

  reg  [WIDTH-1:0]       buffer [0:BUFFER_DEPTH-1];
  reg  [INDEX_WIDTH-1:0] read_index;
  reg  [INDEX_WIDTH-1:0] write_index;
  reg  [COUNT_WIDTH-1:0] fill;
  reg                    valid_q;
  reg  [WIDTH-1:0]       data_q;
  reg  [COUNT_WIDTH-1:0] credits_q;

  wire                   buffer_empty;
  wire                   take;
  wire                   load;
  wire                   pop;
  wire                   bypass;
  wire                   store;
  wire                   data_load;
  wire [WIDTH-1:0]       data_next;
  wire [INDEX_WIDTH-1:0] read_next;
  wire [INDEX_WIDTH-1:0] write_next;

  // output register moves when empty or taken
  assign buffer_empty = (fill == {COUNT_WIDTH{1'b0}});
  assign take         = out_valid & out_ready;
  assign load         = ~valid_q | out_ready;
  assign pop          = load & ~buffer_empty;
  assign bypass       = load & buffer_empty & push;
  assign store        = push & ~bypass;

  assign read_next  = (read_index == LAST_ENTRY) ? {INDEX_WIDTH{1'b0}} : read_index + 1'b1;
  assign write_next = (write_index == LAST_ENTRY) ? {INDEX_WIDTH{1'b0}} : write_index + 1'b1;

  // Every pushed word is written at the write pointer, even one that
  // bypasses to the output register, so that out_ready reaches only the
  // pointers and the output register enable.
  always @(posedge clk) begin
    if (push) begin
      buffer[write_index] <= push_data;
    end
  end

  // pointers and occupancy
  always @(posedge clk) begin
    if (!rst_n) begin
      read_index  <= {INDEX_WIDTH{1'b0}};
      write_index <= {INDEX_WIDTH{1'b0}};
      fill        <= {COUNT_WIDTH{1'b0}};
    end else begin
      if (pop) begin
        read_index <= read_next;
      end
      if (store) begin
        write_index <= write_next;
      end
      if (store & ~pop) begin
        fill <= fill + 1'b1;
      end else if (pop & ~store) begin
        fill <= fill - 1'b1;
      end
    end
  end

  // east-edge output register
  always @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (load) begin
      valid_q <= pop | bypass;
    end
  end

  // The read loops over the entries, so that an index past the last one
  // gives zero and not an unknown value.
  reg [WIDTH-1:0] buffer_word;

  always @(*) begin : read_buffer
    integer k;
    buffer_word = {WIDTH{1'b0}};
    for (k = 0; k < BUFFER_DEPTH; k = k + 1) begin
      if (read_index == k[INDEX_WIDTH-1:0]) begin
        buffer_word = buffer[k];
      end
    end
  end

  assign data_next = buffer_empty ? push_data : buffer_word;
  assign data_load = load & (push | ~buffer_empty);

  always @(posedge clk) begin
    if (data_load) begin
      data_q <= data_next;
    end
  end

  // credits, reserved at acceptance and returned as words leave
  always @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= ALL_WORDS;
    end else begin
      credits_q <= credits_q - reserve + release_count + {{(COUNT_WIDTH-1){1'b0}}, take};
    end
  end

  assign credits = credits_q;

  // masked so that no word passes once the reset has asserted
  assign out_valid = valid_q & port_rst_n;
  assign out_data  = data_q;

endmodule
