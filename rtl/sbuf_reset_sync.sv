// Reset synchronizers of the core and ring domains, with the core reset's distribution stages.
module sbuf_reset_sync (
  input  logic core_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  output logic core_rst_sync,      // to every partition
  output logic core_rst,           // the top's own core logic
  output logic ring_rst,
  output logic ring_hold           // to the ring master
);

  logic core_rst_n_sync;
  logic ring_rst_n_sync;

  // SYNCHRONIZERS
  sbuf_sync u_core_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  sbuf_sync u_ring_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_sync)
  );

  // CORE DISTRIBUTION
  // Each partition registers core_rst_sync once at its edge, so the top's own reset takes one
  // stage more and every cycle counter leaves reset in the same cycle.
  always_ff @(posedge core_clk) begin
    core_rst_sync <= !core_rst_n_sync;
    core_rst <= core_rst_sync;
  end

  // RING
  always_ff @(posedge ring_clk) begin
    ring_rst <= !ring_rst_n_sync;
  end

  // RING RESET SEEN FROM THE CORE
  // A ring reset that overlaps a core reset, as at power-up, may reach the front end only after
  // the core logic is released. The ring master therefore starts no access until ring_rst_n has
  // risen, so that it never acts on a request that no reset has reached.
  logic ring_rst_n_core;

  sbuf_sync u_ring_core_sync (
    .clk (core_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ring_hold <= !ring_rst_n_core;
    end else if (ring_rst_n_core) begin
      ring_hold <= 1'b0;
    end
  end

endmodule
