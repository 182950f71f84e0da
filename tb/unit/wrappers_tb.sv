// ============================================================================
// wrappers_tb.sv
// Clock gate, synchronizers and row memory wrapper
// ============================================================================

`timescale 1ns / 1ps

module wrappers_tb;
  import dwc_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(negedge clk) begin
    cycle++;
  end

  // --------------------------------------------------------------------------
  // Two-flop synchronizers, both reset values
  // --------------------------------------------------------------------------

  logic       sync_in = 1'b0;
  logic [1:0] sync_out;
  logic       sync_previous = 1'b0;
  int         sync_checks = 0;

  bit_sync #(.RESET_VALUE(1'b0)) u_sync_low (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (sync_in),
    .data_out (sync_out[0])
  );

  bit_sync #(.RESET_VALUE(1'b1)) u_sync_high (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (sync_in),
    .data_out (sync_out[1])
  );

  // Output at each negedge is the input given two negedges before, or the
  // reset value for two cycles after a reset edge
  int since_reset = 0;

  always @(negedge clk) begin
    since_reset = rst_n ? since_reset + 1 : 0;
    if (since_reset == 0) begin
      if (sync_out !== 2'b10) begin
        $error("bit_sync: %b in reset", sync_out);
        errors++;
      end
    end else if (since_reset >= 3) begin
      sync_checks++;
      if (sync_out !== {2{sync_previous}}) begin
        $error("bit_sync: %b, expected %b", sync_out, sync_previous);
        errors++;
      end
    end
    sync_previous = sync_in;
    sync_in       = 1'($urandom);
  end

  // --------------------------------------------------------------------------
  // Reset synchronizer
  // --------------------------------------------------------------------------

  logic async_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic synced_rst_n;

  reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (async_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (synced_rst_n)
  );

  task automatic check_reset_sync();
    // Assertion is immediate, away from any edge
    @(posedge clk);
    #2.3;
    async_rst_n = 1'b0;
    #0.1;
    if (synced_rst_n !== 1'b0) begin
      $error("reset_sync: rst_n still high after assertion");
      errors++;
    end

    // Release is seen after the second edge
    repeat (2) @(posedge clk);
    #3.7;
    async_rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    if (synced_rst_n !== 1'b0) begin
      $error("reset_sync: released after one edge");
      errors++;
    end
    @(posedge clk);
    #0.1;
    if (synced_rst_n !== 1'b1) begin
      $error("reset_sync: not released after two edges");
      errors++;
    end

    // Scan mode passes the reset pin through
    scan_mode = 1'b1;
    #1;
    async_rst_n = 1'b0;
    #0.1;
    if (synced_rst_n !== 1'b0) begin
      $error("reset_sync: scan mode does not pass the reset");
      errors++;
    end
    #2;
    async_rst_n = 1'b1;
    #0.1;
    if (synced_rst_n !== 1'b1) begin
      $error("reset_sync: scan mode does not pass the release");
      errors++;
    end
    @(negedge clk);
    scan_mode = 1'b0;
    #0.1;
    if (synced_rst_n !== 1'b0) begin
      $error("reset_sync: functional reset not held after scan mode");
      errors++;
    end
    repeat (3) @(posedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;
  int   gate_checks = 0;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
    if (!clk) begin
      $error("clock_gate: gated clock rose while the clock is low");
      errors++;
    end
  end

  task automatic check_clock_gate();
    logic open;
    for (int trial = 0; trial < 400; trial++) begin
      @(negedge clk);
      enable      = 1'($urandom);
      test_enable = ($urandom_range(0, 3) == 0);
      open        = enable | test_enable;
      @(posedge clk);
      #0.1;
      gate_checks++;
      if (gated_clk !== open) begin
        $error("clock_gate: gated clock %b with enable %b and test enable %b", gated_clk, enable, test_enable);
        errors++;
      end

      // A change while the clock is high must not reach the gated clock
      #2;
      enable      = ~enable;
      test_enable = 1'b0;
      #0.1;
      if (gated_clk !== open) begin
        $error("clock_gate: enable changed the gated clock during the high phase");
        errors++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Row memory wrapper
  // --------------------------------------------------------------------------

  logic                    scan_en = 1'b0;
  logic                    read_enable = 1'b0;
  logic                    write_enable = 1'b0;
  logic [ADDRESS_BITS-1:0] address;
  logic [PIXEL_BITS-1:0]   write_data;
  logic [PIXEL_BITS-1:0]   read_data;
  logic [PIXEL_BITS-1:0]   contents [SRAM_DEPTH];
  logic                    unknown_probe;
  int                      reads_checked = 0;

  row_sram u_row_sram (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  task automatic write_word(input int where, input logic [PIXEL_BITS-1:0] data, input logic in_scan);
    @(negedge clk);
    scan_en      = in_scan;
    write_enable = 1'b1;
    address      = ADDRESS_BITS'(where);
    write_data   = data;
    if (!in_scan) begin
      contents[where] = data;
    end
    @(negedge clk);
    write_enable = 1'b0;
    scan_en      = 1'b0;
  endtask

  task automatic read_word(input int where);
    @(negedge clk);
    read_enable = 1'b1;
    address     = ADDRESS_BITS'(where);
    @(negedge clk);
    read_enable = 1'b0;
    reads_checked++;
    if (read_data !== contents[where]) begin
      $error("row_sram: address %0d read %h, expected %h", where, read_data, contents[where]);
      errors++;
    end

    // Read data is held only for one cycle, which a four-state simulator shows
    @(negedge clk);
    if ($isunknown(unknown_probe) && !$isunknown(read_data)) begin
      $error("row_sram: read data held in a cycle without access");
      errors++;
    end
  endtask

  task automatic check_row_sram();
    unknown_probe = 1'bx;

    for (int where = 0; where < SRAM_DEPTH; where++) begin
      write_word(where, {$urandom, $urandom}, 1'b0);
    end

    // A write replaces the old word
    write_word(17, '1, 1'b0);
    write_word(17, 64'h0123_4567_89ab_cdef, 1'b0);
    read_word(17);

    // No write reaches the memory during scan shift
    write_word(18, ~contents[18], 1'b1);
    read_word(18);

    for (int trial = 0; trial < 600; trial++) begin
      if ($urandom_range(0, 1) == 1) begin
        write_word($urandom_range(0, SRAM_DEPTH - 1), {$urandom, $urandom}, 1'b0);
      end else begin
        read_word($urandom_range(0, SRAM_DEPTH - 1));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------

  // The reset changes just after a negedge, so that the monitor at each
  // negedge sees the value of the edge before it.
  initial begin
    repeat (3) @(negedge clk);
    #1;
    rst_n = 1'b1;

    check_reset_sync();
    check_clock_gate();
    check_row_sram();

    repeat (20) @(negedge clk);
    #1;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    #1;
    rst_n = 1'b1;
    repeat (20) @(negedge clk);

    if (sync_checks == 0 || gate_checks == 0 || reads_checked == 0) begin
      $error("a section never ran");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "wrappers_tb: FAILED, %0d errors", errors);
    end
    $display("wrappers_tb: PASSED, %0d synchronizer, %0d clock gate and %0d memory checks",
             sync_checks, gate_checks, reads_checked);
    $finish;
  end

endmodule
