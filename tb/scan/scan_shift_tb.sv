// Scan shift testbench that flushes every chain of the gate-level netlist.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD = 10.0;       // shift clock, both domains
  localparam real AHB_OFFSET = 3.0;    // keeps the hclk edges off the clk edges

  // PLUSARGS
  string             stimulus_file;
  string             log_file;
  int                cycles;
  logic [CHAINS-1:0] ahb_chains;       // chains clocked by hclk

  // DUT PORTS
  logic              clk;
  logic              hclk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] core_in;
  logic [CHAINS-1:0] ahb_in;

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  int                log;
  logic              core_done;
  logic              ahb_done;

  assign scan_in = (core_in & ~ahb_chains) | (ahb_in & ahb_chains);

  // The data ports are held at zero and both resets released. Neither matters
  // while scan_en is high, because every flop takes SI and every clock gate is open.
  kaunas_rcb dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .in_valid       (1'b0),
    .in_ready       (),
    .in_llr         (128'd0),
    .in_slot        (4'd0),
    .in_symbol      (4'd0),
    .in_subcarrier  (12'd0),
    .in_bit         (3'd0),
    .in_count       (5'd0),
    .ldpc_req_valid (1'b0),
    .ldpc_req_ready (),
    .ldpc_req_ctx   (1'b0),
    .ldpc_valid     (),
    .ldpc_ready     (1'b0),
    .ldpc_data      (),
    .ldpc_last      (),
    .uci_req_valid  (1'b0),
    .uci_req_ready  (),
    .uci_req_ctx    (1'b0),
    .uci_req_part   (2'd0),
    .uci_valid      (),
    .uci_ready      (1'b0),
    .uci_data       (),
    .uci_last       (),
    .hclk           (hclk),
    .hresetn        (1'b1),
    .ahb_sel        (1'b0),
    .ahb_addr       (12'd0),
    .ahb_trans      (2'd0),
    .ahb_write      (1'b0),
    .ahb_size       (3'd0),
    .ahb_burst      (3'd0),
    .ahb_prot       (4'd0),
    .ahb_wdata      (32'd0),
    .ahb_ready      (1'b1),
    .ahb_rdata      (),
    .ahb_readyout   (),
    .ahb_resp       (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // SETUP
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("log=%s", log_file)
        || !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("ahb_chains=%h", ahb_chains)) begin
      $display("SCAN ERROR plusargs +stimulus, +log, +cycles and +ahb_chains are needed");
      $finish;
    end
    if (cycles < 1 || cycles >= MAX_CYCLES) begin
      $display("SCAN ERROR +cycles=%0d outside 1 to %0d", cycles, MAX_CYCLES - 1);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles);
    log = $fopen(log_file, "w");
    scan_en = 1'b1;
    core_in = stimulus[0];
    ahb_in = stimulus[0];
    core_done = 1'b0;
    ahb_done = 1'b0;
  end

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(AHB_OFFSET);
    forever #(PERIOD / 2) hclk = ~hclk;
  end

  // SHIFT
  // Each domain samples scan_out and moves to its next stimulus bit half a
  // period after its own rising edge.
  initial begin
    #1;
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      $fwrite(log, "clk %0d %b\n", cycle, scan_out);
      core_in = stimulus[cycle];
    end
    core_done = 1'b1;
  end

  initial begin
    #1;
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge hclk);
      $fwrite(log, "hclk %0d %b\n", cycle, scan_out);
      ahb_in = stimulus[cycle];
    end
    ahb_done = 1'b1;
  end

  initial begin
    wait (core_done && ahb_done);
    $fwrite(log, "done\n");
    $fclose(log);
    $finish;
  end

endmodule
