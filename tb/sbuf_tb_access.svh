  // REGISTER ACCESSES ACROSS CORE RESETS
  // A core reset falls at every core cycle from before a ring access reaches the core side until after its
  // acknowledge has fallen, once held for the shortest time allowed and once for 24 cycles, which outlasts the
  // front end's handshake. A second access is offered while the first is still outstanding, so it goes in at the
  // first ring cycle that ring_out_ready allows.
  localparam int ACCESS_KINDS = 3;
  localparam int ACCESS_LEAD = 12;               // core cycles the reset may fall ahead of the first access
  localparam int ACCESS_TAIL = 12;               // core cycles the reset may fall after the first answer
  localparam int ACCESS_SETUP = 4;               // ring cycles from planning a pair to offering it
  localparam int ACCESS_LIMIT = 200;             // ring cycles an access may wait to be taken or answered
  localparam int ACCESS_LENGTHS [2] = '{CORE_RESET_MIN, 24};

  int access_node [2][ACCESS_KINDS] = '{'{7, TOP_NODE, 3}, '{TOP_NODE, 0, 7}};
  bit access_write [ACCESS_KINDS] = '{0, 0, 1};
  string access_name [ACCESS_KINDS] = '{"slice 7 identity read", "top identity read", "slice 3 scratch write"};

  real ring_answer_time = 0;
  bit cut_done;
  real cut_fall;
  real cut_rise;
  int access_pairs = 0;

  // OUTCOMES BY KIND AND RESET LENGTH
  int answered_before [ACCESS_KINDS][2];         // answered before the reset fell
  int answered_across [ACCESS_KINDS][2];         // answered from an acknowledge raised before the reset acted
  int answered_after [ACCESS_KINDS][2];          // answered after the access was run again
  int scratch_kept [2];                          // the written value read back after the reset
  int scratch_again [2];                         // kept, although answered across the reset
  string again_offsets [2];

  always @(negedge ring_clk)
    if (ring_out_valid === 1'b1)
      ring_answer_time = $realtime;

  function automatic logic [31:0] identity_of(int node);
    return node == TOP_NODE ? TOP_IDENTITY : SLICE_IDENTITY + node;
  endfunction

  // Stops the run at once, because a ring that no longer answers would time out every later check.
  function automatic void ring_hung(string text);
    fail(text);
    report_model();
    $display("BENCH FAIL ring hang");
    $finish;
  endfunction

  // Drives an access from the next falling ring edge until the front end takes it, and returns just before
  // the rising edge that takes it. The inputs stay driven, so that the caller can offer the next access at once.
  task automatic offer_held(bit write, int node, int register, logic [31:0] data);
    int waited = 0;
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_write = write;
    ring_in_addr = ring_address(node, register);
    ring_in_data = data;
    forever begin
      #(2.0);
      if (ring_out_ready === 1'b1)
        break;
      @(negedge ring_clk);
      waited++;
      if (waited > ACCESS_LIMIT)
        ring_hung($sformatf("ring access to node %0d register 0x%03x not taken within %0d ring cycles at %0.3f ns (%s)",
                            node, register, ACCESS_LIMIT, $realtime,
                            !ring_busy ? "ring idle" : ring_responses == ring_accept_count ? "the access before it never answered"
                                                                                           : "the access before it answered"));
    end
    ring_busy = 1;
    ring_accesses++;
    ring_accept_count = ring_responses;
    ring_accept_time = $realtime + 0.5;
    ring_accept_cycle = cycle;
  endtask

  task automatic offer_end();
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_write = 0;
    ring_in_addr = '0;
    ring_in_data = '0;
  endtask

  // Returns at the falling ring edge that sees the answer.
  task automatic answer_wait(bit write, int node, int register, output logic [31:0] data);
    int waited = 0;
    while (ring_responses == ring_accept_count) begin
      @(negedge ring_clk);
      waited++;
      if (waited > ACCESS_LIMIT)
        ring_hung($sformatf("ring access to node %0d register 0x%03x taken at %0.3f ns not answered within %0d ring cycles",
                            node, register, ring_accept_time, ACCESS_LIMIT));
    end
    ring_busy = 0;
    data = ring_response;
    if (ring_responses > ring_accept_count + 1)
      fail($sformatf("ring access to node %0d register 0x%03x answered %0d times", node, register,
                     ring_responses - ring_accept_count));
    if (write && data !== 32'd0)
      fail($sformatf("ring write to node %0d register 0x%03x returned 0x%08x, not 0", node, register, data));
  endtask

  // The reset input falls at the first falling core_clk edge from the given time on, and is held low for exactly
  // length cycles.
  task automatic cut_core(real fall_at, int length);
    do
      @(negedge core_clk);
    while ($realtime < fall_at - 0.01);
    core_rst_n = 0;
    cut_fall = $realtime;
    repeat (length) @(negedge core_clk);
    core_rst_n = 1;
    cut_rise = $realtime;
    cut_done = 1;
  endtask

  // One pair of accesses, with a core reset falling offset core cycles after the ring edge planned to take the
  // first, or with none. Starts and returns at a falling ring edge, and gives the core cycles from the first
  // access taken to its answer.
  task automatic access_pair(int kind, int offset, int length_index, bit cut, int serial, output int answer_cycles);
    int first_node = access_node[0][kind];
    int second_node = access_node[1][kind];
    bit write = access_write[kind];
    int first_register = write ? REG_SCRATCH : REG_IDENTITY;
    int length = ACCESS_LENGTHS[length_index];
    logic [31:0] value = write ? 32'hC500_0000 + serial : identity_of(first_node);
    logic [31:0] answer = write ? 32'h0 : value;
    logic [31:0] first_data;
    logic [31:0] second_data;
    logic [31:0] scratch;
    real planned;
    real first_taken;
    real second_taken;
    real first_answer;
    int first_count;
    int first_answers;
    bit across;
    string what;

    planned = $realtime + 5.0 * ACCESS_SETUP + 2.5;
    cut_done = !cut;
    cut_fall = -1.0;
    cut_rise = -1.0;
    if (cut)
      fork
        cut_core(planned + real'(offset) * period_ns, length);
      join_none
    repeat (ACCESS_SETUP - 1) @(negedge ring_clk);
    offer_held(write, first_node, first_register, write ? value : 32'h0);
    first_taken = ring_accept_time;
    first_count = ring_accept_count;
    if (first_taken > planned + 0.1 && (!cut || cut_fall < 0.0 || cut_fall > planned))
      fail($sformatf("bench fault: ring_out_ready low at the edge planned for the %s at %0.3f ns", access_name[kind],
                     planned));

    // the second access waits at the ports while the first runs
    offer_held(0, second_node, REG_IDENTITY, 32'h0);
    second_taken = ring_accept_time;
    first_answers = ring_accept_count - first_count;
    first_data = ring_response;
    first_answer = ring_answer_time;
    offer_end();
    answer_wait(0, second_node, REG_IDENTITY, second_data);
    while (!cut_done)
      @(negedge ring_clk);
    answer_cycles = int'((first_answer - first_taken) / period_ns);
    access_pairs++;

    what = cut ? $sformatf("%s with a core reset of %0d cycles at offset %0d", access_name[kind], length, offset)
               : access_name[kind];
    if (first_answers == 0)
      fail($sformatf("%s: the second access was taken at %0.3f ns before the first was answered", what, second_taken));
    else if (first_answers > 1)
      fail($sformatf("%s: the first access was answered %0d times", what, first_answers));
    else if (first_data !== answer)
      fail($sformatf("%s: the first access returned 0x%08x, expected 0x%08x", what, first_data, answer));
    if (second_data === answer && answer !== identity_of(second_node))
      fail($sformatf("%s: the second access (node %0d identity) returned the first access's answer 0x%08x", what,
                     second_node, second_data));
    else if (second_data !== identity_of(second_node))
      fail($sformatf("%s: the second access (node %0d identity) returned 0x%08x", what, second_node, second_data));
    if (write) begin
      ring_offer(0, first_node, REG_SCRATCH, 32'h0);
      answer_wait(0, first_node, REG_SCRATCH, scratch);
      if (scratch !== value && scratch !== 32'h0)
        fail($sformatf("%s: scratch reads 0x%08x after a write of 0x%08x", what, scratch, value));
      else if (scratch !== value && (!cut || first_taken > cut_rise))
        fail($sformatf("%s: scratch reads 0 after a write taken at %0.3f ns", what, first_taken));
    end
    if (!cut)
      return;

    // An acknowledge raised once the logic has left reset reaches ring_out_valid at least two ring cycles later.
    across = first_answer >= cut_fall && first_answer < cut_rise + RESET_CYCLES * period_ns + 10.0;
    if (first_answer < cut_fall)
      answered_before[kind][length_index]++;
    else if (across)
      answered_across[kind][length_index]++;
    else
      answered_after[kind][length_index]++;
    if (write && scratch === value) begin
      scratch_kept[length_index]++;
      if (across) begin
        scratch_again[length_index]++;
        again_offsets[length_index] = {again_offsets[length_index], $sformatf(" %0d", offset)};
      end
    end
    if (trace)
      $display("%s: taken %0.3f, answered %0.3f, second taken %0.3f, reset %0.3f to %0.3f ns", what, first_taken,
               first_answer, second_taken, cut_fall, cut_rise);
  endtask

  task automatic run_access_reset();
    int last_offset [ACCESS_KINDS];
    int answer_cycles;
    int serial = 0;
    int offsets = 0;
    watchdog_cycles = cycle + 100000;
    traffic = TRAFFIC_RANDOM;
    load_percent = 10;
    wait_slots(20);
    @(negedge ring_clk);

    // undisturbed pairs set the end of each sweep
    for (int kind = 0; kind < ACCESS_KINDS; kind++) begin
      last_offset[kind] = 0;
      repeat (3) begin
        access_pair(kind, 0, 0, 0, serial++, answer_cycles);
        if (answer_cycles + ACCESS_TAIL > last_offset[kind])
          last_offset[kind] = answer_cycles + ACCESS_TAIL;
      end
    end

    for (int kind = 0; kind < ACCESS_KINDS; kind++)
      foreach (ACCESS_LENGTHS[length_index]) begin
        for (int offset = -ACCESS_LEAD; offset <= last_offset[kind]; offset++)
          access_pair(kind, offset, length_index, 1, serial++, answer_cycles);
        offsets += ACCESS_LEAD + last_offset[kind] + 1;
        $display("%s, reset of %0d cycles at offsets -%0d to %0d: first access answered before the reset %0d, across it %0d, after a restart %0d",
                 access_name[kind], ACCESS_LENGTHS[length_index], ACCESS_LEAD, last_offset[kind],
                 answered_before[kind][length_index], answered_across[kind][length_index],
                 answered_after[kind][length_index]);
        if (access_write[kind])
          $display("%s, reset of %0d cycles: the value read back %0d times, %0d of them after an answer across the reset (offsets%s)",
                   access_name[kind], ACCESS_LENGTHS[length_index], scratch_kept[length_index],
                   scratch_again[length_index], again_offsets[length_index]);
      end
    $display("access_reset: %0d offsets over %0d accesses by %0d reset lengths (%0d and %0d cycles), %0d resets, %0d pairs",
             offsets / $size(ACCESS_LENGTHS), ACCESS_KINDS, $size(ACCESS_LENGTHS), ACCESS_LENGTHS[0], ACCESS_LENGTHS[1],
             offsets, access_pairs);
    drain(200);
  endtask
