// ============================================================================
// scca_detector_cmul.sv          Detector complex multiplier, carry-save rows
// ============================================================================

module scca_detector_cmul (
  input  logic              clk,
  input  logic [1:0][15:0]  a_re,
  input  logic [1:0][15:0]  a_im,
  input  logic [7:0]        xr_one,
  input  logic [7:0]        xr_two,
  input  logic [7:0]        xr_neg,
  input  logic [7:0]        xi_one,
  input  logic [7:0]        xi_two,
  input  logic [7:0]        xi_neg,
  input  logic [7:0]        re_neg,
  input  logic [7:0]        im_neg,
  output logic [3:0][27:0]  sum,
  output logic [3:0][27:1]  carry
);

  // Values, each exact modulo 2^28 as sum + carry:
  //   0  re, low digits    a_re * xr_low  - a_im * xi_low
  //   1  re, high digits   a_re * xr_high - a_im * xi_high
  //   2  im, low digits    a_re * xi_low  + a_im * xr_low
  //   3  im, high digits   a_re * xi_high + a_im * xr_high
  // with x = x_low + 256 x_high in radix-4 digits 0-3 and 4-7, and a_im
  // conjugated through the signs of its digits (re_neg, im_neg). Copy 0 of
  // the a operands feeds the real values, copy 1 the imaginary ones.

  function automatic logic [55:0] compress(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
    logic [27:0] s;
    logic [27:0] y;
    s = a ^ b ^ c;
    y = ((a & b) | (a & c) | (b & c)) << 1;
    return {y, s};
  endfunction

  // Digit times a as an 18-bit row, complemented when negative. The +1 of a
  // negative row goes in the empty low bits of the next row. The row's sign
  // bit is inverted and its sign extension becomes part of one constant.
  function automatic logic [27:0] row(input logic [17:0] a_wide, input logic one, input logic two,
                                      input logic neg, input logic neg_before, input int k);
    logic [17:0] m;
    logic [27:0] r;
    m = (one ? a_wide : 18'd0) | (two ? {a_wide[16:0], 1'b0} : 18'd0);
    m = m ^ {18{neg}};
    r = 28'({!m[17], m[16:0]}) << (2 * k);
    if (k > 0) begin
      r[2 * k - 2] = neg_before;
    end
    return r;
  endfunction

  // Sign extension of the eight rows: -2 (2^17 + 2^19 + 2^21 + 2^23)
  localparam logic [27:0] EXTENSION = 28'(-(2 * ((1 << 17) + (1 << 19) + (1 << 21) + (1 << 23))));

  logic [1:0][17:0] re_wide;
  logic [1:0][17:0] im_wide;

  for (genvar c = 0; c < 2; c++) begin : g_copy
    assign re_wide[c] = 18'($signed(a_re[c]));
    assign im_wide[c] = 18'($signed(a_im[c]));
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 4; v++) begin
      logic [8:0][27:0] rows;
      logic [3:0]       a_one;
      logic [3:0]       a_two;
      logic [3:0]       a_neg;
      logic [3:0]       b_one;
      logic [3:0]       b_two;
      logic [3:0]       b_neg;
      logic [27:0]      s0;
      logic [27:0]      s1;
      logic [27:0]      s2;
      logic [27:0]      s3;
      logic [27:0]      s4;
      logic [27:0]      s5;
      logic [27:0]      s6;
      logic [27:0]      s7;
      logic [27:0]      s8;
      logic [27:0]      s9;
      logic [27:0]      s10;
      logic [27:0]      s11;

      // Digits of a_re rows and a_im rows
      for (int k = 0; k < 4; k++) begin
        logic [2:0] d;
        d = 3'((v % 2 == 0) ? k : k + 4);
        if (v < 2) begin
          a_one[k] = xr_one[d];
          a_two[k] = xr_two[d];
          a_neg[k] = xr_neg[d];
          b_one[k] = xi_one[d];
          b_two[k] = xi_two[d];
          b_neg[k] = re_neg[d];
        end else begin
          a_one[k] = xi_one[d];
          a_two[k] = xi_two[d];
          a_neg[k] = xi_neg[d];
          b_one[k] = xr_one[d];
          b_two[k] = xr_two[d];
          b_neg[k] = im_neg[d];
        end
      end

      for (int k = 0; k < 4; k++) begin
        rows[k]     = row(re_wide[v / 2], a_one[k], a_two[k], a_neg[k], (k > 0) ? a_neg[k - 1] : 1'b0, k);
        rows[k + 4] = row(im_wide[v / 2], b_one[k], b_two[k], b_neg[k], (k > 0) ? b_neg[k - 1] : 1'b0, k);
      end
      rows[8] = EXTENSION | (28'({a_neg[3] & b_neg[3], a_neg[3] ^ b_neg[3]}) << 6);

      // Nine rows to two in four levels
      {s1, s0}   = compress(rows[0], rows[1], rows[2]);
      {s3, s2}   = compress(rows[3], rows[4], rows[5]);
      {s5, s4}   = compress(rows[6], rows[7], rows[8]);
      {s7, s6}   = compress(s0, s1, s2);
      {s9, s8}   = compress(s3, s4, s5);
      {s11, s10} = compress(s6, s7, s8);
      sum[v]   <= s10 ^ s11 ^ s9;
      carry[v] <= (s10[26:0] & s11[26:0]) | (s10[26:0] & s9[26:0]) | (s11[26:0] & s9[26:0]);
    end
  end

endmodule
