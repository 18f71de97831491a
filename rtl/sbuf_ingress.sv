// Ingress port: port register, staging ring, arrival message, write-bus launch and credits.
module sbuf_ingress
  import sbuf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [1:0]           phase,
  input  logic [1:0]           batch,          // slot number modulo 4

  // INGRESS CELL BUS
  input  logic                 ingress_valid,
  input  logic                 ingress_first,
  input  logic [PORT_W-1:0]    ingress_dest,
  input  logic [BEAT_W-1:0]    ingress_data,
  output logic                 ingress_credit,

  // SPINE
  output logic                 spine_arrival_valid,
  output logic [PORT_W-1:0]    spine_arrival_dest,
  output logic [BEAT_W-1:0]    spine_wbus,

  // STATUS
  output logic                 cell_received
);

  localparam int CELL_W = $clog2(STAGE_CELLS);
  localparam int STAGE_W = CELL_W + 2;
  localparam int OWED_W = $clog2(STAGE_CELLS + 1);
  localparam int HALF_W = BEAT_W / 2;

  // PORT REGISTER
  logic                   beat_valid;
  logic                   beat_first;
  logic [PORT_W-1:0]      beat_dest;
  logic [BEAT_W-1:0]      beat_data;

  // STAGING WRITE
  logic [CELL_W-1:0]      write_cell;
  logic [1:0]             next_beat;
  logic [1:0]             beat_index;
  logic [STAGE_W-1:0]     write_addr;

  // STAGING READ
  logic [3:0]             batch_cell;     // a cell arrived in the batch of this slot modulo 4
  logic                   launch;
  logic                   sending;        // beats 1 to 3 of a launched cell
  logic [CELL_W-1:0]      read_cell;
  logic                   stage_read;
  logic [STAGE_W-1:0]     read_addr;
  logic [HALF_W-1:0]      read_low;
  logic [HALF_W-1:0]      read_high;

  // CREDITS
  logic [OWED_W-1:0]      owed;
  logic                   give;
  logic                   cell_out;

  // PORT REGISTER
  // The valid is cleared in reset, so no beat is taken while the logic behind it is in reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ingress_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= ingress_first;
    beat_dest <= ingress_dest;
    beat_data <= ingress_data;
  end

  assign cell_received = beat_valid && beat_first;

  // ARRIVAL MESSAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      spine_arrival_valid <= 1'b0;
    end else begin
      spine_arrival_valid <= cell_received;
    end
  end

  always_ff @(posedge clk) begin
    spine_arrival_dest <= beat_dest;
  end

  // STAGING WRITE
  assign beat_index = beat_first ? 2'd0 : next_beat;
  assign write_addr = {write_cell, beat_index};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_cell <= '0;
      next_beat <= '0;
    end else if (beat_valid) begin
      next_beat <= beat_index + 2'd1;
      if (beat_index == 2'd3) begin
        write_cell <= write_cell + 1'b1;
      end
    end
  end

  // BATCH SCHEDULE
  // Batch s is launched in phase 2 of slot s + 3, whose flag index is (s + 3 + 1) mod 4 = s mod 4.
  // The flag is cleared there, two cycles before slot s + 4 can set it again.
  assign launch = phase == 2'd2 && batch_cell[batch + 2'd1];

  always_ff @(posedge clk) begin
    if (rst) begin
      batch_cell <= '0;
    end else begin
      if (phase == 2'd2) begin
        batch_cell[batch + 2'd1] <= 1'b0;
      end
      if (cell_received) begin
        batch_cell[batch] <= 1'b1;
      end
    end
  end

  // STAGING READ
  // Beat k is read in cycle 4s + 14 + k, which puts it in the write bus register in 4s + 16 + k and,
  // after the top's write bus register, in the bank's partition in 4s + 18 + k.
  assign stage_read = launch || sending;
  assign read_addr = {read_cell, phase + 2'd2};
  assign cell_out = sending && phase == 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      sending <= 1'b0;
      read_cell <= '0;
    end else begin
      if (launch) begin
        sending <= 1'b1;
      end else if (cell_out) begin
        sending <= 1'b0;
      end
      if (cell_out) begin
        read_cell <= read_cell + 1'b1;
      end
    end
  end

  // STAGING MACROS
  sbuf_rf_64x64 u_stage_low (
    .clk        (clk),
    .read       (stage_read),
    .read_addr  (read_addr),
    .read_data  (read_low),
    .write      (beat_valid),
    .write_addr (write_addr),
    .write_data (beat_data[HALF_W-1:0]),
    .write_mask ('1)
  );

  sbuf_rf_64x64 u_stage_high (
    .clk        (clk),
    .read       (stage_read),
    .read_addr  (read_addr),
    .read_data  (read_high),
    .write      (beat_valid),
    .write_addr (write_addr),
    .write_data (beat_data[BEAT_W-1:HALF_W]),
    .write_mask ('1)
  );

  // WRITE BUS
  always_ff @(posedge clk) begin
    spine_wbus <= {read_high, read_low};
  end

  // CREDITS
  // Sixteen credits are owed after reset and one more for every cell that leaves staging.
  assign give = owed != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= OWED_W'(STAGE_CELLS);
      ingress_credit <= 1'b0;
    end else begin
      owed <= owed - OWED_W'(give) + OWED_W'(cell_out);
      ingress_credit <= give;
    end
  end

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

  staging_free: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) !(stage_read && beat_valid && read_addr == write_addr));

  // Staging is read on a fixed schedule, so a cell whose beats are not back to back would send an
  // older beat to the bank. Each of these is the sender breaking the cell bus contract.
  beats_back_to_back: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed)
    $past(cell_received, 1) || $past(cell_received, 2) || $past(cell_received, 3) |-> beat_valid);
  first_beat_in_open_cell: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed)
    $past(cell_received, 1) || $past(cell_received, 2) || $past(cell_received, 3) |-> !cell_received);
  beat_outside_cell: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed)
    beat_valid && !beat_first |-> $past(cell_received, 1) || $past(cell_received, 2) || $past(cell_received, 3));
`endif

endmodule
