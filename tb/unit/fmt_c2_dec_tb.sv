// Unit testbench for fmt_c2_dec against read-bank images from gen_c2_vectors.py.
module fmt_c2_dec_tb;

  parameter int C2_COLUMNS = 2;

  localparam int WORDS = 512;
  localparam int SRAMS = 4;
  localparam int TIMEOUT = 20000;

  logic        clk;
  logic        rst_n;
  logic        sc_c2_start;
  logic        sc_c2_buf;
  logic [63:0] sc_c2_erasures;
  logic [5:0]  c2_pairs_done;
  logic        c2_done;
  logic        c2_bad;
  logic        c2_busy;
  logic        c2_req;
  logic [1:0]  c2_sel;
  logic        c2_we;
  logic [8:0]  c2_addr;
  logic [63:0] c2_din;
  logic [63:0] c2_bm;
  logic        c2_gnt;
  logic        c2_rvalid;
  logic [63:0] c2_rdata;

  fmt_c2_dec #(
    .C2_COLUMNS (C2_COLUMNS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sc_c2_start    (sc_c2_start),
    .sc_c2_buf      (sc_c2_buf),
    .sc_c2_erasures (sc_c2_erasures),
    .c2_pairs_done  (c2_pairs_done),
    .c2_done        (c2_done),
    .c2_bad         (c2_bad),
    .c2_busy        (c2_busy),
    .c2_req         (c2_req),
    .c2_sel         (c2_sel),
    .c2_we          (c2_we),
    .c2_addr        (c2_addr),
    .c2_din         (c2_din),
    .c2_bm          (c2_bm),
    .c2_gnt         (c2_gnt),
    .c2_rvalid      (c2_rvalid),
    .c2_rdata       (c2_rdata)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  // READ BANK MODEL
  logic [63:0] bank [SRAMS][WORDS];
  logic [63:0] expected [SRAMS][WORDS];
  logic [63:0] image [SRAMS * WORDS];
  logic [63:0] read_pipe [3];
  logic [2:0]  read_valid_pipe;
  int          stall_percent;
  logic        stall;

  always @(posedge clk) begin
    stall <= ($urandom_range(99) < stall_percent);
  end

  assign c2_gnt = c2_req && !stall;
  assign c2_rvalid = read_valid_pipe[2];
  assign c2_rdata = read_pipe[2];

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid_pipe <= '0;
    end else begin
      read_valid_pipe <= {read_valid_pipe[1:0], c2_gnt && !c2_we};
      read_pipe[1] <= read_pipe[0];
      read_pipe[2] <= read_pipe[1];
      if (c2_gnt && !c2_we) begin
        read_pipe[0] <= bank[c2_sel][c2_addr];
      end
      if (c2_gnt && c2_we) begin
        bank[c2_sel][c2_addr] <= (bank[c2_sel][c2_addr] & ~c2_bm) | (c2_din & c2_bm);
      end
    end
  end

  // PORT AND WRITE CHECKS
  int          errors;
  int          case_buffer;
  logic [63:0] case_mask;
  logic        case_checks_data;
  logic        held_req;
  logic [1:0]  held_sel;
  logic        held_we;
  logic [8:0]  held_addr;
  logic [63:0] held_din;
  logic [63:0] held_bm;
  logic [5:0]  last_pairs_done;

  task automatic report_error(input string message);
    errors++;
    if (errors <= 2000) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_req && (!c2_req || (c2_sel != held_sel) || (c2_we != held_we) || (c2_addr != held_addr)
                       || (held_we && ((c2_din != held_din) || (c2_bm != held_bm))))) begin
        report_error("request changed before its grant");
      end
      held_req <= c2_req && !c2_gnt;
      held_sel <= c2_sel;
      held_we <= c2_we;
      held_addr <= c2_addr;
      held_din <= c2_din;
      held_bm <= c2_bm;

      if (c2_req && (c2_sel[1] != 1'(case_buffer))) begin
        report_error($sformatf("access to SRAM %0d outside buffer %0d", c2_sel, case_buffer));
      end
      if (c2_req && (c2_addr >= 9'd448)) begin
        report_error($sformatf("access to unused address %0d", c2_addr));
      end
      if (c2_gnt && c2_we) begin
        for (int b = 0; b < 8; b++) begin
          if (c2_bm[63 - 8 * b -: 8] != 8'h00) begin
            int row;
            row = 32 * int'(c2_sel[0]) + 4 * (int'(c2_addr) / 56) + b / 2;
            if (!case_mask[row]) begin
              report_error($sformatf("write to row %0d, which is not erased", row));
            end
            if (c2_bm[63 - 8 * b -: 8] != 8'hFF) begin
              report_error("partial byte mask");
            end
          end
        end
        if ((c2_addr % 56) < c2_pairs_done) begin
          report_error($sformatf("write to pair %0d after c2_pairs_done = %0d", c2_addr % 56, c2_pairs_done));
        end
      end

      // Pairs reported done must hold their final data
      if (c2_pairs_done != last_pairs_done) begin
        if ((c2_pairs_done < last_pairs_done) && (c2_pairs_done != 6'd0)) begin
          report_error("c2_pairs_done went back");
        end else if (case_checks_data) begin
          for (int pair = int'(last_pairs_done); pair < int'(c2_pairs_done); pair++) begin
            for (int quad = 0; quad < 16; quad++) begin
              logic [1:0] sram;
              logic [8:0] address;
              sram = 2'(2 * case_buffer + quad / 8);
              address = 9'((quad % 8) * 56 + pair);
              if (bank[sram][address] != expected[sram][address]) begin
                report_error($sformatf("pair %0d quad %0d not final when reported done", pair, quad));
              end
            end
          end
        end
      end
      last_pairs_done <= c2_pairs_done;
    end
  end

  // CASES
  string       vectors;
  int          cases_file;
  int          case_count;
  int          case_buffers [$];
  logic [63:0] case_masks [$];
  int          case_bads [$];
  int          buffer_value;
  logic [63:0] mask_value;
  int          bad_value;
  int          cycles;
  int          worst_cycles;
  int          worst_cycles_stalled;
  int          scanned;

  task automatic load_case(input int index);
    $readmemh($sformatf("%s/bank_in_%02d.hex", vectors, index), image);
    for (int sram = 0; sram < SRAMS; sram++) begin
      for (int word = 0; word < WORDS; word++) begin
        bank[sram][word] = image[sram * WORDS + word];
      end
    end
    $readmemh($sformatf("%s/bank_out_%02d.hex", vectors, index), image);
    for (int sram = 0; sram < SRAMS; sram++) begin
      for (int word = 0; word < WORDS; word++) begin
        expected[sram][word] = image[sram * WORDS + word];
      end
    end
    case_buffer = case_buffers[index];
    case_mask = case_masks[index];
    case_checks_data = (case_bads[index] == 0);
  endtask

  task automatic pulse_start(input logic buffer, input logic [63:0] mask);
    sc_c2_start = 1'b1;
    sc_c2_buf = buffer;
    sc_c2_erasures = mask;
    @(negedge clk);
    sc_c2_start = 1'b0;
    sc_c2_erasures = {$urandom(), $urandom()};
  endtask

  // Start a set, wait for c2_done and compare the read bank
  task automatic run_case(input int index, input string label);
    int erasures;
    erasures = $countones(case_mask);
    pulse_start(1'(case_buffers[index]), case_masks[index]);
    cycles = 1;
    while (!c2_done && (cycles < TIMEOUT)) begin
      @(negedge clk);
      cycles++;
      if (!c2_busy && !c2_done) begin
        report_error("c2_busy low before c2_done");
      end
    end
    if (!c2_done) begin
      report_error($sformatf("case %0d: no c2_done within %0d cycles", index, TIMEOUT));
    end
    if (c2_bad != 1'(case_bads[index])) begin
      report_error($sformatf("case %0d: c2_bad %0d, expected %0d", index, c2_bad, case_bads[index]));
    end
    if (c2_pairs_done != 6'd56) begin
      report_error($sformatf("case %0d: c2_pairs_done %0d at c2_done", index, c2_pairs_done));
    end

    // Bad sets with ten erasures or fewer leave the erased rows unspecified
    for (int sram = 0; sram < SRAMS; sram++) begin
      for (int word = 0; word < WORDS; word++) begin
        logic [63:0] care;
        care = '1;
        if ((case_bads[index] != 0) && (erasures <= 10) && (sram / 2 == case_buffers[index]) && (word < 448)) begin
          for (int b = 0; b < 8; b++) begin
            if (case_mask[32 * (sram % 2) + 4 * (word / 56) + b / 2]) begin
              care[63 - 8 * b -: 8] = 8'h00;
            end
          end
        end
        if (((bank[sram][word] ^ expected[sram][word]) & care) != '0) begin
          report_error($sformatf("case %0d: SRAM %0d word %0d is %h, expected %h",
                                 index, sram, word, bank[sram][word], expected[sram][word]));
        end
      end
    end
    $display("case %0d %s: erasures %0d bad %0d cycles %0d", index, label, erasures, c2_bad, cycles);
    @(negedge clk);
    if (c2_busy) begin
      report_error("c2_busy high after c2_done");
    end
  endtask

  initial begin
    errors = 0;
    worst_cycles = 0;
    worst_cycles_stalled = 0;
    stall_percent = 0;
    sc_c2_start = 1'b0;
    sc_c2_buf = 1'b0;
    sc_c2_erasures = '0;
    case_buffer = 0;
    case_mask = '0;
    case_checks_data = 1'b0;
    held_req = 1'b0;
    last_pairs_done = '0;
    rst_n = 1'b0;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIR given");
    end
    cases_file = $fopen({vectors, "/cases.txt"}, "r");
    if (cases_file == 0) begin
      $fatal(1, "cannot open %s/cases.txt", vectors);
    end
    scanned = $fscanf(cases_file, "%d\n", case_count);
    for (int index = 0; index < case_count; index++) begin
      scanned = $fscanf(cases_file, "%d %h %d\n", buffer_value, mask_value, bad_value);
      if (scanned != 3) begin
        $fatal(1, "bad line %0d in cases.txt", index + 2);
      end
      case_buffers.push_back(buffer_value);
      case_masks.push_back(mask_value);
      case_bads.push_back(bad_value);
    end
    $fclose(cases_file);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    if (c2_busy || c2_req || c2_done) begin
      report_error("outputs active after reset");
    end

    // Every case back to back, then again with grant stalls
    for (int pass = 0; pass < 2; pass++) begin
      stall_percent = (pass == 0) ? 0 : 30;
      for (int index = 0; index < case_count; index++) begin
        load_case(index);
        run_case(index, (pass == 0) ? "" : "stalled");
        if (pass == 0) begin
          worst_cycles = (cycles > worst_cycles) ? cycles : worst_cycles;
        end else begin
          worst_cycles_stalled = (cycles > worst_cycles_stalled) ? cycles : worst_cycles_stalled;
        end
      end
    end

    // A start while busy is ignored, and reset in mid-set leaves the port idle
    stall_percent = 0;
    load_case(10);
    pulse_start(1'(case_buffers[10]), case_masks[10]);
    repeat (700) @(negedge clk);
    pulse_start(1'(1 - case_buffers[10]), '0);
    repeat (700) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    if (c2_busy || c2_req || c2_done) begin
      report_error("outputs active in reset");
    end
    rst_n = 1'b1;
    load_case(10);
    run_case(10, "first cycle after reset");

    $display("C2_COLUMNS %0d: worst cycles per set %0d without stalls (x C2_COLUMNS = %0d), %0d with 30%% grant stalls",
             C2_COLUMNS, worst_cycles, worst_cycles * C2_COLUMNS, worst_cycles_stalled);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "fmt_c2_dec_tb failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
