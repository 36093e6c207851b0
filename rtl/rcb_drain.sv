// LDPC and UCI drains with their credit-counted output buffers.
module rcb_drain
  import rcb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        hold,
  input  logic                        scan_en,

  // CONTEXTS
  input  drain_cfg_t [1:0]            drain_cfg,
  input  logic [1:0]                  ctx_busy,
  output logic [1:0]                  drain_active,

  // LDPC DRAIN
  input  logic                        ldpc_req_valid,
  output logic                        ldpc_req_ready,
  input  logic                        ldpc_req_ctx,
  output logic                        ldpc_valid,
  input  logic                        ldpc_ready,
  output logic [127:0]                ldpc_data,
  output logic                        ldpc_last,

  // UCI DRAIN
  input  logic                        uci_req_valid,
  output logic                        uci_req_ready,
  input  logic                        uci_req_ctx,
  input  logic [1:0]                  uci_req_part,
  output logic                        uci_valid,
  input  logic                        uci_ready,
  output logic [63:0]                 uci_data,
  output logic                        uci_last,

  // UL-SCH BANKS
  output logic                        block,          // crossbar grants nothing this cycle
  output logic                        bank_read,      // address register, edge 1
  output logic [6:0]                  bank_address,
  input  logic [BANKS-1:0][63:0]      bank_data,

  // UCI BANKS
  output logic                        uci_read,
  output logic [1:0]                  uci_read_bank,
  output logic [5:0]                  uci_read_address,
  input  logic                        uci_grant,
  input  logic [UCI_BANKS-1:0][63:0]  uci_bank_data
);

  localparam int LDPC_DEPTH   = 16;
  localparam int LDPC_CREDITS = LDPC_DEPTH + 1;    // buffer and output register
  localparam int UCI_DEPTH    = 4;
  localparam int UCI_CREDITS  = UCI_DEPTH + 1;

  logic                 ldpc_clk;
  logic [BANKS/4-1:0]   word_clk;
  logic                 uci_clk;
  logic ldpc_accept;
  logic uci_accept;
  logic ldpc_run;
  logic ldpc_ctx;
  logic uci_run;
  logic uci_ctx;

  // REQUESTS
  // A request is taken whatever its context's state, because the context
  // input means nothing while valid is low. A drain of a busy context waits
  // for ctx_busy to fall before it reads.
  logic ldpc_ready_flop;
  logic uci_ready_flop;
  logic ldpc_done;
  logic uci_done;

  assign ldpc_req_ready = ldpc_ready_flop & ~hold;
  assign uci_req_ready  = uci_ready_flop & ~hold;
  assign ldpc_accept    = ldpc_req_valid & ldpc_req_ready;
  assign uci_accept     = uci_req_valid & uci_req_ready;
  assign ldpc_done      = ldpc_valid & ldpc_ready & ldpc_last;
  assign uci_done       = uci_valid & uci_ready & uci_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      ldpc_ready_flop <= 1'b0;
      uci_ready_flop  <= 1'b0;
    end else begin
      ldpc_ready_flop <= ~(ldpc_accept | (ldpc_run & ~ldpc_done));
      uci_ready_flop  <= ~(uci_accept | (uci_run & ~uci_done));
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      drain_active[c] = (ldpc_run & (ldpc_ctx == 1'(c)))
                      | (uci_run & (uci_ctx == 1'(c)))
                      | (ldpc_accept & (ldpc_req_ctx == 1'(c)))
                      | (uci_accept & (uci_req_ctx == 1'(c)));
    end
  end

  // CLOCK GATES
  // The request and issue registers run on the free clock, so that no
  // gate enable depends on a request port in the same cycle. The datapath
  // behind them first loads one edge after a request is taken, when the
  // run flags are set. The word registers get one gate for each group of
  // four banks, so that each gate sits near its own flops.
  rcb_clock_gate u_ldpc_gate (
    .clk     (clk),
    .enable  (ldpc_run),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (ldpc_clk)
  );

  for (genvar q = 0; q < BANKS / 4; q++) begin : g_word_gate
    rcb_clock_gate u_gate (
      .clk     (clk),
      .enable  (ldpc_run),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (word_clk[q])
    );
  end

  rcb_clock_gate u_uci_gate (
    .clk     (clk),
    .enable  (uci_run),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (uci_clk)
  );

  // LDPC BEAT ISSUE, EDGE 0
  // Beat b takes byte b[2:0] of row b[8:3], and the first beat of each row
  // reads the row from all sixteen banks.
  logic        ldpc_wait;
  logic        next_valid;
  logic [8:0]  next_beat;
  logic [13:0] next_left;          // positions from the next beat on
  logic [4:0]  ldpc_credits;
  logic        ldpc_issue;
  logic        ldpc_start;
  logic [13:0] request_ncb;
  logic        request_single;
  logic        ldpc_pop;

  logic        issue_valid;
  logic        issue_row_read;
  logic [5:0]  issue_row;
  logic [2:0]  issue_byte;
  logic        issue_last;

  drain_cfg_t  request_cfg;

  assign request_cfg    = drain_cfg[ldpc_req_ctx];
  assign request_ncb    = request_cfg.ncb;
  assign request_single = request_ncb <= 14'd16;
  assign ldpc_start     = ldpc_accept & ~ctx_busy[ldpc_req_ctx];
  assign ldpc_issue     = next_valid & (ldpc_credits != '0) & ~(ldpc_wait & ctx_busy[ldpc_ctx]);
  assign ldpc_pop       = ldpc_valid & ldpc_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ldpc_run     <= 1'b0;
      ldpc_wait    <= 1'b0;
      next_valid   <= 1'b0;
      issue_valid  <= 1'b0;
      ldpc_credits <= 5'(LDPC_CREDITS);
    end else begin
      if (ldpc_accept) begin
        ldpc_run <= 1'b1;
      end else if (ldpc_done) begin
        ldpc_run <= 1'b0;
      end

      if (ldpc_start) begin
        ldpc_wait   <= 1'b0;
        next_valid  <= ~request_single;
        issue_valid <= 1'b1;
      end else if (ldpc_accept) begin
        ldpc_wait   <= 1'b1;
        next_valid  <= 1'b1;
        issue_valid <= 1'b0;
      end else if (ldpc_issue) begin
        ldpc_wait   <= 1'b0;
        next_valid  <= next_left > 14'd16;
        issue_valid <= 1'b1;
      end else begin
        issue_valid <= 1'b0;
      end

      ldpc_credits <= ldpc_credits - 5'(ldpc_start | ldpc_issue) + 5'(ldpc_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (ldpc_accept) begin
      ldpc_ctx <= ldpc_req_ctx;
    end

    if (ldpc_start) begin
      next_beat      <= 9'd1;
      next_left      <= request_ncb - 14'd16;
      issue_row_read <= 1'b1;
      issue_row      <= '0;
      issue_byte     <= '0;
      issue_last     <= request_single;
    end else if (ldpc_accept) begin
      next_beat      <= '0;
      next_left      <= request_ncb;
    end else if (ldpc_issue) begin
      next_beat      <= next_beat + 1'b1;
      next_left      <= next_left - 14'd16;
      issue_row_read <= next_beat[2:0] == 3'd0;
      issue_row      <= next_beat[8:3];
      issue_byte     <= next_beat[2:0];
      issue_last     <= next_left <= 14'd16;
    end
  end

  // The banks' combine ops granted now would reach the read ports on the
  // same edge as this row read.
  assign block = issue_valid & issue_row_read;

  // LDPC PIPELINE, EDGES 1 TO 6
  logic [6:1]      stage_valid;
  logic [6:1]      stage_last;
  logic [3:1]      stage_row_read;
  logic [4:1][2:0] stage_byte;

  always_ff @(posedge ldpc_clk) begin
    if (rst) begin
      stage_valid    <= '0;
      stage_row_read <= '0;
    end else begin
      stage_valid    <= {stage_valid[5:1], issue_valid};
      stage_row_read <= {stage_row_read[2:1], issue_valid & issue_row_read};
    end
  end

  always_ff @(posedge ldpc_clk) begin
    stage_last   <= {stage_last[5:1], issue_last};
    stage_byte   <= {stage_byte[3:1], issue_byte};
    bank_address <= {ldpc_ctx, issue_row};
  end

  assign bank_read = stage_row_read[1];

  // WORD REGISTERS, EDGE 4, AND BYTE SELECT, EDGE 5
  logic [BANKS-1:0][7:0]  word_byte;
  logic [127:0]           converge;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic [63:0] bank_word;
    logic [7:0]  selected;

    always_ff @(posedge word_clk[k / 4]) begin
      if (stage_row_read[3]) begin
        bank_word <= bank_data[k];
      end
    end

    always_ff @(posedge word_clk[k / 4]) begin
      selected <= bank_word[8*stage_byte[4] +: 8];
    end

    assign word_byte[k] = selected;
  end

  // CONVERGE STATION, EDGE 6
  always_ff @(posedge ldpc_clk) begin
    converge <= word_byte;
  end

  // LDPC OUTPUT BUFFER, EDGE 7
  logic         ldpc_out_valid;
  logic [128:0] ldpc_out;

  rcb_out_fifo #(
    .DEPTH (LDPC_DEPTH),
    .WIDTH (129)
  ) u_ldpc_fifo (
    .clk       (ldpc_clk),
    .rst       (rst),
    .push      (stage_valid[6]),
    .push_data ({stage_last[6], converge}),
    .out_valid (ldpc_out_valid),
    .out_data  (ldpc_out),
    .pop       (ldpc_pop)
  );

  assign ldpc_valid = ldpc_out_valid & ~hold;
  assign ldpc_data  = ldpc_out[127:0];
  assign ldpc_last  = ldpc_valid & ldpc_out[128];

  // UCI REQUEST, EDGE 0
  logic        uci_setup;        // part parameters are looked up next
  logic [1:0]  uci_part;
  logic        uci_station;      // a beat waits for its read
  logic [6:0]  uci_word;
  logic [13:0] uci_left;         // soft bits from the station's beat on
  logic        uci_zero;
  logic [2:0]  uci_credits;
  logic        uci_take;
  logic        uci_final;

  drain_cfg_t  part_cfg;
  logic [9:0]  part_base;
  logic [10:0] part_count;
  logic        part_zero;

  assign part_cfg = drain_cfg[uci_ctx];

  always_comb begin
    case (uci_part)
      2'd0: begin
        part_base  = part_cfg.ack_base;
        part_count = part_cfg.ack_count;
      end
      2'd1: begin
        part_base  = part_cfg.csi1_base;
        part_count = part_cfg.csi1_count;
      end
      default: begin
        part_base  = part_cfg.csi2_base;
        part_count = part_cfg.csi2_count;
      end
    endcase
  end

  assign part_zero = (uci_part == 2'd3) | (part_count == '0);
  assign uci_read  = uci_station & (uci_credits != '0) & ~uci_zero;
  assign uci_take  = uci_station & (uci_credits != '0) & (uci_zero | uci_grant);
  assign uci_final = uci_zero | (uci_left <= 14'd8);

  assign uci_read_bank    = uci_word[1:0];
  assign uci_read_address = {uci_ctx, uci_word[6:2]};

  always_ff @(posedge clk) begin
    if (rst) begin
      uci_run     <= 1'b0;
      uci_setup   <= 1'b0;
      uci_station <= 1'b0;
    end else begin
      if (uci_accept) begin
        uci_run <= 1'b1;
      end else if (uci_done) begin
        uci_run <= 1'b0;
      end

      if (uci_accept) begin
        uci_setup <= 1'b1;
      end else if (~ctx_busy[uci_ctx]) begin
        uci_setup <= 1'b0;
      end

      if (uci_setup & ~ctx_busy[uci_ctx]) begin
        uci_station <= 1'b1;
      end else if (uci_take & uci_final) begin
        uci_station <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (uci_accept) begin
      uci_ctx  <= uci_req_ctx;
      uci_part <= uci_req_part;
    end

    if (uci_setup) begin
      uci_word <= part_base[9:3];
      uci_left <= 14'(part_count * part_cfg.qm);
      uci_zero <= part_zero;
    end else if (uci_take) begin
      uci_word <= uci_word + 1'b1;
      uci_left <= uci_left - 14'd8;
    end
  end

  // UCI READ, EDGE 2
  logic       fetch_valid;
  logic       fetch_last;
  logic       fetch_zero;
  logic [1:0] fetch_bank;
  logic       uci_pop;
  logic       uci_out_valid;
  logic [64:0] uci_out;

  assign uci_pop = uci_valid & uci_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      uci_credits <= 3'(UCI_CREDITS);
    end else begin
      uci_credits <= uci_credits - 3'(uci_take) + 3'(uci_pop);
    end
  end

  always_ff @(posedge uci_clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= uci_take;
    end
  end

  always_ff @(posedge uci_clk) begin
    fetch_last <= uci_final;
    fetch_zero <= uci_zero;
    fetch_bank <= uci_word[1:0];
  end

  // UCI OUTPUT BUFFER, EDGE 3
  rcb_out_fifo #(
    .DEPTH (UCI_DEPTH),
    .WIDTH (65)
  ) u_uci_fifo (
    .clk       (uci_clk),
    .rst       (rst),
    .push      (fetch_valid),
    .push_data ({fetch_last, fetch_zero ? 64'd0 : uci_bank_data[fetch_bank]}),
    .out_valid (uci_out_valid),
    .out_data  (uci_out),
    .pop       (uci_pop)
  );

  assign uci_valid = uci_out_valid & ~hold;
  assign uci_data  = uci_out[63:0];
  assign uci_last  = uci_valid & uci_out[64];

endmodule
