// Two-input merge node: forwards the valid record with the older lead, ties to input a
module merge_node (
  input  logic        a_valid,
  input  logic [49:0] a_record,
  input  logic [5:0]  a_source,
  input  logic        b_valid,
  input  logic [49:0] b_record,
  input  logic [5:0]  b_source,
  output logic        out_valid,
  output logic [49:0] out_record,
  output logic [5:0]  out_source
);

  logic [23:0] lead_difference;
  logic        b_older;
  logic        pick_b;

  // Modular lead compare
  assign lead_difference = b_record[43:20] - a_record[43:20];
  assign b_older = lead_difference[23];
  assign pick_b = b_valid & (~a_valid | b_older);

  assign out_valid = a_valid | b_valid;
  assign out_record = pick_b ? b_record : a_record;
  assign out_source = pick_b ? b_source : a_source;

endmodule
