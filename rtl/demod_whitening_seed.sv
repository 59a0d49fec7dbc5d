// LE whitening register start value for the RF channel carried by an LE stream.
module demod_whitening_seed (
  input  logic [5:0] stream,
  output logic [6:0] seed
);

  // LE RF channel to channel index
  logic [5:0] index;

  always_comb begin
    if (stream == 6'd0) begin
      index = 6'd37;
    end else if (stream == 6'd12) begin
      index = 6'd38;
    end else if (stream == 6'd39) begin
      index = 6'd39;
    end else if (stream < 6'd12) begin
      index = stream - 6'd1;
    end else begin
      index = stream - 6'd2;
    end
  end

  // index bit 5 in seed[1], bit 0 in seed[6]
  always_comb begin
    seed[0] = 1'b1;
    for (int b = 0; b < 6; b++) begin
      seed[6 - b] = index[b];
    end
  end

endmodule
