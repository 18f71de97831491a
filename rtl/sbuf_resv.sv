// Reservation agent: two copies of the local reservation map, stale flags and the booking queue.
module sbuf_resv
  import sbuf_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [1:0]                    phase,
  input  logic [SLOT_W-1:0]             slot,

  // QUERIES FROM THE SPINE
  input  logic [1:0]                    query_valid_in,
  input  logic [SLOT_W-1:0]             query_slot0_in,
  input  logic [SLOT_W-1:0]             query_slot1_in,

  // ANSWERS TO THE SPINE
  output logic [BANKS-1:0]              spine_answer0,
  output logic [BANKS-1:0]              spine_answer1,

  // BOOKINGS FROM THE PICK REGISTER
  input  logic [1:0]                    book_valid,
  input  logic [1:0][1:0]               book_bank,
  input  logic [1:0][SLOT_W-1:0]        book_slot
);

  localparam int QUEUE = 8;
  localparam int QUEUE_W = $clog2(QUEUE);
  localparam int WORD_W = 6;
  localparam int MAP_W = 64;

  // QUERY REGISTER
  logic [1:0]                   query_valid;
  logic [1:0][SLOT_W-1:0]       query_slot;
  logic [1:0][WORD_W-1:0]       query_word;

  // STALE FLAGS
  logic [SLOTS-1:0]             stale;
  logic [1:0]                   book_first;

  // BOOKING QUEUE
  logic [QUEUE-1:0][SLOT_W-1:0] entry_slot;
  logic [QUEUE-1:0][1:0]        entry_bank;
  logic [QUEUE-1:0]             entry_first;    // first booking of a stale slot
  logic [QUEUE-1:0]             entry_pending0; // not yet written into copy 0
  logic [QUEUE-1:0]             entry_pending1; // not yet written into copy 1
  logic [QUEUE-1:0]             entry_live;
  logic [QUEUE_W-1:0]           tail;
  logic [QUEUE_W-1:0]           second;
  logic [QUEUE_W-1:0]           head0;
  logic [QUEUE_W-1:0]           head1;

  // MAP WRITES
  logic                         pending0;
  logic                         pending1;
  logic [WORD_W-1:0]            head_word0;
  logic [WORD_W-1:0]            head_word1;
  logic                         lag1;
  logic                         conflict;
  logic                         write0;
  logic                         write1;
  logic [MAP_W-1:0]             write_data0;
  logic [MAP_W-1:0]             write_data1;
  logic [MAP_W-1:0]             write_mask0;
  logic [MAP_W-1:0]             write_mask1;

  // MAP READS
  logic                         two_words;
  logic [WORD_W-1:0]            single_word;
  logic                         swap;
  logic                         single_copy1;
  logic [1:0]                   query_copy;     // copy that serves query port p
  logic                         read0;
  logic                         read1;
  logic [WORD_W-1:0]            read_word0;
  logic [WORD_W-1:0]            read_word1;
  logic [MAP_W-1:0]             read_data0;
  logic [MAP_W-1:0]             read_data1;

  // ANSWER STAGE
  logic [1:0][3:0]              forward;        // queued bookings of the queried slot
  logic [1:0]                   hide;           // map nibble is about to be rewritten
  logic [1:0]                   answer_valid;
  logic [1:0][SLOT_W-1:0]       answer_slot;
  logic [1:0][15:0]             answer_stale;
  logic [1:0][3:0]              answer_forward;
  logic [1:0]                   answer_hide;
  logic [1:0]                   answer_copy;
  logic [1:0][3:0]              answer_next;

  // QUERY REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      query_valid <= '0;
    end else begin
      query_valid <= query_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    query_slot[0] <= query_slot0_in;
    query_slot[1] <= query_slot1_in;
  end

  // Word x mod 64 holds slots x, x + 64, ..., bit 4 (x div 64) + b for local bank b. Bookings
  // of neighbouring slots then fall in different words, which keeps queries and writes apart.
  assign query_word[0] = query_slot[0][WORD_W-1:0];
  assign query_word[1] = query_slot[1][WORD_W-1:0];

  // STALE FLAGS
  // The first booking of a stale slot rewrites its whole nibble, and a second booking of the
  // same slot in the same cycle follows it with its own bit. Every booking clears the flag of
  // its slot, which has the same effect and keeps the flag lookup off the clear path.
  assign book_first[0] = book_valid[0] && stale[book_slot[0]];
  assign book_first[1] = book_valid[1] && stale[book_slot[1]] && !(book_valid[0] && book_slot[0] == book_slot[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      stale <= '1;
    end else begin
      for (int x = 0; x < SLOTS; x++) begin
        if ((book_valid[0] && book_slot[0] == SLOT_W'(x)) || (book_valid[1] && book_slot[1] == SLOT_W'(x))) begin
          stale[x] <= 1'b0;
        end else if (phase == 2'd0 && slot - 1'b1 == SLOT_W'(x)) begin
          stale[x] <= 1'b1;
        end
      end
    end
  end

  // BOOKING QUEUE
  // Each copy writes the queue in order at its own head. An entry stays live until both copies
  // hold it, and queries see live entries through the forward path.
  assign entry_live = entry_pending0 | entry_pending1;
  assign second = tail + QUEUE_W'(book_valid[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_pending0 <= '0;
      entry_pending1 <= '0;
      tail <= '0;
      head0 <= '0;
      head1 <= '0;
    end else begin
      if (write0) begin
        entry_pending0[head0] <= 1'b0;
        head0 <= head0 + 1'b1;
      end
      if (write1) begin
        entry_pending1[head1] <= 1'b0;
        head1 <= head1 + 1'b1;
      end
      if (book_valid[0]) begin
        entry_pending0[tail] <= 1'b1;
        entry_pending1[tail] <= 1'b1;
      end
      if (book_valid[1]) begin
        entry_pending0[second] <= 1'b1;
        entry_pending1[second] <= 1'b1;
      end
      tail <= second + QUEUE_W'(book_valid[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (book_valid[0]) begin
      entry_slot[tail] <= book_slot[0];
      entry_bank[tail] <= book_bank[0];
      entry_first[tail] <= book_first[0];
    end
    if (book_valid[1]) begin
      entry_slot[second] <= book_slot[1];
      entry_bank[second] <= book_bank[1];
      entry_first[second] <= book_first[1];
    end
  end

  // WRITE SCHEDULE
  // A read and a write of one word on one copy in the same cycle would return undefined data.
  // Only when both heads write the same word that a query reads does one copy hold back (the
  // one ahead, or copy 1 when both are level), and the query is served by the other copy.
  assign pending0 = entry_pending0[head0];
  assign pending1 = entry_pending1[head1];
  assign head_word0 = entry_slot[head0][WORD_W-1:0];
  assign head_word1 = entry_slot[head1][WORD_W-1:0];
  assign lag1 = pending1 && !entry_pending0[head1];

  assign conflict = pending0 && pending1 && head_word0 == head_word1
                 && ((query_valid[0] && query_word[0] == head_word0) || (query_valid[1] && query_word[1] == head_word0));

  assign write0 = pending0 && !(conflict && lag1);
  assign write1 = pending1 && !(conflict && !lag1);

  always_comb begin
    write_data0 = '0;
    write_data1 = '0;
    write_data0[{entry_slot[head0][SLOT_W-1:WORD_W], entry_bank[head0]}] = 1'b1;
    write_data1[{entry_slot[head1][SLOT_W-1:WORD_W], entry_bank[head1]}] = 1'b1;
    // The nibble of a first booking is selected by a loop of constant slices, because the
    // netlists written from a variable part-select or shift were evaluated wrongly by one simulator.
    write_mask0 = write_data0;
    write_mask1 = write_data1;
    for (int nibble = 0; nibble < MAP_W / 4; nibble++) begin
      if (entry_first[head0] && entry_slot[head0][SLOT_W-1:WORD_W] == 4'(nibble)) begin
        write_mask0[4*nibble +: 4] = 4'hf;
      end
      if (entry_first[head1] && entry_slot[head1][SLOT_W-1:WORD_W] == 4'(nibble)) begin
        write_mask1[4*nibble +: 4] = 4'hf;
      end
    end
  end

  // READ ROUTING
  // The copies hold the same bookings apart from live entries, so either copy can serve either
  // query port. Two equal words share one read.
  assign two_words = query_valid[0] && query_valid[1] && query_word[0] != query_word[1];
  assign single_word = query_valid[0] ? query_word[0] : query_word[1];
  assign swap = (write0 && head_word0 == query_word[0]) || (write1 && head_word1 == query_word[1]);
  assign single_copy1 = write0 && head_word0 == single_word;

  assign query_copy[0] = two_words ? swap : single_copy1;
  assign query_copy[1] = two_words ? !swap : single_copy1;

  assign read0 = (query_valid[0] && !query_copy[0]) || (query_valid[1] && !query_copy[1]);
  assign read1 = (query_valid[0] && query_copy[0]) || (query_valid[1] && query_copy[1]);
  assign read_word0 = query_valid[0] && !query_copy[0] ? query_word[0] : query_word[1];
  assign read_word1 = query_valid[0] && query_copy[0] ? query_word[0] : query_word[1];

  // MAP COPIES
  sbuf_rf_64x64 u_map0 (
    .clk        (clk),
    .read       (read0),
    .read_addr  (read_word0),
    .read_data  (read_data0),
    .write      (write0),
    .write_addr (head_word0),
    .write_data (write_data0),
    .write_mask (write_mask0)
  );

  sbuf_rf_64x64 u_map1 (
    .clk        (clk),
    .read       (read1),
    .read_addr  (read_word1),
    .read_data  (read_data1),
    .write      (write1),
    .write_addr (head_word1),
    .write_data (write_data1),
    .write_mask (write_mask1)
  );

  // FORWARD PATH
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      forward[p] = '0;
      hide[p] = 1'b0;
      for (int e = 0; e < QUEUE; e++) begin
        if (entry_live[e] && entry_slot[e] == query_slot[p]) begin
          forward[p][entry_bank[e]] = 1'b1;
          hide[p] = hide[p] | entry_first[e];
        end
      end
    end
  end

  // ANSWER STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid <= '0;
    end else begin
      answer_valid <= query_valid;
    end
  end

  // The stale flag of a query is looked up over both cycles: its group of 16 in the first,
  // the flag itself in the second.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      answer_slot[p] <= query_slot[p];
      answer_stale[p] <= stale[{query_slot[p][SLOT_W-1:4], 4'd0} +: 16];
      answer_forward[p] <= forward[p];
      answer_hide[p] <= hide[p];
      answer_copy[p] <= query_copy[p];
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [MAP_W-1:0] word;
      word = answer_copy[p] ? read_data1 : read_data0;
      answer_next[p] = answer_forward[p];
      if (!answer_hide[p] && !answer_stale[p][answer_slot[p][3:0]]) begin
        answer_next[p] = answer_next[p] | word[{answer_slot[p][SLOT_W-1:WORD_W], 2'd0} +: 4];
      end
      if (!answer_valid[p]) begin
        answer_next[p] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spine_answer0 <= '0;
      spine_answer1 <= '0;
    end else begin
      spine_answer0 <= answer_next[0][BANKS-1:0];
      spine_answer1 <= answer_next[1][BANKS-1:0];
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

  copy0_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) !(read0 && write0 && read_word0 == head_word0));
  copy1_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) !(read1 && write1 && read_word1 == head_word1));
  queue_room0: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) book_valid[0] |-> !entry_live[tail]);
  queue_room1: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) book_valid[1] |-> !entry_live[second]);
`endif

endmodule
