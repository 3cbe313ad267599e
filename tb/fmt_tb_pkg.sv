`timescale 1ns/1ps

package fmt_tb_pkg;

  typedef logic [7:0] byte_t;

  // GF(2^8), POLYNOMIAL 0x11D
  byte_t gf_exp [512];
  int    gf_log [256];
  byte_t c1_generator [9];   // highest degree first, c1_generator[0] = 1
  byte_t c2_generator [11];

  function automatic byte_t gf_mul(byte_t a, byte_t b);
    if (a == 8'h00 || b == 8'h00) return 8'h00;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic void generator_poly(int nsym, ref byte_t g []);
    byte_t next [];
    g = new [1];
    g[0] = 8'h01;
    for (int i = 0; i < nsym; i++) begin
      next = new [g.size() + 1];
      foreach (next[j]) next[j] = 8'h00;
      // multiply by (x + alpha^i), highest degree first
      foreach (g[j]) begin
        next[j] ^= g[j];
        next[j + 1] ^= gf_mul(g[j], gf_exp[i]);
      end
      g = next;
    end
  endfunction

  function automatic void ref_init();
    int value;
    byte_t g [];
    value = 1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = value[7:0];
      gf_log[value] = i;
      value = value << 1;
      if (value & 32'h100) value = value ^ 32'h11D;
    end
    for (int i = 255; i < 512; i++) gf_exp[i] = gf_exp[i - 255];
    gf_log[0] = 0;
    generator_poly(8, g);
    foreach (c1_generator[i]) c1_generator[i] = g[i];
    generator_poly(10, g);
    foreach (c2_generator[i]) c2_generator[i] = g[i];
  endfunction

  // RS PARITY (LFSR division by g)
  // Loop bounds are variables, which keeps the simulator from unrolling the
  // encoders at every call site.
  int c1_data_bytes = 112;
  int c1_parity_bytes = 8;
  int c2_data_bytes = 54;
  int c2_parity_bytes = 10;

  function automatic void c1_parity(input byte_t message [112], output byte_t parity [8]);
    byte_t feedback;
    for (int i = 0; i < c1_parity_bytes; i++) parity[i] = 8'h00;
    for (int n = 0; n < c1_data_bytes; n++) begin
      feedback = message[n] ^ parity[0];
      for (int i = 0; i < c1_parity_bytes - 1; i++) parity[i] = parity[i + 1] ^ gf_mul(feedback, c1_generator[i + 1]);
      parity[7] = gf_mul(feedback, c1_generator[8]);
    end
  endfunction

  function automatic void c2_parity(input byte_t message [54], output byte_t parity [10]);
    byte_t feedback;
    for (int i = 0; i < c2_parity_bytes; i++) parity[i] = 8'h00;
    for (int n = 0; n < c2_data_bytes; n++) begin
      feedback = message[n] ^ parity[0];
      for (int i = 0; i < c2_parity_bytes - 1; i++) parity[i] = parity[i + 1] ^ gf_mul(feedback, c2_generator[i + 1]);
      parity[9] = gf_mul(feedback, c2_generator[10]);
    end
  endfunction

  // HEADER CRC-16 0x1021, INIT 0xFFFF
  int crc_bytes = 4;
  int crc_bits = 8;

  function automatic logic [15:0] crc16(byte_t b2, byte_t b3, byte_t b4, byte_t b5);
    logic [15:0] crc;
    byte_t data [4];
    crc = 16'hFFFF;
    data[0] = b2;
    data[1] = b3;
    data[2] = b4;
    data[3] = b5;
    for (int n = 0; n < crc_bytes; n++) begin
      crc = crc ^ {data[n], 8'h00};
      for (int k = 0; k < crc_bits; k++) crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    end
    return crc;
  endfunction

  // HOST DATA PATTERN
  // Each word depends on the data epoch, the set number and its index, so a
  // stale, lost or repeated word never matches the expected one by chance.
  function automatic logic [15:0] host_word(int epoch, int set_number, int index);
    logic [31:0] x;
    x = 32'h9E3779B9 ^ (epoch * 32'h01000193) ^ (set_number * 32'h85EBCA6B) ^ (index * 32'hC2B2AE35);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x[15:0];
  endfunction

endpackage
