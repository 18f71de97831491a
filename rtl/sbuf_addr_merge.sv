// Address merge: joins the popped addresses to their picks and broadcasts the descriptors.
module sbuf_addr_merge
  import sbuf_pkg::*;
#(
  localparam int COLUMNS = PORTS / 2
) (
  input  logic                           core_clk,
  input  logic                           core_rst,

  // PICK OUT REGISTER
  input  logic [1:0]                     pick_valid,
  input  logic [1:0][BANK_W-1:0]         pick_bank,
  input  logic [1:0][SLOT_W-1:0]         pick_slot,
  input  logic [1:0][PORT_W-1:0]         pick_dest,

  // SPINE, FROM EACH PARTITION
  input  logic [PORTS-1:0][1:0]          addr_valid,
  input  logic [PORTS-1:0][ADDR_W-1:0]   addr0,
  input  logic [PORTS-1:0][ADDR_W-1:0]   addr1,

  // DESCRIPTOR OUT REGISTER, ONE COPY PER COLUMN OF PARTITIONS
  output logic [COLUMNS-1:0][1:0]              desc_valid,
  output logic [COLUMNS-1:0][1:0][PORT_W-1:0]  desc_dest,
  output logic [COLUMNS-1:0][1:0][BANK_W-1:0]  desc_bank,
  output logic [COLUMNS-1:0][1:0][ADDR_W-1:0]  desc_addr,
  output logic [COLUMNS-1:0][1:0][SLOT_W-1:0]  desc_slot
);

  // PICK PIPELINE
  // Stage k holds the pick in cycle 4s + k + i, until the addresses arrive in stage 17.
  logic [17:15][1:0]              stage_valid;
  logic [17:15][1:0][BANK_W-1:0]  stage_bank;
  logic [17:15][1:0][SLOT_W-1:0]  stage_slot;
  logic [17:15][1:0][PORT_W-1:0]  stage_dest;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[16:15], pick_valid};
    end
    stage_bank <= {stage_bank[16:15], pick_bank};
    stage_slot <= {stage_slot[16:15], pick_slot};
    stage_dest <= {stage_dest[16:15], pick_dest};
  end

  // SPINE REGISTERS
  logic [PORTS-1:0][1:0]         addr_valid_q;
  logic [PORTS-1:0][ADDR_W-1:0]  addr0_q;
  logic [PORTS-1:0][ADDR_W-1:0]  addr1_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      addr_valid_q <= '0;
    end else begin
      addr_valid_q <= addr_valid;
    end
    addr0_q <= addr0;
    addr1_q <= addr1;
  end

  // MERGE
  // Only the partition of the picked bank drives an address, the others drive zero.
  logic [1:0]              merged_valid;
  logic [1:0][ADDR_W-1:0]  merged_addr;
  logic [1:0]              second_owner;

  always_comb begin
    merged_valid = '0;
    merged_addr = '0;
    second_owner = '0;
    for (int p = 0; p < PORTS; p++) begin
      second_owner = second_owner | (merged_valid & addr_valid_q[p]);
      merged_valid = merged_valid | addr_valid_q[p];
      merged_addr[0] = merged_addr[0] | addr0_q[p];
      merged_addr[1] = merged_addr[1] | addr1_q[p];
    end
  end

  // DESCRIPTOR OUT REGISTER
  // Every column of partitions takes the descriptors from a copy of its own, which can stand next
  // to the column's spine pins.
  always_ff @(posedge core_clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (core_rst) begin
        desc_valid[c] <= '0;
      end else begin
        desc_valid[c] <= stage_valid[17];
      end
      desc_dest[c] <= stage_dest[17];
      desc_bank[c] <= stage_bank[17];
      desc_addr[c] <= merged_addr;
      desc_slot[c] <= stage_slot[17];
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

  // Every pick gets exactly one address, from the partition that owns the bank.
  address_per_pick: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !armed)
    merged_valid == stage_valid[17]);

  single_owner: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !armed)
    second_owner == '0);
`endif

endmodule
