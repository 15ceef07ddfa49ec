// Two-entry skid buffer with every output driven from a register.
module margam_skid #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             ready_q;
  logic             out_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic             spare_valid_q;
  logic [WIDTH-1:0] spare_data_q;

  logic push;
  logic out_free;
  logic spare_valid_next;

  assign push = in_valid & ready_q;
  assign out_free = ~out_valid_q | out_ready;

  // SPARE ENTRY
  // The spare entry fills only when the output entry is held, and it empties
  // into the output entry as soon as that entry is free.
  always_comb begin
    if (out_free) begin
      spare_valid_next = 1'b0;
    end else begin
      spare_valid_next = spare_valid_q | push;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spare_valid_q <= 1'b0;
    end else begin
      spare_valid_q <= spare_valid_next;
    end
  end

  // The empty spare entry follows the input, so that no port handshake
  // reaches the enables of its data flops. Its flag says whether it counts.
  always_ff @(posedge clk) begin
    if (~spare_valid_q) begin
      spare_data_q <= in_data;
    end
  end

  // OUTPUT ENTRY
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= spare_valid_q | push;
    end
  end

  // A free output entry loads whatever is in front of it, and its valid
  // flag says whether that counts, so the input's handshake stays off the
  // data enables.
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data_q <= spare_valid_q ? spare_data_q : in_data;
    end
  end

  // READY
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~spare_valid_next;
    end
  end

  // Both handshake outputs fall in the first cycle of reset, so that no
  // transfer is taken while the logic behind the port is in reset.
  assign in_ready = ready_q & ~reset;
  assign out_valid = out_valid_q & ~reset;
  assign out_data = out_data_q;

endmodule
