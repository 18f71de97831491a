module sbuf_latency_tb;
  import sbuf_tb_pkg::*;
  import sbuf_probe_pkg::*;

  // CLOCKS
  real period_ns = 0.888;
  logic core_clk = 0;
  logic ring_clk = 0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(1.3173);
    forever #(2.5) ring_clk = ~ring_clk;
  end

  always @(posedge core_clk)
    cycle = cycle + 1;

  `include "sbuf_tb_dut.svh"

  // STATE
  int credits [PORTS];
  int errors = 0;
  longint first_out [PORTS];
  int next_id = 0;
  real capture [int];                    // edge that loads each cell's first beat into the port register
  int phase_of [int];

  always @(negedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (ingress_credit[p] === 1'b1)
        credits[p]++;
      if (egress_valid[p] === 1'b1 && egress_first[p] === 1'b1 && first_out[p] < 0)
        first_out[p] = cycle;
    end
  end

  // Drives one cell on port p from the next falling edge, so that its first beat is in the port register
  // in the cycle after. Cells of several ports go side by side through fork.
  task automatic send(int p, int dest, int id);
    if (credits[p] == 0) begin
      $display("ERROR: port %0d has no credit", p);
      errors++;
    end
    credits[p]--;
    for (int beat = 0; beat < 4; beat++) begin
      ingress_valid[p] = 1;
      ingress_first[p] = beat == 0;
      ingress_dest[p] = 3'(dest);
      ingress_data[p] = beat_data(id, beat);
      if (beat == 0)
        capture[id] = $realtime + period_ns / 2.0;
      @(negedge core_clk);
    end
    ingress_valid[p] = 0;
    ingress_first[p] = 0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  initial begin
    int phase;
    int worst = 0;
    longint start;
    core_rst_n = 0;
    ring_rst_n = 0;
    ring_in_valid = 0;
    ring_in_write = 0;
    ring_in_addr = '0;
    ring_in_data = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    foreach (credits[p]) begin
      credits[p] = 0;
      first_out[p] = -1;
      ingress_valid[p] = 0;
      ingress_first[p] = 0;
      ingress_dest[p] = 0;
      ingress_data[p] = '0;
      egress_credit[p] = 0;
    end
    wait_cycles(60);
    ring_rst_n = 1;
    wait_cycles(10);
    core_rst_n = 1;
    wait_cycles(40);
    foreach (credits[p])
      if (credits[p] != STAGE_CREDITS) begin
        $display("ERROR: port %0d holds %0d ingress credits after the reset", p, credits[p]);
        errors++;
      end
    for (int k = 0; k < EGRESS_CREDITS; k++) begin
      foreach (egress_credit[p])
        egress_credit[p] = 1;
      @(negedge core_clk);
    end
    foreach (egress_credit[p])
      egress_credit[p] = 0;

    // a lone cell gives the phase of the slot, since it leaves 37 cycles after a first beat in phase 0
    start = cycle + 1;
    send(0, 0, next_id++);
    wait_cycles(60);
    if (first_out[0] < 0) begin
      $display("ERROR: the lone cell never left");
      $display("LATENCY FAIL");
      $finish;
    end
    phase = 4 * LATENCY_SLOTS + 5 - int'(first_out[0] - start);
    if (phase < 0 || phase > 3) begin
      $display("ERROR: the lone cell took %0d cycles to the egress", first_out[0] - start);
      $display("LATENCY FAIL");
      $finish;
    end

    // worst alignment: port 0 in the first cycle of a slot, ports 1 to 7 in its last cycle
    wait_cycles(8 - (int'(cycle + 1 - start + phase) & 3));
    fork
      send(0, 0, 100);
      begin
        wait_cycles(3);
        fork
          send(1, 1, 101);
          send(2, 2, 102);
          send(3, 3, 103);
          send(4, 4, 104);
          send(5, 5, 105);
          send(6, 6, 106);
          send(7, 7, 107);
        join
      end
    join
    for (int id = 100; id < 108; id++)
      phase_of[id] = id == 100 ? 0 : 3;
    wait_cycles(60);

    for (int id = 100; id < 108; id++) begin
      if (!first_write.exists(id)) begin
        $display("ERROR: no payload write seen for the cell of port %0d", id - 100);
        errors++;
      end else begin
        int latency;
        latency = int'((first_write[id] - capture[id]) / period_ns + 0.5);
        $display("port %0d, first beat in phase %0d: first payload write captured %0d cycles after the port register",
                 id - 100, phase_of[id], latency);
        if (latency > worst)
          worst = latency;
      end
    end
    // no write can precede the batch's stamping in cycle 7
    $display("LATENCY %0d cycles at the worst alignment, limit 24", worst);
    if (worst < 8) begin
      $display("ERROR: a payload write %0d cycles after the port register cannot be this cell's", worst);
      errors++;
    end
    if (errors > 0 || worst > 24)
      $display("LATENCY FAIL");
    else
      $display("LATENCY PASS");
    $finish;
  end

endmodule
