// Input register, RE classification and soft-bit positions of each lane.
module rcb_place
  import rcb_pkg::*;
(
  input  logic          clk,
  input  logic          rst,            // synchronous, active high
  input  logic          scan_en,

  // DEMAPPER BEAT, TAKEN AT EDGE 0
  input  logic          take,           // in_valid and in_ready
  input  logic [127:0]  in_llr,
  input  logic [3:0]    in_slot,
  input  logic [3:0]    in_symbol,
  input  logic [11:0]   in_subcarrier,
  input  logic [2:0]    in_bit,
  input  logic [4:0]    in_count,

  // ACTIVE TRANSMISSION
  input  cfg_t          cfg,
  input  logic          start,          // pulse: a commit was taken, counters restart
  input  desc_t         desc,           // head of the descriptor queue
  input  logic          desc_valid,
  output logic          desc_pop,

  // PLACED BEAT, EDGE 3
  output beat_op_t      beat,
  output logic [2:0]    inflight,       // beats in stations 0 to 3
  output logic          tag_error       // pulse: a beat's tags disagreed with the counters
);

  // CLOCK GATES
  logic       s0_valid;
  logic       s1_valid;
  logic       s2_valid;
  logic       pipe_busy;
  logic [3:0] group_clk;
  logic       beat_valid;
  logic       beat_ctx;
  // The gates open one edge after a take, from registered valids only, so
  // that no enable depends on in_valid in the same cycle. Station 0's lane
  // registers load on the free clock with take as their load enable.
  assign pipe_busy = s0_valid | s1_valid | s2_valid | beat_valid;

  for (genvar g = 0; g < 4; g++) begin : g_gate
    rcb_clock_gate u_gate (
      .clk     (clk),
      .enable  (pipe_busy),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (group_clk[g])
    );
  end

  // DERIVED CONFIGURATION
  logic [4:0]            qm_one_hot;
  logic [4:0]            last_count;
  logic [15:0]           msc_twice;
  logic [3:0][10:0]      count;
  logic [3:0][15:0]      limit;
  logic [3:0]            all_first;
  logic [3:0][16:0][4:0] ceil_table;
  logic [3:0][15:0]      hit_table;
  logic [3:0][15:0][3:0] wrap_table;
  logic [3:0]            wide;

  rcb_pos_cfg u_cfg (
    .clk        (clk),
    .cfg        (cfg),
    .qm_one_hot (qm_one_hot),
    .last_count (last_count),
    .msc_twice  (msc_twice),
    .count      (count),
    .limit      (limit),
    .all_first  (all_first),
    .ceil_table (ceil_table),
    .hit_table  (hit_table),
    .wrap_table (wrap_table),
    .wide       (wide)
  );

  // NEXT BEAT
  logic [3:0]       expect_slot;
  logic [3:0]       expect_symbol;
  logic [11:0]      expect_subcarrier;
  logic [2:0]       expect_bit;
  logic [4:0]       expect_count;
  logic             first_rep;
  logic             first_symbol;
  logic [3:1]       all_later;
  logic [4:0]       moved;
  logic [4:0]       avail_csi1;
  logic [4:0]       taken_ack;
  logic [10:0]      base_ack;
  logic [15:0]      lane_valid;
  logic [15:0][2:0] lane_row;
  logic [15:0][3:0] lane_re;
  logic [15:0][3:0] lane_before;
  logic [15:0]      lane_hit;

  logic             walk_pop;
  assign desc_pop = walk_pop & desc_valid;

  rcb_beat_walk u_walk (
    .clk               (clk),
    .rst               (rst),
    .start             (start),
    .take              (take),
    .cfg               (cfg),
    .desc              (desc),
    .desc_pop          (walk_pop),
    .qm_one_hot        (qm_one_hot),
    .last_count        (last_count),
    .msc_twice         (msc_twice),
    .count             (count),
    .limit             (limit),
    .all_first         (all_first),
    .ceil_table        (ceil_table[0]),
    .hit_table         (hit_table[0]),
    .wrap_table        (wrap_table[0]),
    .wide              (wide[0]),
    .expect_slot       (expect_slot),
    .expect_symbol     (expect_symbol),
    .expect_subcarrier (expect_subcarrier),
    .expect_bit        (expect_bit),
    .expect_count      (expect_count),
    .first_rep         (first_rep),
    .first_symbol      (first_symbol),
    .all_later         (all_later),
    .moved             (moved),
    .avail_csi1        (avail_csi1),
    .taken_ack         (taken_ack),
    .base_ack          (base_ack),
    .lane_valid        (lane_valid),
    .lane_row          (lane_row),
    .lane_re           (lane_re),
    .lane_before       (lane_before),
    .lane_hit          (lane_hit)
  );

  // EDGE 0: INPUT REGISTER
  logic             s0_first_rep;
  logic             s0_first_symbol;
  logic             s0_uci;
  logic [3:1]       s0_all;
  logic [4:0]       s0_moved;
  logic [4:0]       s0_avail_csi1;
  logic [4:0]       s0_taken_ack;
  logic [10:0]      s0_base_ack;
  logic [7:0][12:0] s0_pointer;
  logic [3:0]       s0_slot;
  logic [3:0]       s0_symbol;
  logic [11:0]      s0_subcarrier;
  logic [2:0]       s0_bit;
  logic [4:0]       s0_count;
  logic [3:0]       s0_expect_slot;
  logic [3:0]       s0_expect_symbol;
  logic [11:0]      s0_expect_subcarrier;
  logic [2:0]       s0_expect_bit;
  logic [4:0]       s0_expect_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      s0_first_rep <= first_rep;
      s0_first_symbol <= first_symbol;
      s0_uci <= desc.uci;
      s0_all <= all_later;
      s0_moved <= moved;
      s0_avail_csi1 <= avail_csi1;
      s0_taken_ack <= taken_ack;
      s0_base_ack <= base_ack;
      s0_pointer <= desc.pointer;
      s0_slot <= in_slot;
      s0_symbol <= in_symbol;
      s0_subcarrier <= in_subcarrier;
      s0_bit <= in_bit;
      s0_count <= in_count;
      s0_expect_slot <= expect_slot;
      s0_expect_symbol <= expect_symbol;
      s0_expect_subcarrier <= expect_subcarrier;
      s0_expect_bit <= expect_bit;
      s0_expect_count <= expect_count;
    end
  end

  // Station 0 lanes load with every taken beat; s0_valid qualifies them.
  logic [15:0]      s0_lane_valid;
  logic [15:0][2:0] s0_lane_row;
  logic [15:0][3:0] s0_lane_re;
  logic [15:0][3:0] s0_lane_before;
  logic [15:0]      s0_lane_hit;
  logic [15:0][7:0] s0_lane_llr;

  for (genvar g = 0; g < 4; g++) begin : g_station0
    always_ff @(posedge clk) begin
      if (take) begin
        for (int t = 4 * g; t < 4 * g + 4; t++) begin
          s0_lane_valid[t] <= lane_valid[t];
          s0_lane_row[t] <= lane_row[t];
          s0_lane_re[t] <= lane_re[t];
          s0_lane_before[t] <= lane_before[t];
          s0_lane_hit[t] <= lane_hit[t];
          s0_lane_llr[t] <= in_llr[8 * t +: 8];
        end
      end
    end
  end

  // TAG CHECK
  logic tag_mismatch;
  assign tag_mismatch = s0_slot != s0_expect_slot || s0_symbol != s0_expect_symbol || s0_subcarrier != s0_expect_subcarrier || s0_bit != s0_expect_bit || s0_count != s0_expect_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_error <= 1'b0;
    end else begin
      tag_error <= s0_valid && tag_mismatch;
    end
  end

  // EDGES 1 AND 2: CLASSIFICATION
  logic                 s1_first_rep;
  logic [7:0][12:0]     s1_pointer;
  logic [4:0]           s2_ulsch_moved;
  logic [2:0][9:0]      s2_uci_base;
  logic [15:0]          s2_lane_valid;
  logic [15:0][1:0]     s2_lane_class;
  logic [15:0][2:0]     s2_lane_row;
  logic [15:0][3:0]     s2_lane_avail;
  logic [15:0][3:0]     s2_lane_csi2;
  logic [15:0][3:0]     s2_lane_index;
  logic [15:0][7:0]     s2_lane_llr;

  rcb_pos_gen u_pos (
    .clk             (clk),
    .group_clk       (group_clk),
    .rst             (rst),
    .cfg             (cfg),
    .qm_one_hot      (qm_one_hot),
    .count           (count),
    .ceil_table      (ceil_table),
    .hit_table       (hit_table),
    .wrap_table      (wrap_table),
    .wide            (wide),
    .s0_valid        (s0_valid),
    .s0_first_rep    (s0_first_rep),
    .s0_first_symbol (s0_first_symbol),
    .s0_uci          (s0_uci),
    .s0_all          (s0_all),
    .s0_moved        (s0_moved),
    .s0_avail_csi1   (s0_avail_csi1),
    .s0_taken_ack    (s0_taken_ack),
    .s0_base_ack     (s0_base_ack),
    .s0_pointer      (s0_pointer),
    .s0_lane_valid   (s0_lane_valid),
    .s0_lane_row     (s0_lane_row),
    .s0_lane_re      (s0_lane_re),
    .s0_lane_before  (s0_lane_before),
    .s0_lane_hit     (s0_lane_hit),
    .s0_lane_llr     (s0_lane_llr),
    .s1_valid        (s1_valid),
    .s1_first_rep    (s1_first_rep),
    .s1_pointer      (s1_pointer),
    .s2_valid        (s2_valid),
    .s2_ulsch_moved  (s2_ulsch_moved),
    .s2_uci_base     (s2_uci_base),
    .s2_lane_valid   (s2_lane_valid),
    .s2_lane_class   (s2_lane_class),
    .s2_lane_row     (s2_lane_row),
    .s2_lane_avail   (s2_lane_avail),
    .s2_lane_csi2    (s2_lane_csi2),
    .s2_lane_index   (s2_lane_index),
    .s2_lane_llr     (s2_lane_llr)
  );

  // ROW POINTERS
  // The negated buffer length is registered here, because the configuration
  // is held for the whole transmission and the negation sat in the pointer
  // update's path. It follows cfg one cycle late, as the tables do.
  logic [3:0][7:0][12:0] pointer;
  logic [14:0]           ncb_negative;

  always_ff @(posedge clk) begin
    ncb_negative <= 15'd0 - {1'b0, cfg.ncb_comp};
  end

  rcb_addr_ctrl u_addr (
    .group_clk      (group_clk),
    .ncb_negative   (ncb_negative),
    .advance        (s1_valid),
    .reload         (s1_first_rep),
    .reload_pointer (s1_pointer),
    .moved          (s2_ulsch_moved),
    .pointer        (pointer)
  );

  // EDGE 3: ADDRESS LANES
  logic [LANES*$bits(lane_op_t)-1:0] lane_ops;

  for (genvar t = 0; t < LANES; t++) begin : g_lane
    rcb_addr_lane u_lane (
      .clk        (group_clk[t / 4]),
      .rst        (rst),
      .ncb_comp   (cfg.ncb_comp),
      .fill_start (cfg.fill_start),
      .fill_len   (cfg.fill_len),
      .qm_one_hot (qm_one_hot),
      .pointer    (pointer[t / 4]),
      .uci_base   (s2_uci_base),
      .valid      (s2_lane_valid[t]),
      .class_code (s2_lane_class[t]),
      .row        (s2_lane_row[t]),
      .avail      (s2_lane_avail[t]),
      .csi2       (s2_lane_csi2[t]),
      .index      (s2_lane_index[t]),
      .llr        (s2_lane_llr[t]),
      .op         (lane_ops[$bits(lane_op_t)*t +: $bits(lane_op_t)])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_ctx <= 1'b0;
    end else begin
      beat_valid <= s2_valid;
      if (s2_valid) begin
        beat_ctx <= cfg.ctx;
      end
    end
  end

  assign beat = {beat_valid, beat_ctx, lane_ops};

  // BEATS IN STATIONS 0 TO 3
  assign inflight = 3'(s0_valid) + 3'(s1_valid) + 3'(s2_valid) + 3'(beat_valid);

endmodule
