// Bank fill unit: counts the cells of every bank and marks the banks at or below the mean.
module sbuf_fill
  import sbuf_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic                           core_clk,
  input  logic                           core_rst,

  // PICK OUT REGISTER
  input  logic [1:0]                     pick_valid,
  input  logic [1:0][BANK_W-1:0]         pick_bank,

  // READ REQUESTS OF THE OUTPUTS
  input  logic [PORTS-1:0]               rreq_valid,
  input  logic [PORTS-1:0][BANK_W-1:0]   rreq_bank,

  output logic [PORTS*BANKS-1:0]         preferred
);

  localparam int BANK_COUNT = PORTS * BANKS;
  localparam int FILL_W = $clog2(CELLS_PER_BANK + 1);
  localparam int TOTAL_W = $clog2(BANK_COUNT * CELLS_PER_BANK + 1);
  localparam int SCALED_W = FILL_W + $clog2(BANK_COUNT + 1);
  localparam int MOVE_W = $clog2(PORTS + 1);

  // INPUT REGISTERS
  logic [1:0]                    pick_valid_q;
  logic [1:0][BANK_W-1:0]        pick_bank_q;
  logic [PORTS-1:0]              rreq_valid_q;
  logic [PORTS-1:0][BANK_W-1:0]  rreq_bank_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pick_valid_q <= '0;
      rreq_valid_q <= '0;
    end else begin
      pick_valid_q <= pick_valid;
      rreq_valid_q <= rreq_valid;
    end
    pick_bank_q <= pick_bank;
    rreq_bank_q <= rreq_bank;
  end

  // MOVES BY BANK
  // A pair's picks go to two banks and a slot's reads to different banks, so each bank gains and
  // loses at most one cell a cycle.
  logic [BANK_COUNT-1:0]  filled;
  logic [BANK_COUNT-1:0]  emptied;
  logic [MOVE_W-1:0]      filled_cells;
  logic [MOVE_W-1:0]      emptied_cells;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      filled <= '0;
      emptied <= '0;
      filled_cells <= '0;
      emptied_cells <= '0;
    end else begin
      filled <= '0;
      emptied <= '0;
      filled_cells <= MOVE_W'(pick_valid_q[0]) + MOVE_W'(pick_valid_q[1]);
      emptied_cells <= MOVE_W'($countones(rreq_valid_q));
      for (int k = 0; k < 2; k++) begin
        if (pick_valid_q[k]) begin
          filled[pick_bank_q[k]] <= 1'b1;
        end
      end
      for (int o = 0; o < PORTS; o++) begin
        if (rreq_valid_q[o]) begin
          emptied[rreq_bank_q[o]] <= 1'b1;
        end
      end
    end
  end

  // COUNTS
  logic [BANK_COUNT-1:0][FILL_W-1:0]  fill;
  logic [TOTAL_W-1:0]                 stored;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fill <= '0;
      stored <= '0;
    end else begin
      for (int b = 0; b < BANK_COUNT; b++) begin
        if (filled[b] && !emptied[b]) begin
          fill[b] <= fill[b] + FILL_W'(1);
        end else if (emptied[b] && !filled[b]) begin
          fill[b] <= fill[b] - FILL_W'(1);
        end
      end
      stored <= stored + TOTAL_W'(filled_cells) - TOTAL_W'(emptied_cells);
    end
  end

  // PREFERENCE
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      preferred <= '1;
    end else begin
      for (int b = 0; b < BANK_COUNT; b++) begin
        preferred[b] <= SCALED_W'(fill[b]) * SCALED_W'(BANK_COUNT) <= SCALED_W'(stored);
      end
    end
  end

  // ASSERTIONS
`ifndef SYNTHESIS
  // Gate-level runs start every flip-flop at random, so the checks arm only after six clock edges with the reset high.
  logic [2:0] reset_edges;
  logic       armed;

  initial begin
    reset_edges = '0;
  end

  always @(posedge core_clk) begin
    if (!armed) begin
      reset_edges <= core_rst === 1'b1 ? reset_edges + 3'd1 : 3'd0;
    end
  end

  assign armed = reset_edges == 3'd6;

  // A bank's count follows its cells, so it never passes the bank's size or goes below zero.
  for (genvar b = 0; b < BANK_COUNT; b++) begin : count_checks
    count_in_range: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !armed)
      !(filled[b] && !emptied[b] && fill[b] == FILL_W'(CELLS_PER_BANK))
      && !(emptied[b] && !filled[b] && fill[b] == '0));
  end
`endif

endmodule
