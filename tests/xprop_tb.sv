// Four-state reset check
`timescale 1ns/1ps

module vsu_xprop_tb;

  logic core_clk = 1'b0;
  logic fm_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fm_rst_n = 1'b0;
  logic lk0_valid;
  logic lk1_valid;
  logic [207:0] lk0_data;
  logic [207:0] lk1_data;
  logic wb_ready;
  logic [6:0] wq_level;
  logic scan_en;
  logic [16:0] scan_in;
  wire lk0_ready;
  wire lk1_ready;
  wire dec0_valid;
  wire dec1_valid;
  wire [79:0] dec0_data;
  wire [79:0] dec1_data;
  wire wb_valid;
  wire [63:0] wb_data;
  wire [16:0] scan_out;
  int unsigned checked = 0;
  int unsigned accepted = 0;
  int unsigned errors = 0;
  bit released = 1'b0;

  always #0.5555 core_clk = ~core_clk;
  always #0.625 fm_clk = ~fm_clk;

  vsu dut (
    .core_clk(core_clk),
    .fm_clk(fm_clk),
    .core_rst_n(core_rst_n),
    .fm_rst_n(fm_rst_n),
    .lk0_valid(lk0_valid),
    .lk0_ready(lk0_ready),
    .lk0_data(lk0_data),
    .lk1_valid(lk1_valid),
    .lk1_ready(lk1_ready),
    .lk1_data(lk1_data),
    .dec0_valid(dec0_valid),
    .dec0_data(dec0_data),
    .dec1_valid(dec1_valid),
    .dec1_data(dec1_data),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_data(wb_data),
    .wq_level(wq_level),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Build a miss with known fields and some dirty ways
  function automatic logic [207:0] random_lookup(input int unsigned channel);
    logic [207:0] word;
    word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    word[207:206] = 2'($urandom_range(0, 1));
    word[200:180] = 21'($urandom_range(0, 63) * 37 + channel);
    return word;
  endfunction

  // Check the control outputs at every edge once reset has been applied
  always @(negedge core_clk) begin
    if ($time > 2) begin
      if ($isunknown({lk0_ready, lk1_ready, dec0_valid, dec1_valid, wb_valid})) begin
        $error("unknown control output at %0.3f ns: ready %b%b dec %b%b wb %b", $realtime, lk0_ready, lk1_ready, dec0_valid, dec1_valid, wb_valid);
        errors++;
      end
      checked++;
      if (errors >= 10) $fatal(1, "xprop: stopped after %0d errors", errors);
    end
  end

  always @(posedge core_clk) begin
    if (lk0_valid === 1'b1 && lk0_ready === 1'b1) accepted++;
    if (lk1_valid === 1'b1 && lk1_ready === 1'b1) accepted++;
  end

  // Check that a core_clk reset holds the control outputs low
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b0 && $time > 2 && {lk0_ready, lk1_ready, dec0_valid, dec1_valid, wb_valid} !== 5'd0) begin
      $error("control output high in reset at %0.3f ns", $realtime);
      errors++;
    end
  end

  // Offer known lookups on both channels
  task automatic offer(input int unsigned cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #0.2;
      lk0_valid = 1'b1;
      lk1_valid = 1'b1;
      lk0_data = random_lookup(0);
      lk1_data = random_lookup(1);
      wb_ready = (cycle % 7) != 3;
      @(posedge core_clk);
    end
  endtask

  // Stop offering and let the pipelines drain
  task automatic idle(input int unsigned cycles);
    #0.2;
    lk0_valid = 1'b0;
    lk1_valid = 1'b0;
    lk0_data = 'x;
    lk1_data = 'x;
    repeat (cycles) @(posedge core_clk);
  endtask

  initial begin
    int unsigned accepted_before;

    lk0_valid = 1'b0;
    lk1_valid = 1'b0;
    lk0_data = 'x;
    lk1_data = 'x;
    wb_ready = 1'b1;
    wq_level = 'x;
    scan_en = 1'b0;
    scan_in = 'x;

    // Hold both resets with unknown data inputs
    $display("xprop: resets asserted");
    repeat (12) @(posedge core_clk);
    wq_level = 7'd40;
    #0.2 fm_rst_n = 1'b1;
    #0.3 core_rst_n = 1'b1;
    released = 1'b1;
    $display("xprop: resets released");

    // Wait out the state clear with valid low
    repeat (300) @(posedge core_clk);
    $display("xprop: traffic");
    offer(400);
    idle(200);
    if (accepted == 0) $error("no lookup was accepted after the first reset");

    // Reset the core_clk domain alone between edges, with lookups offered
    $display("xprop: core_clk reset alone in traffic");
    fork
      offer(100);
      begin
        repeat (50) @(posedge core_clk);
        #0.3 core_rst_n = 1'b0;
        repeat (4) @(posedge core_clk);
        #0.3 core_rst_n = 1'b1;
      end
    join

    // Keep offering through the state clear
    accepted_before = accepted;
    offer(500);
    idle(200);
    if (accepted == accepted_before) $error("no lookup was accepted after the core_clk reset");

    // Reset the fm_clk domain alone, with a new write-queue level
    $display("xprop: fm_clk reset alone in traffic");
    accepted_before = accepted;
    fork
      offer(300);
      begin
        repeat (100) @(posedge fm_clk);
        #0.3 fm_rst_n = 1'b0;
        wq_level = 7'd90;
        repeat (4) @(posedge fm_clk);
        #0.3 fm_rst_n = 1'b1;
      end
    join
    idle(200);
    if (accepted == accepted_before) $error("no lookup was accepted around the fm_clk reset");

    $display("xprop: %0d edges checked, %0d lookups accepted", checked, accepted);
    $display("XPROP PASS");
    $finish;
  end

endmodule

// Check each clock gate while its clock is high. A register model takes an edge to unknown as a rising edge, so an
// unknown gated clock never shows at the control outputs and is flagged here.
module vsu_xprop_gate_check (
  input logic clk,
  input logic gclk
);

  always @(posedge clk) begin
    #0.05;
    if (vsu_xprop_tb.released && $isunknown(gclk)) begin
      $error("xprop: unknown gated clock in %m at %0.3f ns", $realtime);
      vsu_xprop_tb.errors++;
    end
  end

endmodule

bind vsu_clock_gate vsu_xprop_gate_check u_xprop_check (.clk(clk), .gclk(gclk));
