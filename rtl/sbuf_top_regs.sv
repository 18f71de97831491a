// Registers of the top (ring node 8): drop and failure counters, held cells, free banks, scratch.
module sbuf_top_regs
  import sbuf_pkg::*;
#(
  localparam int HELD_W = $clog2(OUTPUT_CAP) + 1
) (
  input  logic                           core_clk,
  input  logic                           core_rst,

  // ACCESS
  input  logic                           reg_request,
  input  logic                           reg_write,
  input  logic [REG_W-1:0]               reg_addr,
  input  logic [DATA_W-1:0]              reg_write_data,
  output logic                           reg_done,
  output logic [DATA_W-1:0]              reg_read_data,

  // EVENTS AND STATE
  input  logic [PORTS-1:0][3:0]          cap_drops,
  input  logic [PORTS-1:0]               bank_drops,
  input  logic [1:0]                     pick_failed,
  input  logic [PORTS-1:0][HELD_W-1:0]   held,
  input  logic [5:0]                     free_banks
);

  localparam logic [DATA_W-1:0] IDENTITY = 32'h5B0F_0100;

  localparam logic [REG_W-1:0] ADDR_IDENTITY = 10'h000;
  localparam logic [REG_W-1:0] ADDR_CAP_DROPS = 10'h010;
  localparam logic [REG_W-1:0] ADDR_BANK_DROPS = 10'h020;
  localparam logic [REG_W-1:0] ADDR_HELD = 10'h030;
  localparam logic [REG_W-1:0] ADDR_FREE_BANKS = 10'h040;
  localparam logic [REG_W-1:0] ADDR_SCRATCH = 10'h041;
  localparam logic [REG_W-1:0] ADDR_FAILURES = 10'h042;

  // ACCESS REGISTER
  // The ring master stands at the west end of the spine and the stamper at its centre, so an
  // access is registered on its way in and the read data on its way out.
  logic                          access_valid;
  logic                          access_write;
  logic [REG_W-1:0]              access_addr;
  logic [DATA_W-1:0]             access_data;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= reg_request;
    end
    access_write <= reg_write;
    access_addr <= reg_addr;
    access_data <= reg_write_data;
  end

  // COUNTERS
  logic [PORTS-1:0][DATA_W-1:0]  cap_drop_count;
  logic [PORTS-1:0][DATA_W-1:0]  bank_drop_count;
  logic [DATA_W-1:0]             failure_count;
  logic [DATA_W-1:0]             scratch;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cap_drop_count <= '0;
      bank_drop_count <= '0;
      failure_count <= '0;
      scratch <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        cap_drop_count[p] <= cap_drop_count[p] + DATA_W'(cap_drops[p]);
        bank_drop_count[p] <= bank_drop_count[p] + DATA_W'(bank_drops[p]);
      end
      failure_count <= failure_count + DATA_W'(pick_failed[0]) + DATA_W'(pick_failed[1]);
      if (access_valid && access_write && access_addr == ADDR_SCRATCH) begin
        scratch <= access_data;
      end
    end
  end

  // READ
  logic [DATA_W-1:0]             read_value;

  always_comb begin
    read_value = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (access_addr == ADDR_CAP_DROPS + REG_W'(p)) begin
        read_value = cap_drop_count[p];
      end
      if (access_addr == ADDR_BANK_DROPS + REG_W'(p)) begin
        read_value = bank_drop_count[p];
      end
      if (access_addr == ADDR_HELD + REG_W'(p)) begin
        read_value = DATA_W'(held[p]);
      end
    end
    if (access_addr == ADDR_IDENTITY) begin
      read_value = IDENTITY;
    end
    if (access_addr == ADDR_FREE_BANKS) begin
      read_value = DATA_W'(free_banks);
    end
    if (access_addr == ADDR_SCRATCH) begin
      read_value = scratch;
    end
    if (access_addr == ADDR_FAILURES) begin
      read_value = failure_count;
    end
  end

  // READ DATA REGISTER
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reg_done <= 1'b0;
    end else begin
      reg_done <= access_valid;
    end
    reg_read_data <= read_value;
  end

endmodule
