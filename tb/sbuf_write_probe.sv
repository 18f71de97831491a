package sbuf_probe_pkg;

  // time of the first write of each cell's beat 0 into a payload macro
  real first_write [int];

endpackage

module sbuf_write_probe (
  input logic         clk,
  input logic         enable,
  input logic         write,
  input logic [127:0] wdata
);
  import sbuf_probe_pkg::*;

  // The bench marks every beat with 0xC5 in bits 95 to 88 and its beat number in bits 81 and 80.
  always @(posedge clk)
    if (enable === 1'b1 && write === 1'b1 && wdata[95:88] == 8'hC5 && wdata[81:80] == 2'd0
        && !first_write.exists(int'(wdata[127:96]))) begin
      first_write[int'(wdata[127:96])] = $realtime;
      if ($test$plusargs("trace"))
        $display("%m: beat 0 of cell %0d written at %0.3f ns", wdata[127:96], $realtime);
    end

endmodule

bind sbuf_ram_256x128 sbuf_write_probe u_write_probe (
  .clk    (clk),
  .enable (enable),
  .write  (write),
  .wdata  (wdata)
);
