// Four-state check of sbuf_top after the shortest resets from power-up, in either order.
`timescale 1ns / 1ps
module sbuf_reset_tb;
  import sbuf_tb_pkg::*;

  localparam int SETTLE_CYCLES = 8;      // from each release to the first check, in cycles of its clock
  localparam int IDLE_CYCLES = 300;
  localparam int DRAIN_CYCLES = 300;
  localparam int CELLS_PER_PORT = 3;
  localparam int RING_TIMEOUT = 500;     // ring cycles
  localparam int RING_RESET_CYCLES = 3;  // ring_clk cycles from the reset input to the logic
  localparam logic [31:0] POWERED_DATA = 32'hDEAD_BEEF;

  // CLOCKS
  logic core_clk = 0;
  logic ring_clk = 0;
  longint cycle = 0;

  initial forever #(0.444) core_clk = ~core_clk;

  // The ring clock starts at an offset unrelated to the core period.
  initial begin
    #(1.3173);
    forever #(2.5) ring_clk = ~ring_clk;
  end

  always @(posedge core_clk)
    cycle++;

  `include "sbuf_tb_dut.svh"

  // RUN OPTIONS
  // +order=core_first  both inputs low from time 0, each released after its minimum
  // +order=ring_first  both low from time 0, core_rst_n released once the ring logic is out of reset
  // +order=core_late   core_rst_n high at power-up and held low for its minimum from the ring release
  // +powered_node=N    on the RTL, the front end powers up holding a write of node N's scratch register
  string order = "core_first";
  int powered_node = -1;

  // UNKNOWN OUTPUTS
  // Sampled at the falling edge of each output's clock. Data buses count
  // only with their valid, and scan_out is left out, because its chains
  // exist only in the layout.
  bit core_checked = 0;
  bit ring_checked = 0;
  int unknowns = 0;
  int errors = 0;
  int unknown_samples [string];
  realtime unknown_first [string];
  realtime unknown_last [string];

  function automatic void unknown(string name, string value);
    unknowns++;
    if (!unknown_samples.exists(name)) begin
      unknown_samples[name] = 0;
      unknown_first[name] = $realtime;
    end
    unknown_samples[name]++;
    unknown_last[name] = $realtime;
    if (unknowns <= 20)
      $display("%0.3f ns, core cycle %0d: %s is %s", $realtime, cycle, name, value);
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("FAIL  %s", text);
  endfunction

  always @(negedge core_clk) begin
    if (core_checked) begin
      for (int p = 0; p < PORTS; p++) begin
        if ($isunknown(ingress_credit[p]))
          unknown($sformatf("ingress%0d_credit", p), $sformatf("%b", ingress_credit[p]));
        if ($isunknown(egress_valid[p]))
          unknown($sformatf("egress%0d_valid", p), $sformatf("%b", egress_valid[p]));
        if ($isunknown(egress_first[p]))
          unknown($sformatf("egress%0d_first", p), $sformatf("%b", egress_first[p]));
        if (egress_valid[p] === 1'b1 && $isunknown(egress_data[p]))
          unknown($sformatf("egress%0d_data", p), $sformatf("%h", egress_data[p]));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      if ($isunknown(ring_out_ready))
        unknown("ring_out_ready", $sformatf("%b", ring_out_ready));
      if ($isunknown(ring_out_valid))
        unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        unknown("ring_out_data", $sformatf("%h", ring_out_data));
    end
  end

  // TRAFFIC COUNTS
  int credits_in [PORTS] = '{default: 0};
  int cells_sent = 0;
  int cells_delivered = 0;
  int ring_accesses_made = 0;
  int ring_accepted = 0;
  int ring_responses = 0;
  bit ring_stuck = 0;
  int ring_skipped = 0;
  logic [31:0] ring_read_data;

  always @(negedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (ingress_credit[p] === 1'b1)
        credits_in[p]++;
      if (egress_valid[p] === 1'b1 && egress_first[p] === 1'b1)
        cells_delivered++;
    end
  end

  // An access is taken at the rising edge that sees it offered with ready
  // high, and each answer must follow one.
  always @(posedge ring_clk) begin
    if (ring_in_valid === 1'b1 && ring_out_ready === 1'b1)
      ring_accepted++;
  end

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_responses++;
      ring_read_data = ring_out_data;
      if (ring_responses > ring_accepted)
        fail($sformatf("ring_out_valid at %0.1f ns without an offered access (data %h)", $realtime, ring_out_data));
    end
  end

`ifndef GATE_LEVEL
  // POWERED-UP ACCESS
  // The front end's request flop and its access registers power up holding
  // a write, which the resets must clear before the ring master sees it.
  // Each access the ring master starts shows as one cycle of reg_request
  // (the top's registers) or node_out_valid (round the ring), and each
  // must match an access taken at the ring ports.
  bit core_running = 0;
  int performed = 0;

  initial begin
    if ($value$plusargs("powered_node=%d", powered_node)) begin
      force dut.u_ring_front.request = 1'b1;
      force dut.u_ring_front.access_write = 1'b1;
      force dut.u_ring_front.access_addr = {4'(powered_node), scratch_register(powered_node)};
      force dut.u_ring_front.access_data = POWERED_DATA;
      #(0.1);
      release dut.u_ring_front.request;
      release dut.u_ring_front.access_write;
      release dut.u_ring_front.access_addr;
      release dut.u_ring_front.access_data;
    end
  end

  always @(posedge core_clk) begin
    if (core_running && (dut.u_ring_master.reg_request === 1'b1 || dut.u_ring_master.node_out_valid === 1'b1)) begin
      if (performed < ring_accepted)
        performed++;
      else
        fail($sformatf("ring master performs a %s of node %0d register 0x%03x (data %h) at %0.1f ns, not offered at the ring ports",
                       dut.u_ring_master.node_out_write ? "write" : "read", dut.u_ring_master.node_out_addr[13:10],
                       dut.u_ring_master.node_out_addr[9:0], dut.u_ring_master.node_out_data, $realtime));
    end
  end
`endif

  function automatic logic [9:0] scratch_register(int node);
    return node == TOP_NODE ? 10'(REG_TOP_SCRATCH) : 10'(REG_SCRATCH);
  endfunction

  // DRIVERS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic send_cell(int port, int dest, int id);
    for (int beat = 0; beat < 4; beat++) begin
      @(negedge core_clk);
      ingress_valid[port] = 1;
      ingress_first[port] = beat == 0;
      ingress_dest[port] = beat == 0 ? 3'(dest) : 3'd0;
      ingress_data[port] = beat_data(id, beat);
    end
    @(negedge core_clk);
    ingress_valid[port] = 0;
    ingress_first[port] = 0;
    ingress_data[port] = '0;
    cells_sent++;
  endtask

  // ring_out_ready is a ring_clk register, so its level at the falling
  // edge is what the next rising edge sees. Once an access has gone
  // unanswered the rest are skipped, because each would only wait out its
  // own time-out.
  task automatic ring_access(bit write, int node, int register, logic [31:0] data, output logic [31:0] read_data);
    int answered;
    int waited;

    read_data = 'x;
    if (ring_stuck) begin
      ring_skipped++;
      return;
    end
    answered = ring_responses;
    ring_accesses_made++;
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_write = write;
    ring_in_addr = {4'(node), 10'(register)};
    ring_in_data = data;
    waited = 0;
    while (ring_out_ready !== 1'b1 && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_write = 0;
    ring_in_addr = '0;
    ring_in_data = '0;
    while (ring_responses == answered && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_responses == answered) begin
      fail($sformatf("ring %s of node %0d register 0x%03x not answered", write ? "write" : "read", node, register));
      ring_stuck = 1;
    end
    read_data = ring_read_data;
  endtask

  task automatic ring_read(int node, int register, logic [31:0] expected, string when = "");
    logic [31:0] data;
    ring_access(0, node, register, '0, data);
    if (!ring_stuck && data !== expected)
      fail($sformatf("node %0d register 0x%03x reads %h%s, expected %h", node, register, data, when, expected));
  endtask

  task automatic ring_write(int node, int register, logic [31:0] data);
    logic [31:0] ignored;
    ring_access(1, node, register, data, ignored);
  endtask

  // Every scratch register is 0 after a core reset (mitre-sbuf interface, registers 0x007 and 0x041).
  task automatic read_scratch_registers(string when);
    for (int node = 0; node < PORTS; node++)
      ring_read(node, REG_SCRATCH, '0, when);
    ring_read(TOP_NODE, REG_TOP_SCRATCH, '0, when);
  endtask

  task automatic give_egress_credits();
    for (int credit = 0; credit < EGRESS_CREDITS; credit++) begin
      @(negedge core_clk);
      for (int p = 0; p < PORTS; p++)
        egress_credit[p] = 1;
      @(negedge core_clk);
      for (int p = 0; p < PORTS; p++)
        egress_credit[p] = 0;
    end
  endtask

  task automatic send_cells();
    for (int p = 0; p < PORTS; p++) begin
      if (credits_in[p] < CELLS_PER_PORT)
        fail($sformatf("port %0d holds %0d ingress credits after the idle stretch", p, credits_in[p]));
      fork
        automatic int port = p;
        for (int n = 0; n < CELLS_PER_PORT; n++)
          send_cell(port, (port + n + 1) % PORTS, port * CELLS_PER_PORT + n);
      join_none
    end
    wait fork;
  endtask

  task automatic ring_accesses();
    ring_read(TOP_NODE, REG_IDENTITY, TOP_IDENTITY);
    ring_write(TOP_NODE, REG_TOP_SCRATCH, 32'hA5C3_0F01);
    ring_read(TOP_NODE, REG_TOP_SCRATCH, 32'hA5C3_0F01);
    ring_read(3, REG_IDENTITY, SLICE_IDENTITY + 3);
    ring_write(6, REG_SCRATCH, 32'h0000_5B06);
    ring_read(6, REG_SCRATCH, 32'h0000_5B06);
  endtask

  // RESETS
  // Each domain is checked from a settling time after its own first release.
  task automatic release_core();
    core_rst_n = 1;
    $display("core_rst_n released at %0.3f ns", $realtime);
    fork
      begin
`ifndef GATE_LEVEL
        wait_cycles(RESET_CYCLES);
        core_running = 1;
        wait_cycles(SETTLE_CYCLES);
`else
        wait_cycles(RESET_CYCLES + SETTLE_CYCLES);
`endif
        if (!core_checked)
          $display("core outputs checked from cycle %0d", cycle);
        core_checked = 1;
      end
    join_none
  endtask

  task automatic release_ring();
    ring_rst_n = 1;
    $display("ring_rst_n released at %0.3f ns", $realtime);
    fork
      begin
        repeat (RING_RESET_CYCLES + SETTLE_CYCLES) @(negedge ring_clk);
        if (!ring_checked)
          $display("ring outputs checked from %0.3f ns", $realtime);
        ring_checked = 1;
      end
    join_none
  endtask

  task automatic power_up_resets();
    case (order)
      "core_first": begin
        core_rst_n = 0;
        ring_rst_n = 0;
        fork
          begin
            repeat (CORE_RESET_MIN) @(negedge core_clk);
            release_core();
          end
          begin
            repeat (RING_RESET_MIN) @(negedge ring_clk);
            release_ring();
          end
        join
      end
      "ring_first": begin
        core_rst_n = 0;
        ring_rst_n = 0;
        repeat (RING_RESET_MIN) @(negedge ring_clk);
        release_ring();
        repeat (RING_RESET_CYCLES + 1) @(negedge ring_clk);
        release_core();
      end
      "core_late": begin
        core_rst_n = 1;
        ring_rst_n = 0;
        repeat (RING_RESET_MIN) @(negedge ring_clk);
        release_ring();
        core_rst_n = 0;
        repeat (CORE_RESET_MIN) @(negedge core_clk);
        release_core();
      end
      default: $fatal(1, "unknown +order=%s", order);
    endcase
  endtask

  task automatic core_reset();
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (CORE_RESET_MIN) @(negedge core_clk);
    release_core();
    wait_cycles(RESET_CYCLES + SETTLE_CYCLES);
  endtask

  task automatic ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (RING_RESET_MIN) @(negedge ring_clk);
    release_ring();
    repeat (RING_RESET_CYCLES + SETTLE_CYCLES) @(negedge ring_clk);
  endtask

  // RUN
  initial begin
    void'($value$plusargs("order=%s", order));
    void'($value$plusargs("powered_node=%d", powered_node));
    $display("reset order %s%s", order,
             powered_node >= 0 ? $sformatf(", front end powered up with a write of node %0d", powered_node) : "");
    ring_in_valid = 0;
    ring_in_write = 0;
    ring_in_addr = '0;
    ring_in_data = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    for (int p = 0; p < PORTS; p++) begin
      ingress_valid[p] = 0;
      ingress_first[p] = 0;
      ingress_dest[p] = 0;
      ingress_data[p] = '0;
      egress_credit[p] = 0;
    end

    power_up_resets();
    wait (core_checked && ring_checked);

    wait_cycles(IDLE_CYCLES);
    read_scratch_registers(" after the power-up resets");
    fork
      give_egress_credits();
      send_cells();
      ring_accesses();
    join
    wait_cycles(DRAIN_CYCLES);

    // A core reset alone clears the scratch registers written above, and
    // a ring reset alone leaves the registers reachable.
    core_reset();
    read_scratch_registers(" after a core reset");
    ring_reset();
    ring_read(TOP_NODE, REG_IDENTITY, TOP_IDENTITY, " after a ring reset");

    if (cells_delivered != cells_sent)
      fail($sformatf("%0d cells delivered of %0d sent", cells_delivered, cells_sent));
    if (ring_responses != ring_accesses_made)
      fail($sformatf("%0d ring responses to %0d accesses", ring_responses, ring_accesses_made));
    if (ring_skipped)
      fail($sformatf("%0d ring accesses skipped after one went unanswered", ring_skipped));
    foreach (unknown_samples[name])
      fail($sformatf("%s unknown in %0d samples, from %0.1f to %0.1f ns", name, unknown_samples[name],
                     unknown_first[name], unknown_last[name]));
    if (unknowns)
      fail($sformatf("%0d samples of unknown control outputs", unknowns));
    $display("%0d core cycles, %0d cells sent and %0d delivered, %0d ring accesses answered", cycle, cells_sent,
             cells_delivered, ring_responses);
    if (errors) begin
      $display("RESET RUN FAIL");
      $error("%0d failures", errors);
    end else begin
      $display("RESET RUN PASS");
    end
    $finish;
  end

endmodule
