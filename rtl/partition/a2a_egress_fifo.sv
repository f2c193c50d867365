// Egress prefetch buffer and two-entry output skid
//
// Decoded beats go straight to the skid when the buffer is empty and the skid
// has room, or else into the buffer. The skid is the output register and one
// spare register. The output register moves on the raw egress_ready through a
// single multiplexer, while the buffer only watches the registered state of
// the spare, so ready never reaches the drain in the same cycle. A beat that
// enters the skid returns a read credit to the drain.
module a2a_egress_fifo
  import a2a_pkg::*;
#(
  parameter int DEPTH = 5
) (
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    beat_valid,
  input  logic [BEAT_BITS-1:0]    beat_data,
  input  logic [HEADER_BITS-1:0]  beat_header,
  input  logic                    beat_error,
  output logic                    credit_return,

  output logic                    egress_valid,
  output logic [BEAT_BITS-1:0]    egress_data,
  output logic [HEADER_BITS-1:0]  egress_header,
  output logic                    egress_error,
  input  logic                    egress_ready
);

  localparam int WIDTH = BEAT_BITS + HEADER_BITS + 1;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0]  buffer;
  logic [POINTER_BITS-1:0]      read_pointer;
  logic [POINTER_BITS-1:0]      write_pointer;
  logic [COUNT_BITS-1:0]        count;
  logic                         buffer_empty;

  logic [WIDTH-1:0]             incoming;
  logic [WIDTH-1:0]             head;
  logic [WIDTH-1:0]             feed_beat;
  logic                         feed;
  logic                         bypass;
  logic                         buffer_push;
  logic                         buffer_pop;

  logic                         spare_valid;
  logic [WIDTH-1:0]             spare;
  logic [WIDTH-1:0]             output_beat;
  logic [WIDTH-1:0]             next_output;
  logic                         next_output_valid;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign incoming = {beat_error, beat_header, beat_data};
  assign buffer_empty = count == '0;

  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head = head | ((read_pointer == POINTER_BITS'(entry)) ? buffer[entry] : '0);
    end
  end

  // Feed into the skid
  assign feed_beat = buffer_empty ? incoming : head;
  assign feed = ~spare_valid & (~buffer_empty | beat_valid);
  assign bypass = feed & buffer_empty;
  assign buffer_pop = feed & ~buffer_empty;
  assign buffer_push = beat_valid & ~bypass;
  assign credit_return = feed;

  // Prefetch buffer
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (buffer_pop) begin
        read_pointer <= advance(read_pointer);
      end
      if (buffer_push) begin
        write_pointer <= advance(write_pointer);
      end
      count <= count + COUNT_BITS'(buffer_push) - COUNT_BITS'(buffer_pop);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    a2a_clock_gate u_entry_clock_gate (
      .clk         (core_clk),
      .enable      (buffer_push & (write_pointer == POINTER_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign buffer[entry] = stored;
  end

  // Skid
  // Only the last multiplexer of each register below depends on egress_ready.
  assign next_output = spare_valid ? spare : feed_beat;
  assign next_output_valid = spare_valid | feed;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      egress_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      egress_valid <= egress_ready ? next_output_valid : (egress_valid | next_output_valid);
      spare_valid <= egress_ready ? 1'b0 : (egress_valid & (spare_valid | feed));
    end
  end

  always_ff @(posedge core_clk) begin
    output_beat <= egress_ready ? next_output : (egress_valid ? output_beat : next_output);
    // The error flag is held low in reset, so that no control output of the
    // link is unknown before the first beat.
    if (!rst_n) begin
      output_beat[WIDTH-1] <= 1'b0;
    end
    if (feed) begin
      spare <= feed_beat;
    end
  end

  assign {egress_error, egress_header, egress_data} = output_beat;

endmodule
