module tuloma_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  // A high and a low tie stand side by side for each bit, and the bit takes one of them. A metal change
  // moves the bit's net to the other tie, so the revision steps without new base layers.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_high (
      .H(high)
    );

    TIELOx1_ASAP7_75t_R u_low (
      .L(low)
    );

    assign revision[bit_index] = VALUE[bit_index] ? high : low;
  end

endmodule
