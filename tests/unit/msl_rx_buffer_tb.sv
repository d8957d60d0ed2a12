// ============================================================================
// msl_rx_buffer_tb.sv : receive deskew buffer unit testbench
// ============================================================================
`timescale 1ps/1ps

module msl_rx_buffer_tb;

  import msl_pkg::*;

  localparam int FRAME_START_BIT = ENTRY_TAG_LSB + TAG_FRAME_START;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rxb_wr = 1'b0;
  logic [255:0] rxb_data = '0;
  logic         section_lock = 1'b0;
  logic         clear_record = 1'b0;
  logic         read_start = 1'b0;
  logic         read_enable = 1'b0;
  logic         record_valid;
  logic [7:0]   record_age;
  logic         word_available;
  logic         overflow;
  logic [255:0] read_data;

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  always #427 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  msl_rx_buffer dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rxb_wr         (rxb_wr),
    .rxb_data       (rxb_data),
    .section_lock   (section_lock),
    .clear_record   (clear_record),
    .read_start     (read_start),
    .read_enable    (read_enable),
    .record_valid   (record_valid),
    .record_age     (record_age),
    .word_available (word_available),
    .overflow       (overflow),
    .read_data      (read_data)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at cycle %0d", what, cycle);
    end
  endtask

  // Inputs change just after each rising edge
  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  // Words written, in order
  logic [255:0] written [$];
  int           write_count = 0;
  int           overflow_count = 0;

  function automatic logic [255:0] make_word(input bit frame_start);
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = $urandom;
    end
    word[255] = 1'b0;
    word[FRAME_START_BIT] = frame_start;
    return word;
  endfunction

  // Section model
  // One word per call, held on the port for gap cycles (at least three)
  task automatic send(input bit frame_start, input int gap = 3);
    rxb_data = make_word(frame_start);
    rxb_wr   = 1'b1;
    written.push_back(rxb_data);
    write_count++;
    step();
    rxb_wr = 1'b0;
    step(gap - 1);
  endtask

  always @(posedge clk) begin
    if (rst_n && overflow) overflow_count++;
  end

  // Read checker
  int           read_count = 0;
  int           read_base = 0;
  logic         read_pending = 1'b0;

  always @(posedge clk) begin
    if (read_pending) begin
      #2;
      check(read_data == written[read_base + read_count], $sformatf("read data of word %0d", read_base + read_count));
      read_count++;
    end
  end

  always @(posedge clk) read_pending <= rst_n && read_enable;

  task automatic start_reading(input int first_word);
    read_start = 1'b1;
    step();
    read_start = 1'b0;
    read_base  = first_word;
    read_count = 0;
  endtask

  task automatic read_one();
    read_enable = 1'b1;
    step();
    read_enable = 1'b0;
  endtask

  task automatic reset_dut();
    rst_n = 1'b0;
    rxb_wr = 1'b0;
    clear_record = 1'b0;
    read_start = 1'b0;
    read_enable = 1'b0;
    step(4);
    rst_n = 1'b1;
    written.delete();
    write_count = 0;
    overflow_count = 0;
    step();
  endtask

  initial begin
    int first_frame;
    bit ok;

    // Reset state
    section_lock = 1'b1;
    reset_dut();
    check((^{record_valid, record_age, word_available, overflow}) !== 1'bx, "outputs known after reset");
    check(!record_valid && record_age == 0 && !word_available && !overflow, "reset state");

    // Record and its age
    send(1'b0);
    check(!record_valid, "no record without a frame start");
    rxb_data = make_word(1'b1);
    rxb_wr = 1'b1;
    written.push_back(rxb_data);
    step();
    rxb_wr = 1'b0;
    check(record_valid && record_age == 0, "record taken at age 0");
    step(10);
    check(record_valid && record_age == 10, "age counts core cycles");
    step(213);
    check(record_valid && record_age == 223, "record valid at age 223");
    step();
    check(!record_valid && record_age == 224, "record expires at age 224");
    step(40);
    check(record_age == 255, "age saturates at 255");

    // Newer frame start replaces the record
    send(1'b1);
    check(record_valid && record_age == 2, "newer frame start replaces record");

    // Clears
    section_lock = 1'b0;
    step();
    check(!record_valid && record_age == 0, "record cleared while lock is low");
    rxb_data = make_word(1'b1);
    rxb_wr = 1'b1;
    step();
    rxb_wr = 1'b0;
    step(2);
    check(!record_valid, "frame start ignored while lock is low");
    section_lock = 1'b1;
    send(1'b1);
    check(record_valid, "record taken after lock returns");
    clear_record = 1'b1;
    step();
    clear_record = 1'b0;
    check(!record_valid && record_age == 0, "record cleared by clear_record");
    rxb_data = make_word(1'b1);
    rxb_wr = 1'b1;
    clear_record = 1'b1;
    step();
    rxb_wr = 1'b0;
    clear_record = 1'b0;
    step(2);
    check(!record_valid, "clear_record wins over a frame start in the same cycle");

    // Reading from the record
    reset_dut();
    for (int i = 0; i < 5; i++) send(1'b0);
    send(1'b1);
    first_frame = 5;
    for (int i = 0; i < 6; i++) send(1'b0, 4);
    start_reading(first_frame);
    check(word_available, "words available after read_start");
    for (int i = 0; i < 7; i++) begin
      read_one();
      step(2);
    end
    check(!word_available, "caught up after seven reads");
    check(read_count == 7, "seven reads checked");

    // Reads colliding with writes
    // Every read lands on a write strobe, so each write is deferred by one cycle.
    for (int i = 0; i < 20; i++) begin
      rxb_data = make_word(1'b0);
      written.push_back(rxb_data);
      rxb_wr = 1'b1;
      read_enable = word_available;
      step();
      rxb_wr = 1'b0;
      read_enable = 1'b0;
      step(3);
    end
    while (word_available) begin
      read_one();
      step(2);
    end
    check(read_count == 7 + 20, "every deferred write read back");

    // Deferred frame-start write sets the record at its own address
    reset_dut();
    send(1'b1);
    send(1'b0);
    start_reading(0);
    read_one();
    step(2);
    clear_record = 1'b1;
    step();
    clear_record = 1'b0;
    rxb_data = make_word(1'b1);
    written.push_back(rxb_data);
    rxb_wr = 1'b1;
    read_enable = 1'b1;
    step();
    rxb_wr = 1'b0;
    read_enable = 1'b0;
    check(!record_valid, "no record before the deferred write");
    step();
    check(record_valid && record_age == 0, "record from the deferred write");
    step(2);
    send(1'b0);
    start_reading(2);
    step(2);
    read_one();
    step(2);
    read_one();
    step(2);
    check(read_count == 2, "deferred frame start read at its address");

    // Overflow after read_start
    reset_dut();
    send(1'b1);
    start_reading(0);
    for (int i = 0; i < 63; i++) send(1'b0);
    step(2);
    check(overflow_count == 0, "64 unread words fit");
    check(word_available, "a full buffer has words available");
    send(1'b0);
    check(overflow_count == 1, "overflow on the 65th unread word");

    // No overflow before read_start or after clear_record
    reset_dut();
    for (int i = 0; i < 100; i++) send(1'b0);
    check(overflow_count == 0, "no overflow before read_start");
    send(1'b1);
    start_reading(100);
    clear_record = 1'b1;
    step();
    clear_record = 1'b0;
    for (int i = 0; i < 70; i++) send(1'b0);
    check(overflow_count == 0, "no overflow after clear_record");

    // Random traffic with lockstep-style reads
    reset_dut();
    send(1'b1);
    start_reading(0);
    ok = 1'b1;
    fork
      begin
        for (int i = 0; i < 400; i++) send(1'b0, 3 + ($urandom % 4));
      end
      begin
        int quiet;
        quiet = 0;
        repeat (2400) begin
          if (word_available && quiet >= 2 && ($urandom % 3) != 0) begin
            read_enable = 1'b1;
            quiet = 0;
          end else begin
            read_enable = 1'b0;
            quiet++;
          end
          step();
        end
        read_enable = 1'b0;
      end
    join
    while (word_available) begin
      read_one();
      step(2);
    end
    check(read_count == 401, "random traffic read back in order");
    check(overflow_count == 0, "no overflow in random traffic");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "msl_rx_buffer_tb failed");
    $finish;
  end

  initial begin
    #50_000_000;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "msl_rx_buffer_tb watchdog");
  end

endmodule
