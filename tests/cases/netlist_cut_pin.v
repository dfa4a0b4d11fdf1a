module ttd_channel(pclk, prst_n, frame_start, bin_valid);
  input pclk;
  input prst_n;
  input frame_start;
  output bin_valid;
  wire _0_;
  wire \u_reader.active ;
  sg13g2_nor2b_1 _1_ (
    .A(\u_reader.active ),
    .B_N(frame_start),
    .Y(_0_)
  );
  sg13g2_dfrbpq_1 \u_reader.active$_DFF_PN0_  (
    .CLK(pclk),
    .D(_0_),
    .Q(\u_reader.active ),
    .RESET_B(prst_n)
  );
  sg13g2_dfrbpq_1 \u_rotator.out_valid$_DFF_PN0_  (
    .CLK(pclk),
    .D(\u_reader.active ),
    .Q(bin_valid),
    .RESET_B(prs
  );
endmodule
