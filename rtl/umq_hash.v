module umq_hash (
  input  wire [15:0] context_id,
  input  wire [23:0] source,
  input  wire [31:0] tag,
  output wire [6:0]  source_index,
  output wire [6:0]  tag_index
);

  wire [39:0] source_key = {context_id, source};
  wire [47:0] tag_key = {context_id, tag};

  assign source_index = source_key[6:0] ^ source_key[13:7] ^ source_key[20:14] ^ source_key[27:21]
                      ^ source_key[34:28] ^ {2'b00, source_key[39:35]};

  assign tag_index = tag_key[6:0] ^ tag_key[13:7] ^ tag_key[20:14] ^ tag_key[27:21]
                   ^ tag_key[34:28] ^ tag_key[41:35] ^ {1'b0, tag_key[47:42]};

endmodule
