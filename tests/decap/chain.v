module decap_case (a, b, c, d, y);
  input a, b, c, d;
  output y;
  wire n1, n2, n3;

  sg13g2_and2_1 u1 (.A(a), .B(b), .X(n1));
  sg13g2_o21ai_1 u2 (.A1(n1), .A2(c), .B1(d), .Y(n2));
  sg13g2_xor2_1 u3 (.A(n2), .B(a), .X(n3));
  sg13g2_buf_2 u4 (.A(n3), .X(y));
endmodule
