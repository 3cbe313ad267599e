// SPI mode-0 slave, oversampled on core_clk, 40-bit register frames.
module fmt_spi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_cs_n,
  input  logic        spi_sck,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        reg_read,         // command byte of a read complete
  output logic        reg_write,        // 40th bit of a write
  output logic [6:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata         // sampled in the cycle after reg_read
);

  // PIN SYNCHRONISERS
  logic cs_n_s;
  logic sck_s;
  logic mosi_s;

  fmt_sync #(.WIDTH(3)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({spi_cs_n, spi_sck, spi_mosi}),
    .q     ({cs_n_s, sck_s, mosi_s})
  );

  // EDGE DETECT
  logic sck_q;
  logic sck_rise;
  logic sck_fall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sck_q <= 1'b0;
    end else begin
      sck_q <= sck_s;
    end
  end

  assign sck_rise = sck_s & ~sck_q & ~cs_n_s;
  assign sck_fall = ~sck_s & sck_q & ~cs_n_s;

  // SHIFT IN
  logic [5:0]  bit_count;
  logic [38:0] shift_in;
  logic        read_frame;
  logic        load_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count <= '0;
      shift_in <= '0;
      read_frame <= 1'b0;
      reg_read <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else begin
      reg_read <= 1'b0;
      reg_write <= 1'b0;
      if (cs_n_s) begin
        bit_count <= '0;
        read_frame <= 1'b0;
      end else if (sck_rise) begin
        shift_in <= {shift_in[37:0], mosi_s};
        if (bit_count != 6'd40) begin
          bit_count <= bit_count + 6'd1;
        end
        if (bit_count == 6'd7) begin
          reg_addr <= {shift_in[5:0], mosi_s};
          read_frame <= ~shift_in[6];
          reg_read <= ~shift_in[6];
        end
        if (bit_count == 6'd39 && !read_frame) begin
          reg_wdata <= {shift_in[30:0], mosi_s};
          reg_write <= 1'b1;
        end
      end
    end
  end

  // SHIFT OUT
  // The read word is loaded one cycle after reg_read, and bit 31 goes out
  // at once, ahead of the falling edge that follows the eighth rising edge.
  logic [31:0] shift_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      shift_out <= '0;
    end else begin
      load_pending <= reg_read;
      if (cs_n_s) begin
        shift_out <= '0;
      end else if (load_pending) begin
        shift_out <= reg_rdata;
      end else if (sck_fall && bit_count > 6'd8) begin
        shift_out <= {shift_out[30:0], 1'b0};
      end
    end
  end

  // miso comes straight from the shift register, so it changes within three
  // core cycles of a falling edge, inside the half period of the fastest spi_sck.
  assign spi_miso = shift_out[31];

endmodule
