// Four-state check that no control output of sbuf_top is unknown after the shortest resets.
`timescale 1ns / 1ps
module sbuf_reset_tb;
  import sbuf_tb_pkg::*;

  localparam int SETTLE_CYCLES = 8;      // from each release to the first check, in cycles of its clock
  localparam int IDLE_CYCLES = 300;
  localparam int DRAIN_CYCLES = 300;
  localparam int CELLS_PER_PORT = 3;
  localparam int RING_TIMEOUT = 500;     // ring cycles
  localparam int RING_RESET_CYCLES = 3;  // ring_clk cycles from the reset input to the logic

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

  // UNKNOWN CONTROL OUTPUTS
  // Sampled at the falling edge of each output's clock. The data buses are
  // left out, and so is scan_out, whose chains exist only in the layout.
  bit core_checked = 0;
  bit ring_checked = 0;
  int unknowns = 0;
  int errors = 0;

  function automatic void unknown(string name, logic value);
    unknowns++;
    if (unknowns <= 20)
      $display("%0.3f ns, core cycle %0d: %s is %b", $realtime, cycle, name, value);
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("FAIL  %s", text);
  endfunction

  always @(negedge core_clk) begin
    if (core_checked) begin
      for (int p = 0; p < PORTS; p++) begin
        if ($isunknown(ingress_credit[p]))
          unknown($sformatf("ingress%0d_credit", p), ingress_credit[p]);
        if ($isunknown(egress_valid[p]))
          unknown($sformatf("egress%0d_valid", p), egress_valid[p]);
        if ($isunknown(egress_first[p]))
          unknown($sformatf("egress%0d_first", p), egress_first[p]);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      if ($isunknown(ring_out_ready))
        unknown("ring_out_ready", ring_out_ready);
      if ($isunknown(ring_out_valid))
        unknown("ring_out_valid", ring_out_valid);
    end
  end

  // TRAFFIC COUNTS
  int credits_in [PORTS] = '{default: 0};
  int cells_sent = 0;
  int cells_delivered = 0;
  int ring_accesses_made = 0;
  int ring_responses = 0;
  logic [31:0] ring_read_data;

  always @(negedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (ingress_credit[p] === 1'b1)
        credits_in[p]++;
      if (egress_valid[p] === 1'b1 && egress_first[p] === 1'b1)
        cells_delivered++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_responses++;
      ring_read_data = ring_out_data;
    end
  end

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
  // edge is what the next rising edge sees.
  task automatic ring_access(bit write, int node, int register, logic [31:0] data, output logic [31:0] read_data);
    int answered;
    int waited;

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
    if (ring_responses == answered)
      fail($sformatf("ring %s of node %0d register 0x%03x not answered", write ? "write" : "read", node, register));
    read_data = ring_read_data;
  endtask

  task automatic ring_read(int node, int register, logic [31:0] expected);
    logic [31:0] data;
    ring_access(0, node, register, '0, data);
    if (data !== expected)
      fail($sformatf("node %0d register 0x%03x reads %h, expected %h", node, register, data, expected));
  endtask

  task automatic ring_write(int node, int register, logic [31:0] data);
    logic [31:0] ignored;
    ring_access(1, node, register, data, ignored);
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

  // RUN
  initial begin
    core_rst_n = 0;
    ring_rst_n = 0;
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

    // Both reset inputs are held low for the shortest time allowed.
    fork
      begin
        repeat (CORE_RESET_MIN) @(negedge core_clk);
        core_rst_n = 1;
        repeat (RESET_CYCLES + SETTLE_CYCLES) @(negedge core_clk);
        core_checked = 1;
        $display("core outputs checked from cycle %0d", cycle);
      end
      begin
        repeat (RING_RESET_MIN) @(negedge ring_clk);
        ring_rst_n = 1;
        repeat (RING_RESET_CYCLES + SETTLE_CYCLES) @(negedge ring_clk);
        ring_checked = 1;
        $display("ring outputs checked from %0.3f ns", $realtime);
      end
    join

    wait_cycles(IDLE_CYCLES);
    fork
      give_egress_credits();
      send_cells();
      ring_accesses();
    join
    wait_cycles(DRAIN_CYCLES);

    if (cells_delivered != cells_sent)
      fail($sformatf("%0d cells delivered of %0d sent", cells_delivered, cells_sent));
    if (ring_responses != ring_accesses_made)
      fail($sformatf("%0d ring responses to %0d accesses", ring_responses, ring_accesses_made));
    if (unknowns)
      fail($sformatf("%0d samples of unknown control outputs", unknowns));
    $display("%0d core cycles, %0d cells sent and %0d delivered, %0d ring accesses answered", cycle, cells_sent,
             cells_delivered, ring_responses);
    if (errors) begin
      $display("RESET CHECK FAIL");
      $error("%0d failures", errors);
    end else begin
      $display("RESET CHECK PASS");
    end
    $finish;
  end

endmodule
