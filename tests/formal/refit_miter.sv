module refit_miter (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [3:0]   scan_in,
  input  logic         feed_in_valid,
  input  logic [1:0]   feed_in_kind,
  input  logic [3:0]   feed_in_hop,
  input  logic         feed_in_last,
  input  logic         feed_in_first,
  input  logic [1:0]   feed_in_mode,
  input  logic [255:0] feed_in_data,
  input  logic         ret_in_valid,
  input  logic         ret_in_kind,
  input  logic [2:0]   ret_in_index,
  input  logic [3:0]   ret_in_hop,
  input  logic         ret_in_credit,
  input  logic [3:0]   ret_in_credit_hop,
  input  logic [255:0] ret_in_data
);

  typedef struct packed {
    logic [3:0]   scan_out;
    logic         feed_out_valid;
    logic [1:0]   feed_out_kind;
    logic [3:0]   feed_out_hop;
    logic         feed_out_last;
    logic         feed_out_first;
    logic [1:0]   feed_out_mode;
    logic [255:0] feed_out_data;
    logic         ret_out_valid;
    logic         ret_out_kind;
    logic [2:0]   ret_out_index;
    logic [3:0]   ret_out_hop;
    logic         ret_out_credit;
    logic [3:0]   ret_out_credit_hop;
    logic [255:0] ret_out_data;
  } lane_outputs_t;

  lane_outputs_t reference_out;
  lane_outputs_t mutant_out;

  // LANES
  // Both lanes take the same inputs. scan_en is held low, as in functional mode, because in shift mode
  // every flop loads its scan input, which the RTL does not model.
  dru_lane reference (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (1'b0),
    .scan_in            (scan_in),
    .scan_out           (reference_out.scan_out),
    .feed_in_valid      (feed_in_valid),
    .feed_in_kind       (feed_in_kind),
    .feed_in_hop        (feed_in_hop),
    .feed_in_last       (feed_in_last),
    .feed_in_first      (feed_in_first),
    .feed_in_mode       (feed_in_mode),
    .feed_in_data       (feed_in_data),
    .feed_out_valid     (reference_out.feed_out_valid),
    .feed_out_kind      (reference_out.feed_out_kind),
    .feed_out_hop       (reference_out.feed_out_hop),
    .feed_out_last      (reference_out.feed_out_last),
    .feed_out_first     (reference_out.feed_out_first),
    .feed_out_mode      (reference_out.feed_out_mode),
    .feed_out_data      (reference_out.feed_out_data),
    .ret_in_valid       (ret_in_valid),
    .ret_in_kind        (ret_in_kind),
    .ret_in_index       (ret_in_index),
    .ret_in_hop         (ret_in_hop),
    .ret_in_credit      (ret_in_credit),
    .ret_in_credit_hop  (ret_in_credit_hop),
    .ret_in_data        (ret_in_data),
    .ret_out_valid      (reference_out.ret_out_valid),
    .ret_out_kind       (reference_out.ret_out_kind),
    .ret_out_index      (reference_out.ret_out_index),
    .ret_out_hop        (reference_out.ret_out_hop),
    .ret_out_credit     (reference_out.ret_out_credit),
    .ret_out_credit_hop (reference_out.ret_out_credit_hop),
    .ret_out_data       (reference_out.ret_out_data)
  );

  dru_lane mutant (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (1'b0),
    .scan_in            (scan_in),
    .scan_out           (mutant_out.scan_out),
    .feed_in_valid      (feed_in_valid),
    .feed_in_kind       (feed_in_kind),
    .feed_in_hop        (feed_in_hop),
    .feed_in_last       (feed_in_last),
    .feed_in_first      (feed_in_first),
    .feed_in_mode       (feed_in_mode),
    .feed_in_data       (feed_in_data),
    .feed_out_valid     (mutant_out.feed_out_valid),
    .feed_out_kind      (mutant_out.feed_out_kind),
    .feed_out_hop       (mutant_out.feed_out_hop),
    .feed_out_last      (mutant_out.feed_out_last),
    .feed_out_first     (mutant_out.feed_out_first),
    .feed_out_mode      (mutant_out.feed_out_mode),
    .feed_out_data      (mutant_out.feed_out_data),
    .ret_in_valid       (ret_in_valid),
    .ret_in_kind        (ret_in_kind),
    .ret_in_index       (ret_in_index),
    .ret_in_hop         (ret_in_hop),
    .ret_in_credit      (ret_in_credit),
    .ret_in_credit_hop  (ret_in_credit_hop),
    .ret_in_data        (ret_in_data),
    .ret_out_valid      (mutant_out.ret_out_valid),
    .ret_out_kind       (mutant_out.ret_out_kind),
    .ret_out_index      (mutant_out.ret_out_index),
    .ret_out_hop        (mutant_out.ret_out_hop),
    .ret_out_credit     (mutant_out.ret_out_credit),
    .ret_out_credit_hop (mutant_out.ret_out_credit_hop),
    .ret_out_data       (mutant_out.ret_out_data)
  );

  // OUTPUTS
  // Every lane output comes straight from a station flop, and scan_out is tied low. Once the share step
  // has the mutant lane read its flops from the reference lane, this holds by construction, and the
  // share step's assertion on each mutant flop carries the proof.
  always_comb begin
    assert (reference_out == mutant_out);
  end

  // POWER-UP AND RESET
  logic advance;
  logic lane_rst_n;
  logic startup = 1'b1;     // no clock edge yet
  logic reset_done = 1'b0;  // the lane's reset flop has reset the lane

  assign advance    = reference.advance;
  assign lane_rst_n = reference.lane_rst_n;

  always_ff @(posedge core_clk) begin
    startup <= 1'b0;
    if (!lane_rst_n) begin
      reset_done <= 1'b1;
    end
  end

  // The reset is low until the first clock edge, since the datapath flops have no reset and the lane
  // works only from one. Both lanes power up in the same state. The share step adds the same
  // assumption for every flop that the mutant lane reads from the reference lane.
  always_comb begin
    if (startup) begin
      assume (!core_rst_n);
      assume (reference.u_refit.position == mutant.u_refit.position);
      assume (reference.u_refit.f6_index == mutant.u_refit.f6_index);
      assume (reference.u_closing.working_index == mutant.u_closing.working_index);
      assume (reference.u_closing.newer_index == mutant.u_closing.newer_index);
      assume (reference.u_closing.older_index == mutant.u_closing.older_index);
    end
  end

  // Until the reset has passed the lane's reset flop, the lanes differ only in their positions.
  always_comb begin
    if (startup) begin
      assert (reference.u_refit.position == mutant.u_refit.position);
    end
    if (!reset_done) begin
      assert (startup || !lane_rst_n);
      assert (reference.u_refit.f6_index == mutant.u_refit.f6_index);
      assert (reference.u_closing.working_index == mutant.u_closing.working_index);
      assert (reference.u_closing.newer_index == mutant.u_closing.newer_index);
      assert (reference.u_closing.older_index == mutant.u_closing.older_index);
    end
  end

  // PIXEL ORDER
  logic       e1_valid;
  logic       e2_valid;
  logic       e3_valid;
  logic       r4_valid;
  logic       r5_valid;
  logic       f6_valid;
  logic [5:0] head_pixel;
  logic [5:0] e1_pixel;
  logic [5:0] e2_pixel;
  logic [5:0] e3_pixel;
  logic [5:0] r4_pixel;
  logic [5:0] r5_pixel;
  logic [5:0] f6_pixel;       // the pixel that F6 holds or has passed on

  logic       seen_e1 = 1'b0; // a pixel has entered the stage since the lane reset
  logic       seen_e2 = 1'b0;
  logic       seen_e3 = 1'b0;
  logic       seen_r4 = 1'b0;
  logic       seen_r5 = 1'b0;
  logic       seen_f6 = 1'b0;

  assign e1_valid   = reference.u_slots.e1_valid;
  assign e2_valid   = reference.u_evaluate.e2_valid;
  assign e3_valid   = reference.u_evaluate.e3_valid;
  assign r4_valid   = reference.u_reduce.r4_valid;
  assign r5_valid   = reference.u_residual.r5_valid;
  assign f6_valid   = reference.u_refit.f6_valid;
  assign head_pixel = reference.u_slots.pixel;
  assign e1_pixel   = reference.u_slots.e1_pixel;
  assign e2_pixel   = reference.u_evaluate.e2_pixel;
  assign e3_pixel   = reference.u_evaluate.e3_pixel;
  assign r4_pixel   = reference.u_reduce.r4_pixel;
  assign r5_pixel   = reference.u_residual.r5_pixel;

  always_ff @(posedge core_clk) begin
    seen_e1 <= lane_rst_n && (seen_e1 || reference.u_slots.issue);
    seen_e2 <= lane_rst_n && (seen_e2 || (advance && e1_valid));
    seen_e3 <= lane_rst_n && (seen_e3 || (advance && e2_valid));
    seen_r4 <= lane_rst_n && (seen_r4 || (advance && e3_valid));
    seen_r5 <= lane_rst_n && (seen_r5 || (advance && r4_valid));
    seen_f6 <= lane_rst_n && (seen_f6 || (advance && r5_valid));
    if (advance && r5_valid) begin
      f6_pixel <= r5_pixel;
    end
  end

  // The head numbers pixels from 0 after a reset, and every stage keeps its last pixel through a bubble,
  // so the stages hold consecutive pixel numbers and the first pixel to reach F6 is pixel 0.
  always_comb begin
    if (reset_done) begin
      assert (!e1_valid || seen_e1);
      assert (!e2_valid || seen_e2);
      assert (!e3_valid || seen_e3);
      assert (!r4_valid || seen_r4);
      assert (!r5_valid || seen_r5);
      assert (!f6_valid || seen_f6);
      assert (!seen_e2 || seen_e1);
      assert (!seen_e3 || seen_e2);
      assert (!seen_r4 || seen_e3);
      assert (!seen_r5 || seen_r4);
      assert (!seen_f6 || seen_r5);

      assert (head_pixel == (seen_e1 ? e1_pixel + 6'd1 : 6'd0));
      assert (!seen_e2 || (e1_pixel == e2_pixel + 6'(e1_valid)));
      assert (!seen_e3 || (e2_pixel == e3_pixel + 6'(e2_valid)));
      assert (!seen_r4 || (e3_pixel == r4_pixel + 6'(e3_valid)));
      assert (!seen_r5 || (r4_pixel == r5_pixel + 6'(r4_valid)));
      assert (!seen_f6 || (r5_pixel == f6_pixel + 6'(r5_valid)));
      assert (!(seen_e1 && !seen_e2) || (e1_valid && (e1_pixel == 6'd0)));
      assert (!(seen_e2 && !seen_e3) || (e2_valid && (e2_pixel == 6'd0)));
      assert (!(seen_e3 && !seen_r4) || (e3_valid && (e3_pixel == 6'd0)));
      assert (!(seen_r4 && !seen_r5) || (r4_valid && (r4_pixel == 6'd0)));
      assert (!(seen_r5 && !seen_f6) || (r5_valid && (r5_pixel == 6'd0)));

      assert (!seen_r5 || (reference.u_residual.r5_first == (r5_pixel == 6'd0)));
      assert (!seen_f6 || (reference.u_refit.f6_tile_end == (f6_pixel == 6'd63)));
    end
  end

  // REFIT SET
  logic [3:0]      member;
  logic [1:0]      chosen;
  logic            append;
  logic            set_fallback;
  logic [3:0][1:0] reference_position;
  logic [3:0][1:0] mutant_position;

  assign member             = reference.u_refit.member;
  assign chosen             = reference.u_refit.chosen;
  assign append             = reference.u_refit.append;
  assign set_fallback       = reference.u_refit.set_fallback;
  assign reference_position = reference.u_refit.position;
  assign mutant_position    = mutant.u_refit.position;

  // In a bubble R5 holds the pixel that the set has already taken, so the choice appends nothing,
  // unless that pixel was the first of its tile, which appends the same plane at position 0 again.
  // Positions of members agree, and an index differs only for a pixel without a fitting plane.
  always_comb begin
    if (reset_done && seen_f6) begin
      if (!r5_valid && append) begin
        assert (reference.u_residual.r5_first && member[chosen] && (reference_position[chosen] == 2'd0));
      end
      for (int j = 0; j < 4; j++) begin
        if (member[j]) begin
          assert (reference_position[j] == mutant_position[j]);
        end
      end
      if (reference.u_refit.f6_index != mutant.u_refit.f6_index) begin
        assert (set_fallback);
      end
    end
  end

  // The mutant's stray writes after a reset leave positions that differ from the reference while the
  // lane runs a tile.
  always_comb begin
    cover (reset_done && seen_f6 && (reference_position != mutant_position));
  end

  // CLOSING INDICES
  // Indices of the running tile differ only in a tile that falls back, whose closing flit 0 is sent with
  // its indices forced to zero. Older entries of the running data belong to earlier tiles and are shifted
  // out before the tile ends.
  logic [5:0]   tile_pixels;  // entries of the set's tile in the running data
  logic [125:0] tile_mask;
  logic [125:0] working_difference;

  assign tile_pixels        = f6_valid ? f6_pixel : ((f6_pixel == 6'd63) ? 6'd63 : f6_pixel + 6'd1);
  assign tile_mask          = ~((126'd1 << (2 * (63 - tile_pixels))) - 126'd1);
  assign working_difference = reference.u_closing.working_index ^ mutant.u_closing.working_index;

  always_comb begin
    if (reset_done && seen_f6 && ((working_difference & tile_mask) != 126'd0)) begin
      assert (set_fallback);
    end
    if (reference.u_closing.newer_index != mutant.u_closing.newer_index) begin
      assert (reference.u_closing.newer_header[0]);
    end
    if (reference.u_closing.older_index != mutant.u_closing.older_index) begin
      assert (reference.u_closing.older_header[0]);
    end
  end

endmodule

config refit_miter_config;
  design work.refit_miter;
  instance refit_miter.mutant.u_refit use mutated.dru_lane_refit;
endconfig
