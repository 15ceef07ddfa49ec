// Unsigned comparison of a key, or a part of one, with the search key.
module margam_comparator #(
  parameter int WIDTH = 128
) (
  input  logic [WIDTH-1:0] key,
  input  logic [WIDTH-1:0] search_key,
  output logic             below,
  output logic             equal
);

  assign below = key < search_key;
  assign equal = key == search_key;

endmodule
