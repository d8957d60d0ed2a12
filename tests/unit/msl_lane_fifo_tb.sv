// ============================================================================
// msl_lane_fifo_tb.sv : lane FIFO unit testbench
// ============================================================================
`timescale 1ps/1ps

module msl_lane_fifo_tb;

  import msl_pkg::*;

  // Depths and clock pairs under test
  // Cases 0 to 3 write on the fast clock, as the transmit FIFO does, and
  // cases 4 to 7 write on the slow clock every cycle, as the receive FIFO does.
  localparam int CASES = 8;
  localparam int DEPTHS [CASES] = '{6, 8, 11, 16, 6, 8, 11, 16};

  int passed = 0;
  int failed = 0;
  int finished = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  for (genvar c = 0; c < CASES; c++) begin : g_case
    localparam int  DEPTH        = DEPTHS[c];
    localparam bit  RECEIVE      = c >= 4;
    localparam int  WRITE_PERIOD = RECEIVE ? 1280 : 854;
    localparam int  READ_PERIOD  = RECEIVE ? 854 : 1280;

    logic        write_clk = 1'b0;
    logic        read_clk  = 1'b0;
    logic        write_rst_n = 1'b0;
    logic        read_rst_n  = 1'b0;
    logic        write_enable;
    logic [65:0] write_data;
    logic        write_ready;
    logic        write_empty;
    logic        read_valid;
    logic [65:0] read_data;
    logic        throttle = 1'b0;
    logic [65:0] expected [$];
    int          blocks_read = 0;
    int          full_seen = 0;
    int          max_fill = 0;

    always #(WRITE_PERIOD / 2) write_clk = !write_clk;
    always #(READ_PERIOD / 2) read_clk = !read_clk;

    msl_lane_fifo #(
      .DEPTH (DEPTH)
    ) u_fifo (
      .scan_en      (1'b0),
      .write_clk    (write_clk),
      .write_rst_n  (write_rst_n),
      .write_enable (write_enable),
      .write_data   (write_data),
      .write_ready  (write_ready),
      .write_empty  (write_empty),
      .read_clk     (read_clk),
      .read_rst_n   (read_rst_n),
      .read_valid   (read_valid),
      .read_data    (read_data)
    );

    assign write_enable = RECEIVE ? write_rst_n : write_ready && !throttle;

    // Writer
    always @(posedge write_clk) begin
      if (write_enable) begin
        expected.push_back(write_data);
        if (expected.size() > max_fill) max_fill = expected.size();
      end
      if (write_rst_n && !write_ready) full_seen++;
      write_data <= {$urandom, $urandom, $urandom} & {66{1'b1}};
      throttle   <= ($urandom % 8) == 0;
    end

    // Gray pointers change one bit per step, the wrap included
    logic [4:0] last_write_gray = '0;

    always @(posedge write_clk) begin
      if (write_rst_n && u_fifo.write_gray_q != last_write_gray) begin
        check($countones(5'(u_fifo.write_gray_q ^ last_write_gray)) == 1,
              $sformatf("case %0d one pointer bit per step", c));
      end
      last_write_gray <= 5'(u_fifo.write_gray_q);
    end

    // Reader and scoreboard
    always @(posedge read_clk) begin
      if (read_rst_n) begin
        if (read_valid) begin
          blocks_read++;
          if (expected.size() == 0) begin
            check(1'b0, $sformatf("case %0d read from an empty FIFO", c));
          end else begin
            check(read_data == expected.pop_front(), $sformatf("case %0d data order", c));
          end
        end else begin
          check(read_data == ERROR_BLOCK, $sformatf("case %0d error block while empty", c));
        end
      end
    end

    // Reset both sides, releasing each on its own clock
    task automatic reset_both(input int write_cycles, input int read_cycles);
      write_rst_n = 1'b0;
      read_rst_n  = 1'b0;
      expected.delete();
      fork
        begin
          repeat (write_cycles) @(posedge write_clk);
          #50 write_rst_n = 1'b1;
        end
        begin
          repeat (read_cycles) @(posedge read_clk);
          #50 read_rst_n = 1'b1;
        end
      join
    endtask

    initial begin
      write_data = '0;
      reset_both(16, 16);

      // Steady traffic
      repeat (2000) @(posedge write_clk);

      // Resets in mid-traffic, released in either order
      for (int i = 0; i < 20; i++) begin
        @(posedge write_clk);
        #($urandom_range(0, 1000));
        reset_both(16 + $urandom_range(0, 3), 16 + $urandom_range(0, 3));
        @(posedge read_clk);
        check(!read_valid && read_data == ERROR_BLOCK, $sformatf("case %0d empty after reset", c));
        repeat ($urandom_range(5, 200)) @(posedge write_clk);
      end

      // Drain and check emptiness seen from both sides
      repeat (200) @(posedge write_clk);
      check(blocks_read > 1000, $sformatf("case %0d blocks moved", c));
      check(RECEIVE ? max_fill <= DEPTH : full_seen > 0, $sformatf("case %0d fill limit", c));
      finished++;
    end
  end

  initial begin
    wait (finished == CASES);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "msl_lane_fifo_tb failed");
    $finish;
  end

  initial begin
    #200000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "msl_lane_fifo_tb watchdog");
  end

endmodule
