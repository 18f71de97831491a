// Descriptor queue of the output port: four interleaved macros, appends in port order and head fetch.
module sbuf_descq
  import sbuf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic [PORT_W-1:0]                 port,

  // DESCRIPTORS FROM THE SPINE
  input  logic [1:0]                        desc_valid_in,
  input  logic [PORT_W-1:0]                 desc_dest0_in,
  input  logic [PORT_W-1:0]                 desc_dest1_in,
  input  logic [BANK_W-1:0]                 desc_bank0_in,
  input  logic [BANK_W-1:0]                 desc_bank1_in,
  input  logic [ADDR_W-1:0]                 desc_addr0_in,
  input  logic [ADDR_W-1:0]                 desc_addr1_in,
  input  logic [SLOT_W-1:0]                 desc_slot0_in,
  input  logic [SLOT_W-1:0]                 desc_slot1_in,

  // HEAD FETCH
  input  logic                              fetch,
  output logic                              fetched,
  output logic [SLOT_W+BANK_W+ADDR_W-1:0]   fetched_entry,
  input  logic                              consume,

  // STATUS
  output logic [$clog2(OUTPUT_CAP+1)-1:0]   depth
);

  localparam int ENTRY_W = SLOT_W + BANK_W + ADDR_W;
  localparam int INDEX_W = $clog2(OUTPUT_CAP);
  localparam int DEPTH_W = $clog2(OUTPUT_CAP + 1);
  localparam int MACROS = 4;
  localparam int RAM_W = 32;

  // DESCRIPTOR REGISTER
  logic [1:0]                   desc_valid;
  logic [1:0][PORT_W-1:0]       desc_dest;
  logic [1:0][ENTRY_W-1:0]      desc_entry;

  // POINTERS
  // One bit above the entry index tells a full queue from an empty one.
  logic [INDEX_W:0]             tail;
  logic [INDEX_W:0]             head;
  logic [1:0]                   append;
  logic [INDEX_W:0]             second;

  // MACRO PORTS
  logic [MACROS-1:0]            write;
  logic [MACROS-1:0][7:0]       write_addr;
  logic [MACROS-1:0][ENTRY_W-1:0] write_entry;
  logic                         stored;
  logic                         read_blocked;
  logic                         read;
  logic [1:0]                   read_macro;
  logic [MACROS-1:0][RAM_W-1:0] rdata;

  // DESCRIPTOR REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid <= '0;
    end else begin
      desc_valid <= desc_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    desc_dest[0] <= desc_dest0_in;
    desc_dest[1] <= desc_dest1_in;
    desc_entry[0] <= {desc_slot0_in, desc_bank0_in, desc_addr0_in};
    desc_entry[1] <= {desc_slot1_in, desc_bank1_in, desc_addr1_in};
  end

  // APPENDS
  // Entry n lies in macro n mod 4, so the two appends of one cycle use different macros.
  assign append[0] = desc_valid[0] && desc_dest[0] == port;
  assign append[1] = desc_valid[1] && desc_dest[1] == port;
  assign second = tail + (INDEX_W+1)'(append[0]);

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      write[m] = 1'b0;
      write_addr[m] = tail[INDEX_W-1:2];
      write_entry[m] = desc_entry[0];
      if (append[1] && second[1:0] == 2'(m)) begin
        write[m] = 1'b1;
        write_addr[m] = second[INDEX_W-1:2];
        write_entry[m] = desc_entry[1];
      end
      if (append[0] && tail[1:0] == 2'(m)) begin
        write[m] = 1'b1;
      end
    end
  end

  // HEAD FETCH
  // Appends have the macros first. A fetch that meets an append on its macro waits one cycle,
  // and the next cycle's appends, at most two entries further on, cannot meet it again.
  assign stored = head != tail;
  assign read_blocked = write[head[1:0]];
  assign read = fetch && stored && !fetched && !read_blocked;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
      head <= '0;
      fetched <= 1'b0;
      depth <= '0;
    end else begin
      tail <= second + (INDEX_W+1)'(append[1]);
      head <= head + (INDEX_W+1)'(read);
      fetched <= read;
      depth <= depth + DEPTH_W'(append[0]) + DEPTH_W'(append[1]) - DEPTH_W'(consume);
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_macro <= head[1:0];
    end
  end

  // DESCRIPTOR MACROS
  for (genvar m = 0; m < MACROS; m++) begin : g_ram
    sbuf_ram_256x32 u_ram (
      .clk    (clk),
      .enable (write[m] || (read && head[1:0] == 2'(m))),
      .write  (write[m]),
      .addr   (write[m] ? write_addr[m] : head[INDEX_W-1:2]),
      .wdata  ({{(RAM_W-ENTRY_W){1'b0}}, write_entry[m]}),
      .rdata  (rdata[m])
    );
  end

  assign fetched_entry = rdata[read_macro][ENTRY_W-1:0];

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

  queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) tail - head + (INDEX_W+1)'(append[0]) + (INDEX_W+1)'(append[1]) <= (INDEX_W+1)'(OUTPUT_CAP));
`endif

endmodule
