// Shifts a random pattern through every scan chain of a routed partition or of the routed top.
`timescale 1ns / 1ps
module sbuf_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 36;            // four of each partition, then the top's own four
`else
  localparam int CHAINS = 4;
`endif
  localparam int CHECKED = 64;           // bits compared after each chain's first known bit
  localparam real PERIOD_NS = 10.0;      // shift clock

  logic shift_clk = 0;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // DESIGN
  // Every clock shifts on the same edge, and the resets are held inactive.
  // The functional inputs are left open, because the scan enable blocks them.
`ifdef SCAN_TOP
  sbuf_top dut (
    .core_clk   (shift_clk),
    .ring_clk   (shift_clk),
    .core_rst_n (1'b1),
    .ring_rst_n (1'b1),
    .scan_en    (scan_en),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  sbuf_slice dut (
    .core_clk      (shift_clk),
    .core_rst_sync (1'b0),
    .scan_en       (scan_en),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // PATTERN AND SAMPLES
  // Bit n is on scan_in at the n-th rising edge, and sample n is taken
  // just before it, so a chain of L stages shows bit n - L in sample n.
  int length [CHAINS];
  logic pattern [CHAINS][$];
  logic sample [CHAINS][$];

  initial begin
    int cycles;
    int errors;

    cycles = 0;
    foreach (length[k]) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]))
        $fatal(1, "no +length%0d given", k);
      cycles = length[k] + CHECKED > cycles ? length[k] + CHECKED : cycles;
    end

    #(PERIOD_NS);
    for (int n = 0; n < cycles; n++) begin
      for (int k = 0; k < CHAINS; k++) begin
        sample[k].push_back(scan_out[k]);
        pattern[k].push_back(1'($urandom));
        scan_in[k] = pattern[k][n];
      end
      #(PERIOD_NS / 2);
      shift_clk = 1;
      #(PERIOD_NS / 2);
      shift_clk = 0;
    end

    // CHECKS
    // Every stage drives QN into the next scan input, and a chain of odd
    // length ends on an inverter, so each chain returns the pattern as
    // it went in.
    errors = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int first_known;
      int matched;
      int inverted;

      first_known = -1;
      for (int n = 0; n < sample[k].size(); n++) begin
        if (!$isunknown(sample[k][n])) begin
          first_known = n;
          break;
        end
      end

      matched = 0;
      inverted = 0;
      for (int n = length[k]; n < length[k] + CHECKED; n++) begin
        if (sample[k][n] === pattern[k][n - length[k]])
          matched++;
        if (sample[k][n] === !pattern[k][n - length[k]])
          inverted++;
      end

      $display("chain %0d: %0d stages, first known bit after %0d shifts, %0d of %0d bits match, %0d inverted",
               k, length[k], first_known, matched, CHECKED, inverted);
      if (first_known != length[k] || matched != CHECKED) begin
        errors++;
        $display("FAIL  chain %0d does not shift through %0d stages", k, length[k]);
      end
    end

    if (errors) begin
      $display("SCAN SHIFT FAIL %0d of %0d chains", errors, CHAINS);
      $error("%0d chains fail", errors);
    end else begin
      $display("SCAN SHIFT PASS %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
