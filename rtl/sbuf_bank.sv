// One payload bank: two payload macros, free map, write-bus select and read sequencing.
module sbuf_bank
  import sbuf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic [1:0]                           phase,

  // PICK
  input  logic                                 pick,
  input  logic [PORT_W-1:0]                    pick_port,
  output logic [ADDR_W-1:0]                    pop_addr,
  output logic [$clog2(CELLS_PER_BANK+1)-1:0]  free_count,

  // WRITE BUSES
  input  logic [PORTS*BEAT_W-1:0]              wbus,

  // READ
  input  logic                                 read,
  input  logic [ADDR_W-1:0]                    read_addr,
  output logic [BEAT_W-1:0]                    read_data
);

  localparam int COUNT_W = $clog2(CELLS_PER_BANK + 1);

  // FREE MAP
  logic [CELLS_PER_BANK-1:0]  free_map;
  logic [CELLS_PER_BANK-1:0]  pop_mask;
  logic [CELLS_PER_BANK-1:0]  release_mask;
  logic                       release_cell;

  // WRITE SELECT
  logic                       pend_valid;    // picked earlier in this batch
  logic [PORT_W-1:0]          pend_port;
  logic [ADDR_W-1:0]          pend_addr;
  logic                       take_valid;
  logic [PORT_W-1:0]          take_port;
  logic [ADDR_W-1:0]          take_addr;
  logic                       write_valid;   // batch being written
  logic [PORT_W-1:0]          write_port;
  logic [ADDR_W-1:0]          write_cell;
  logic [PORT_W-1:0]          bus_select;
  logic [BEAT_W-1:0]          write_data;

  // READ STATE
  logic                       read_valid;
  logic [ADDR_W-1:0]          read_cell;

  // MACRO PORTS
  logic                       a_enable;
  logic                       a_write;
  logic [ADDR_W:0]            a_addr;
  logic [BEAT_W-1:0]          a_rdata;
  logic                       b_enable;
  logic                       b_write;
  logic [ADDR_W:0]            b_addr;
  logic [BEAT_W-1:0]          b_rdata;

  // LOWEST FREE ADDRESS
  always_comb begin
    pop_addr = '0;
    for (int i = CELLS_PER_BANK - 1; i >= 0; i--) begin
      if (free_map[i]) begin
        pop_addr = ADDR_W'(i);
      end
    end
  end

  // FREE MAP UPDATE
  // A read frees its address in phase 0, the cycle of its last access to macro B.
  assign release_cell = read_valid && phase == 2'd0;

  always_comb begin
    pop_mask = '0;
    release_mask = '0;
    pop_mask[pop_addr] = pick;
    release_mask[read_cell] = release_cell;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
      free_count <= COUNT_W'(CELLS_PER_BANK);
    end else begin
      free_map <= (free_map & ~pop_mask) | release_mask;
      free_count <= free_count - COUNT_W'(pick) + COUNT_W'(release_cell);
    end
  end

  // WRITE SELECT
  // Picks of iterations 0 to 2 wait in the pend register. The pick of iteration 3 arrives in
  // phase 2, the cycle in which beat 0 is selected, so it bypasses the pend register.
  assign take_valid = pick || pend_valid;
  assign take_port = pick ? pick_port : pend_port;
  assign take_addr = pick ? pop_addr : pend_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
      write_valid <= 1'b0;
    end else if (phase == 2'd2) begin
      pend_valid <= 1'b0;
      write_valid <= take_valid;
    end else if (pick) begin
      pend_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd2) begin
      write_port <= take_port;
      write_cell <= take_addr;
    end else if (pick) begin
      pend_port <= pick_port;
      pend_addr <= pop_addr;
    end
  end

  // BANK WRITE REGISTER
  assign bus_select = phase == 2'd2 ? take_port : write_port;

  always_ff @(posedge clk) begin
    write_data <= wbus[bus_select*BEAT_W +: BEAT_W];
  end

  // READ STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else if (phase == 2'd0) begin
      read_valid <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      read_cell <= read_addr;
    end
  end

  // MACRO SEQUENCE
  // Macro A is written in phases 3 and 0 and read in phases 1 and 2, macro B is written in
  // phases 1 and 2 and read in phases 3 and 0. Each register below is loaded for the next phase.
  always_ff @(posedge clk) begin
    if (rst) begin
      a_enable <= 1'b0;
      b_enable <= 1'b0;
    end else begin
      unique case (phase)
        2'd0: begin
          a_enable <= read;
          b_enable <= write_valid;
        end
        2'd1: begin
          a_enable <= read_valid;
          b_enable <= write_valid;
        end
        2'd2: begin
          a_enable <= take_valid;
          b_enable <= read_valid;
        end
        default: begin
          a_enable <= write_valid;
          b_enable <= read_valid;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    unique case (phase)
      2'd0: begin
        a_write <= 1'b0;
        a_addr <= {read_addr, 1'b0};
        b_write <= 1'b1;
        b_addr <= {write_cell, 1'b0};
      end
      2'd1: begin
        a_write <= 1'b0;
        a_addr <= {read_cell, 1'b1};
        b_write <= 1'b1;
        b_addr <= {write_cell, 1'b1};
      end
      2'd2: begin
        a_write <= 1'b1;
        a_addr <= {take_addr, 1'b0};
        b_write <= 1'b0;
        b_addr <= {read_cell, 1'b0};
      end
      default: begin
        a_write <= 1'b1;
        a_addr <= {write_cell, 1'b1};
        b_write <= 1'b0;
        b_addr <= {read_cell, 1'b1};
      end
    endcase
  end

  // PAYLOAD MACROS
  sbuf_ram_256x128 u_ram_a (
    .clk    (clk),
    .enable (a_enable),
    .write  (a_write),
    .addr   (a_addr),
    .wdata  (write_data),
    .rdata  (a_rdata)
  );

  sbuf_ram_256x128 u_ram_b (
    .clk    (clk),
    .enable (b_enable),
    .write  (b_write),
    .addr   (b_addr),
    .wdata  (write_data),
    .rdata  (b_rdata)
  );

  // READ BEATS
  // Beats 0 and 1 leave macro A in phases 2 and 3, beats 2 and 3 leave macro B in phases 0 and 1.
  assign read_data = phase[1] ? a_rdata : b_rdata;

  // CHECKS
`ifndef SYNTHESIS
  // Gate-level runs start every flip-flop at random, so the checks arm only after six clock edges with the reset high.
  logic [2:0] reset_edges;
  logic       armed;

  initial begin
    reset_edges = '0;
  end

  always @(posedge clk) begin
    if (!armed) begin
      reset_edges <= rst === 1'b1 ? reset_edges + 3'd1 : 3'd0;
    end
  end

  assign armed = reset_edges == 3'd6;

  pop_from_free: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) pick |-> free_map != '0);
  one_write_per_batch: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) pick |-> !pend_valid);
`endif

endmodule
