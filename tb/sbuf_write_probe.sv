package sbuf_probe_pkg;

  // times at which each cell's beat 0 is seen, by cell number
  real first_write [int];                // edge at which a payload macro captures it
  real bank_register [int];              // held by a bank write register
  real bus_register [int];               // held by a write bus in register of the bank's slice

  // time at which a bank first sees a pick, by ingress port
  real pick_seen [int];

  // The bench marks every beat with 0xC5 in bits 95 to 88 and its beat number in bits 81 and 80.
  function automatic bit first_beat(logic [127:0] data);
    return data[95:88] == 8'hC5 && data[81:80] == 2'd0;
  endfunction

endpackage

module sbuf_write_probe (
  input logic         clk,
  input logic         enable,
  input logic         write,
  input logic [127:0] wdata
);
  import sbuf_probe_pkg::*;

  always @(posedge clk)
    if (enable === 1'b1 && write === 1'b1 && first_beat(wdata) && !first_write.exists(int'(wdata[127:96]))) begin
      first_write[int'(wdata[127:96])] = $realtime;
      if ($test$plusargs("trace"))
        $display("%m: beat 0 of cell %0d written at %0.3f ns", wdata[127:96], $realtime);
    end

endmodule

// Sampled in the middle of each cycle, so every time lies half a period after the edge that loaded the register.
module sbuf_bank_probe (
  input logic         clk,
  input logic         pick,
  input logic [2:0]   pick_port,
  input logic [1023:0] wbus,
  input logic [127:0] write_data
);
  import sbuf_probe_pkg::*;

  always @(negedge clk) begin
    if (pick === 1'b1 && !pick_seen.exists(int'(pick_port)))
      pick_seen[int'(pick_port)] = $realtime;
    for (int p = 0; p < 8; p++)
      if (first_beat(wbus[p*128 +: 128]) && !bus_register.exists(int'(wbus[p*128+96 +: 32])))
        bus_register[int'(wbus[p*128+96 +: 32])] = $realtime;
    if (first_beat(write_data) && !bank_register.exists(int'(write_data[127:96])))
      bank_register[int'(write_data[127:96])] = $realtime;
  end

endmodule

bind sbuf_ram_256x128 sbuf_write_probe u_write_probe (
  .clk    (clk),
  .enable (enable),
  .write  (write),
  .wdata  (wdata)
);

bind sbuf_bank sbuf_bank_probe u_bank_probe (
  .clk        (clk),
  .pick       (pick),
  .pick_port  (pick_port),
  .wbus       (wbus),
  .write_data (write_data)
);
