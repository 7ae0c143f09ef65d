module code_merge (
  input  wire [7:0] first,
  input  wire [7:0] second,
  output wire [7:0] merged
);

  // with one side empty or both equal the OR is the result, so only a
  // conflict between two different codes needs the select
  wire conflict = (first != 8'h00) & (second != 8'h00) & (first != second);

  assign merged = conflict ? 8'h40 : (first | second);

endmodule
