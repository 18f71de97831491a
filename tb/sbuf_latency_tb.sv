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
    // verilator lint_off ZERODLY
    forever #(period_ns / 2.0) core_clk = ~core_clk;
    // verilator lint_on ZERODLY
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
    int worst;
    longint start;
    worst = 0;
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
    phase = 4 * LATENCY_SLOTS + 6 - int'(first_out[0] - start);
    if (phase < 0 || phase > 3) begin
      $display("ERROR: the lone cell took %0d cycles to the egress", first_out[0] - start);
      $display("LATENCY FAIL");
      $finish;
    end

    // worst alignment: port 0 in the first cycle of a slot, ports 1 to 7 in its last cycle
    wait_cycles(8 - (int'(cycle + 1 - start + longint'(phase)) & 3));
    pick_seen.delete();
    tracking = 1;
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
    tracking = 0;

    // stages of the batch, from the specification's pipeline table
    zero = capture[100];
    check_stage("port register, port 0 first beat", 0, 0, first_seen[PORT0_REGISTER], last_seen[PORT0_REGISTER]);
    check_stage("port register, port 7 first beat", 3, 3, first_seen[PORT7_REGISTER], last_seen[PORT7_REGISTER]);
    check_stage("arrival out register, port 7", 4, 4, first_seen[ARRIVAL_OUT], last_seen[ARRIVAL_OUT]);
    check_stage("arrival in the top, port 7", 5, 5, first_seen[ARRIVAL_IN], last_seen[ARRIVAL_IN]);
    check_stage("batch register complete", 6, 6, first_seen[BATCH_FULL], last_seen[BATCH_FULL]);
    check_stage("stamp register", 7, 7, first_seen[STAMP], last_seen[STAMP]);
    check_stage("query out register, pairs 0 to 3", 8, 11, first_seen[QUERY_OUT], last_seen[QUERY_OUT]);
    check_stage("query in register, slice 0", 9, 12, first_seen[QUERY_IN], last_seen[QUERY_IN]);
    check_stage("answers in the top, merge", 12, 15, first_seen[MERGE], last_seen[MERGE]);
    check_stage("pick", 13, 16, first_seen[PICK], last_seen[PICK]);
    check_stage("pick out register", 14, 17, first_seen[PICK_OUT], last_seen[PICK_OUT]);
    check_stage("pick in the bank's slice, port 0", 15, 15, cycle_of(pick_seen, 0), cycle_of(pick_seen, 0));
    check_stage("pick in the bank's slice, port 7", 18, 18, cycle_of(pick_seen, 7), cycle_of(pick_seen, 7));
    check_stage("address out register", 16, 19, first_seen[ADDRESS_OUT], last_seen[ADDRESS_OUT]);
    check_stage("addresses in the top", 17, 20, first_seen[ADDRESS_IN], last_seen[ADDRESS_IN]);
    check_stage("descriptor out register", 18, 21, first_seen[DESCRIPTOR_OUT], last_seen[DESCRIPTOR_OUT]);
    check_stage("descriptor appended, output 0", 19, 19, first_seen[APPEND0], last_seen[APPEND0]);
    check_stage("descriptor appended, output 7", 22, 22, first_seen[APPEND7], last_seen[APPEND7]);
    check_stage("staging read address, port 0 beats 0 to 3", 14, 17, first_seen[STAGE_READ], last_seen[STAGE_READ]);
    check_stage("write bus out register, port 0 beat 0", 16, 16, first_seen[BUS_OUT], last_seen[BUS_OUT]);
    check_stage("write bus register in the top, port 0 beat 0", 17, 17, first_seen[BUS_TOP], last_seen[BUS_TOP]);
    check_stage("write bus in register, port 0 beat 0", 18, 18, cycle_of(bus_register, 100), cycle_of(bus_register, 100));
    check_stage("bank write register, port 0 beat 0", 19, 19, cycle_of(bank_register, 100), cycle_of(bank_register, 100));

    // A macro captures at the end of its cycle, so the edge that writes counts one more.
    for (int id = 100; id < 108; id++) begin
      if (!first_write.exists(id)) begin
        $display("ERROR: no payload write seen for the cell of port %0d", id - 100);
        errors++;
      end else begin
        int latency;
        latency = $rtoi((first_write[id] - capture[id]) / period_ns + 0.5);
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

  // STAGE TRACE
  // Every stage is sampled in the middle of the cycle, and its cycle is counted from the one in which port 0's
  // first beat is in its port register.
  typedef enum {PORT0_REGISTER, PORT7_REGISTER, ARRIVAL_OUT, ARRIVAL_IN, BATCH_FULL, STAMP, QUERY_OUT, QUERY_IN, MERGE,
                PICK, PICK_OUT, ADDRESS_OUT, ADDRESS_IN, DESCRIPTOR_OUT, APPEND0, APPEND7, STAGE_READ, BUS_OUT, BUS_TOP,
                STAGES} stage_t;

  bit tracking = 0;
  real zero;
  int first_seen [STAGES];
  int last_seen [STAGES];
  bit seen_now [STAGES];

  initial
    foreach (first_seen[k]) begin
      first_seen[k] = -1;
      last_seen[k] = -1;
    end

  always @(negedge core_clk) begin
    if (tracking && capture.exists(100)) begin
      int now;
      now = $rtoi(($realtime - capture[100]) / period_ns);
      seen_now[PORT0_REGISTER] = dut.u_slice0.u_ingress.beat_valid === 1'b1 && dut.u_slice0.u_ingress.beat_first === 1'b1;
      seen_now[PORT7_REGISTER] = dut.u_slice7.u_ingress.beat_valid === 1'b1 && dut.u_slice7.u_ingress.beat_first === 1'b1;
      seen_now[ARRIVAL_OUT] = dut.u_slice7.spine_arrival_valid === 1'b1;
      seen_now[ARRIVAL_IN] = dut.u_stamper.arrival_valid_q[7] === 1'b1;
      seen_now[BATCH_FULL] = dut.u_stamper.batch_valid === 8'hFF;
      seen_now[STAMP] = dut.u_stamper.stamp_valid === 8'hFF;
      seen_now[QUERY_OUT] = dut.u_stamper.query_valid === 2'b11;
      seen_now[QUERY_IN] = dut.u_slice0.u_resv.query_valid === 2'b11;
      seen_now[MERGE] = dut.u_placer.stage_valid[12] === 2'b11;
      seen_now[PICK] = dut.u_placer.stage_valid[13] === 2'b11;
      seen_now[PICK_OUT] = dut.pick_valid === 2'b11;
      seen_now[ADDRESS_OUT] = |dut.addr_valid === 1'b1;
      seen_now[ADDRESS_IN] = |dut.u_addr_merge.addr_valid_q === 1'b1;
      seen_now[DESCRIPTOR_OUT] = dut.desc_valid[0] === 2'b11;
      seen_now[APPEND0] = dut.u_slice0.u_descq.append[0] === 1'b1;
      seen_now[APPEND7] = dut.u_slice7.u_descq.append[1] === 1'b1;
      seen_now[STAGE_READ] = dut.u_slice0.u_ingress.stage_read === 1'b1;
      seen_now[BUS_OUT] = first_beat(dut.wbus[0]) && beat_id(dut.wbus[0]) == 100;
      seen_now[BUS_TOP] = first_beat(dut.wbus_near[0]) && beat_id(dut.wbus_near[0]) == 100;
      for (int k = 0; k < STAGES; k++)
        if (seen_now[k] && now >= 0 && now < 40) begin
          if (first_seen[k] < 0)
            first_seen[k] = now;
          if (last_seen[k] < 0 || last_seen[k] == now - 1)
            last_seen[k] = now;
        end
    end
  end

  function automatic int cycle_of(real times [int], int key);
    if (!times.exists(key))
      return -1;
    return $rtoi((times[key] - zero) / period_ns);
  endfunction

  function automatic void check_stage(string name, int from, int to, int first, int last);
    string cycles = first < 0 ? "not seen" : first == last ? $sformatf("%0d", first) : $sformatf("%0d to %0d", first, last);
    string expected = from == to ? $sformatf("%0d", from) : $sformatf("%0d to %0d", from, to);
    $display("STAGE %-44s cycle %-10s specification %s", name, cycles, expected);
    if (first != from || last != to) begin
      $display("ERROR: %s in cycle %s, the specification's pipeline table gives %s", name, cycles, expected);
      errors++;
    end
  endfunction

endmodule
