package sbuf_tb_pkg;

  // SIZES FROM THE SPECIFICATION
  localparam int PORTS = 8;
  localparam int BANKS = 3;
  localparam int CELLS_PER_BANK = 128;
  localparam int BANK_COUNT = PORTS * BANKS;
  localparam int BUFFER_CELLS = PORTS * BANKS * CELLS_PER_BANK;
  localparam int LATENCY_SLOTS = 8;
  localparam int OUTPUT_CAP = 1024;
  localparam int ADMIT_BANKS = 22;
  localparam int FREE_THRESHOLD = 4;
  localparam int STAGE_CREDITS = 16;
  localparam int EGRESS_CREDITS = 8;
  localparam int HOLD_CELLS = 2;
  localparam int TOP_NODE = 8;
  localparam int SCAN_CHAINS = 36;

  // A bank drop needs more than PORTS*BANKS - ADMIT_BANKS banks below the threshold, each holding at
  // least CELLS_PER_BANK - FREE_THRESHOLD + 1 cells. Below this many stored cells no bank drop is legal.
  localparam int BANK_DROP_CELLS = (PORTS * BANKS - ADMIT_BANKS + 1) * (CELLS_PER_BANK - FREE_THRESHOLD + 1);

  // BENCH MARGINS
  localparam longint RESET_GRACE = 8;    // cycles a port may still move after the reset pin falls
  localparam longint CREDIT_LAG = 3;     // cycles from a credit pulse to the first beat it surely allows
  localparam int RETURN_CYCLES = 24;     // latest credit return after a first beat, at line rate
  localparam longint FREE_LAG_SLOTS = 4; // slots between a read and its address counted as free again
  localparam longint FIRST_CREDIT_CYCLES = 8;
  localparam int RESET_CYCLES = 4;       // core_clk cycles from the reset input to the logic
  localparam real RING_RESET_NS = 17.5;  // three ring_clk cycles and the sampling edge
  localparam real READY_FALL_NS = 22.5;  // four ring_clk cycles and the sampling edge
  localparam int RING_RESET_MIN = 8;     // ring_clk cycles a reset input is held low
  localparam int CORE_RESET_MIN = 8;     // core_clk cycles a reset input is held low

  // REGISTERS
  localparam int REG_IDENTITY = 'h000;
  localparam int REG_RECEIVED = 'h001;
  localparam int REG_SENT = 'h002;
  localparam int REG_EGRESS_DROPS = 'h003;
  localparam int REG_FREE_ADDRESSES = 'h004;
  localparam logic [31:0] EMPTY_FREE_ADDRESSES = 32'h80808080 >> (8 * (4 - BANKS));  // 128 free in every bank, unused fields 0
  localparam int REG_QUEUE_DEPTH = 'h005;
  localparam int REG_CREDITS = 'h006;
  localparam int REG_SCRATCH = 'h007;
  localparam int REG_CAP_DROPS = 'h010;
  localparam int REG_BANK_DROPS = 'h020;
  localparam int REG_HELD = 'h030;
  localparam int REG_FREE_BANKS = 'h040;
  localparam int REG_TOP_SCRATCH = 'h041;
  localparam int REG_PLACEMENT_FAILURES = 'h042;
  localparam logic [31:0] SLICE_IDENTITY = 32'h5B0F0000;
  localparam logic [31:0] TOP_IDENTITY = 32'h5B0F0100;

  // DROP CAUSES
  typedef enum byte {KEPT, CAP_DROP, BANK_DROP, EITHER_DROP, EGRESS_DROP, VOID} cause_t;

  // Random numbers are drawn here rather than from the simulator, so that every simulator sees the same traffic.
  class sbuf_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    // uniform in 0 .. limit-1
    function int below(int limit);
      longint unsigned value = next();
      return int'((value >> 16) % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    // true with probability percent/100
    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // PAYLOAD
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  // Each beat carries the cell number in its top word, so that a cell can be named from any beat.
  function automatic logic [127:0] beat_data(int id, int beat);
    logic [63:0] noise = mix64({30'd0, beat[1:0], id[31:0]});
    return {id[31:0], 8'hC5, 6'd0, beat[1:0], ~id[15:0], noise};
  endfunction

  function automatic int beat_id(logic [127:0] data);
    return int'(data[127:96]);
  endfunction

endpackage
