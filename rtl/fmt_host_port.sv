// Host pad control on host_clk: direction turnaround, input and output registers, FIFO flow control.
module fmt_host_port #(
  parameter int DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,        // crossing reset, host side
  input  logic                   pad_rst_n,    // direction control, core pin only

  input  logic                   core_side_rst_n,
  input  logic                   cfg_host_dir,
  input  logic                   cfg_write_mode,

  input  logic [15:0]            host_data_in,
  output logic [15:0]            host_data_out,
  output logic                   host_data_oe,
  input  logic                   host_valid_in,
  output logic                   host_valid_out,
  output logic                   host_valid_oe,
  input  logic                   host_ready_in,
  output logic                   host_ready_out,
  output logic                   host_ready_oe,

  output logic                   push,
  output logic [15:0]            push_data,
  input  logic [$clog2(DEPTH):0] push_level,
  output logic                   write_closed,  // write side stopped, last word pushed

  output logic                   pop,
  input  logic [64:0]            pop_data,   // {rows 52 and 53 only, four rows of one pair}
  input  logic                   pop_empty
);

  // DIRECTION AND TURNAROUND
  // A host reset leaves the drivers as they are; a change of cfg_host_dir turns
  // them off for two cycles before the new direction. A core reset turns the
  // read-direction drivers off at once and returns to write direction, where
  // the chip drives ready low.
  logic       dir_request;
  logic       dir_active;
  logic [1:0] turn_count;
  logic       chip_drives;  // data and valid enabled (read direction)
  logic       ready_drive;  // ready enabled (write direction)
  logic [1:0] read_off;     // chip_drives low at the last two edges

  fmt_sync u_dir_sync (
    .clk   (clk),
    .rst_n (pad_rst_n),
    .d     (cfg_host_dir),
    .q     (dir_request)
  );

  // turn_count rests at 3 only in core reset, and 3 counts down to no effect after the release.
  always_ff @(posedge clk or negedge pad_rst_n) begin
    if (!pad_rst_n) begin
      dir_active  <= 1'b0;
      turn_count  <= 2'd3;
      chip_drives <= 1'b0;
    end else if (dir_request != dir_active) begin
      dir_active  <= dir_request;
      turn_count  <= 2'd2;
      chip_drives <= 1'b0;
    end else if (turn_count != 2'd0) begin
      turn_count  <= turn_count - 2'd1;
      chip_drives <= (turn_count == 2'd1) & dir_active;
    end
  end

  // Ready has no reset, so that it keeps its driver when a core reset comes in
  // write direction. From read direction it waits two edges with every driver
  // off, in reset or after it, and loads a known value within three edges of
  // power-up with the clock running.
  always_ff @(posedge clk) begin
    read_off    <= {read_off[0], ~chip_drives};
    ready_drive <= ~dir_request & ~dir_active & ~chip_drives & read_off[0] & (read_off[1] | turn_count != 2'd3);
  end

  assign host_data_oe  = chip_drives;
  assign host_valid_oe = chip_drives;
  assign host_ready_oe = ready_drive;

  // CORE SIDE STATUS
  logic core_up;
  logic write_open;

  fmt_sync #(.WIDTH(2)) u_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({core_side_rst_n, cfg_write_mode}),
    .q     ({core_up, write_open})
  );

  // WRITE DIRECTION
  // Inputs are registered before the FIFO write, so ready needs room for three
  // words: the one in the input register, the one taken on this edge and the next.
  logic take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take      <= 1'b0;
      push_data <= '0;
    end else begin
      take      <= ready_drive & host_ready_out & host_valid_in;
      push_data <= host_data_in;
    end
  end

  assign push = take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_ready_out <= 1'b0;
    end else begin
      host_ready_out <= ready_drive & core_up & write_open & (push_level <= ($clog2(DEPTH) + 1)'(DEPTH - 3));
    end
  end

  // The flag rises one edge after the last push, so the write pointer has
  // settled before the core sees it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_closed <= 1'b1;
    end else begin
      write_closed <= ~write_open & ~host_ready_out & ~take;
    end
  end

  // READ DIRECTION
  // Each FIFO entry is one bank word, sent as four host words (two for the
  // last row quad) before the entry is popped.
  logic       advance;
  logic       send;
  logic [1:0] slice;
  logic       last_slice;

  assign advance    = ~host_valid_out | host_ready_in;
  assign send       = chip_drives & core_up & advance & ~pop_empty;
  assign last_slice = pop_data[64] ? (slice == 2'd1) : (slice == 2'd3);
  assign pop        = send & last_slice;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice <= 2'd0;
    end else if (send) begin
      slice <= last_slice ? 2'd0 : slice + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_valid_out <= 1'b0;
      host_data_out  <= '0;
    end else if (!chip_drives) begin
      host_valid_out <= 1'b0;
    end else if (advance) begin
      host_valid_out <= send;
      if (send) begin
        host_data_out <= pop_data[63 - 16 * slice -: 16];
      end
    end
  end

endmodule
