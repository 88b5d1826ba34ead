// ----------------------------------------------------------------------
// cumbia_pre.sv
// Pulse-response extraction engine, top level
// ----------------------------------------------------------------------

module cumbia_pre #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // Acquisition, west
  input  logic        acq_valid,
  input  logic [43:0] acq_data,

  // Scan, west. Scan insertion connects scan_in and scan_out to the chains.
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  // Pass-through, east
  output logic        pt_valid,
  output logic [43:0] pt_data,

  // Results, east
  output logic        res_valid,
  output logic [95:0] res_data,
  input  logic        res_ready
);

  assign scan_out = '0;

  // ----------------------------------------------------------------------
  // Reset
  // ----------------------------------------------------------------------

  logic rst_sync;

  reset_synchronizer u_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .rst_sync (rst_sync)
  );

  // ----------------------------------------------------------------------
  // West port and pass-through
  // ----------------------------------------------------------------------

  logic        sample_valid;
  logic        sample_bit;
  logic        cfg_valid;
  logic        cfg_write;
  logic [7:0]  cfg_address;
  logic [31:0] cfg_data;
  logic        ui_valid;
  logic        ui_start;
  logic [39:0] ui_samples;

  acquisition_port u_acquisition (
    .clk          (clk),
    .rst_sync     (rst_sync),
    .acq_valid    (acq_valid),
    .acq_data     (acq_data),
    .sample_valid (sample_valid),
    .sample_bit   (sample_bit),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_address  (cfg_address),
    .cfg_data     (cfg_data),
    .gap_freeze_n (ui_valid),
    .ui_start     (ui_start),
    .ui_samples   (ui_samples)
  );

  pass_through u_pass (
    .clk       (clk),
    .rst_sync  (rst_sync),
    .acq_valid (acq_valid),
    .acq_data  (acq_data),
    .pt_valid  (pt_valid),
    .pt_data   (pt_data)
  );

  // ----------------------------------------------------------------------
  // Configuration and lock
  // ----------------------------------------------------------------------

  logic [8:0]  lock_poly;
  logic        lock_poly_write;
  logic [1:0]  lock_state;
  logic [15:0] lock_errors;
  logic        ui_locked;
  logic [8:0]  ui_position;
  logic        lock_restart;

  logic [8:0]  rec_periods;
  logic [36:0] rec_reciprocal;
  logic        rec_reciprocal_valid;
  logic [1:0]  rec_first_phase;
  logic [1:0]  rec_aggressors;
  logic [3:0]  rec_isi_pre;
  logic [4:0]  rec_isi_post;
  logic [3:0]  rec_victim_pre;
  logic [4:0]  rec_victim_length;
  logic [8:0]  rec_victim_poly;
  logic [26:0] rec_agg_poly;
  logic [26:0] rec_agg_state;
  logic [26:0] rec_agg_start;
  logic [14:0] rec_agg_length;

  logic        readback_pop;
  logic [2:0]  readback_count;
  logic [39:0] readback_head;
  logic [39:0] readback_next;

  logic        record_accept;
  logic        record_ignored;
  logic        record_abandoned;
  logic        record_done;
  logic        engine_busy;
  logic        engine_folding;
  logic [15:0] transform_cycles;

  config_registers #(
    .LANES (LANES)
  ) u_config (
    .clk                  (clk),
    .rst_sync             (rst_sync),
    .cfg_valid            (cfg_valid),
    .cfg_write            (cfg_write),
    .cfg_address          (cfg_address),
    .cfg_data             (cfg_data),
    .lock_state           (lock_state),
    .lock_errors          (lock_errors),
    .engine_busy          (engine_busy),
    .engine_folding       (engine_folding),
    .transform_cycles     (transform_cycles),
    .record_accept        (record_accept),
    .record_ignored       (record_ignored),
    .record_abandoned     (record_abandoned),
    .record_done          (record_done),
    .lock_poly            (lock_poly),
    .lock_poly_write      (lock_poly_write),
    .rec_periods          (rec_periods),
    .rec_reciprocal       (rec_reciprocal),
    .rec_reciprocal_valid (rec_reciprocal_valid),
    .rec_first_phase      (rec_first_phase),
    .rec_aggressors       (rec_aggressors),
    .rec_isi_pre          (rec_isi_pre),
    .rec_isi_post         (rec_isi_post),
    .rec_victim_pre       (rec_victim_pre),
    .rec_victim_length    (rec_victim_length),
    .rec_victim_poly      (rec_victim_poly),
    .rec_agg_poly         (rec_agg_poly),
    .rec_agg_state        (rec_agg_state),
    .rec_agg_start        (rec_agg_start),
    .rec_agg_length       (rec_agg_length),
    .readback_pop         (readback_pop),
    .readback_count       (readback_count),
    .readback_head        (readback_head),
    .readback_next        (readback_next)
  );

  pattern_lock u_lock (
    .clk             (clk),
    .rst_sync        (rst_sync),
    .sample_valid    (sample_valid),
    .sample_bit      (sample_bit),
    .lock_poly       (lock_poly),
    .lock_poly_write (lock_poly_write),
    .ui_locked       (ui_locked),
    .ui_position     (ui_position),
    .lock_restart    (lock_restart),
    .lock_state      (lock_state),
    .lock_errors     (lock_errors)
  );

  // ----------------------------------------------------------------------
  // Engine
  // ----------------------------------------------------------------------

  logic                        ready_freeze;
  logic                        cursor_valid;
  logic [8:0]                  cursor_lag;
  logic                        summary_start;
  logic                        tap_valid;
  logic [1:0]                  tap_kind;
  logic [8:0]                  tap_lag;
  logic                        tap_in_window;
  logic                        tap_last;
  cumbia_pre_pkg::lane_command_t lane_command;

  logic [LANES*20-1:0]         lane_tap;
  logic [LANES*29-1:0]         lane_square;
  logic [LANES*36-1:0]         lane_sample_energy;
  logic [LANES*44-1:0]         lane_fold_energy;

  transform_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                  (clk),
    .rst_sync             (rst_sync),
    .scan_en              (scan_en),
    .ui_valid             (ui_valid),
    .ui_start             (ui_start),
    .ui_locked            (ui_locked),
    .ui_position          (ui_position),
    .lock_restart         (lock_restart),
    .rec_periods          (rec_periods),
    .rec_reciprocal       (rec_reciprocal),
    .rec_reciprocal_valid (rec_reciprocal_valid),
    .rec_first_phase      (rec_first_phase),
    .rec_aggressors       (rec_aggressors),
    .rec_isi_pre          (rec_isi_pre),
    .rec_isi_post         (rec_isi_post),
    .rec_victim_pre       (rec_victim_pre),
    .rec_victim_length    (rec_victim_length),
    .rec_victim_poly      (rec_victim_poly),
    .rec_agg_poly         (rec_agg_poly),
    .rec_agg_state        (rec_agg_state),
    .rec_agg_start        (rec_agg_start),
    .rec_agg_length       (rec_agg_length),
    .ready_freeze         (ready_freeze),
    .cursor_valid         (cursor_valid),
    .cursor_lag           (cursor_lag),
    .record_done          (record_done),
    .record_accept        (record_accept),
    .record_ignored       (record_ignored),
    .record_abandoned     (record_abandoned),
    .engine_busy          (engine_busy),
    .engine_folding       (engine_folding),
    .transform_cycles     (transform_cycles),
    .summary_start        (summary_start),
    .tap_valid            (tap_valid),
    .tap_kind             (tap_kind),
    .tap_lag              (tap_lag),
    .tap_in_window        (tap_in_window),
    .tap_last             (tap_last),
    .lane_command         (lane_command)
  );

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    phase_lane #(
      .LANE_INDEX (j)
    ) u_lane (
      .clk                (clk),
      .rst_sync           (rst_sync),
      .scan_en            (scan_en),
      .ui_valid           (ui_valid),
      .ui_samples         (ui_samples),
      .lane_command       (lane_command),
      .ready_freeze       (ready_freeze),
      .rec_first_phase    (rec_first_phase),
      .rec_periods        (rec_periods),
      .rec_reciprocal     (rec_reciprocal),
      .lane_tap           (lane_tap[j*20 +: 20]),
      .lane_square        (lane_square[j*29 +: 29]),
      .lane_sample_energy (lane_sample_energy[j*36 +: 36]),
      .lane_fold_energy   (lane_fold_energy[j*44 +: 44])
    );
  end

  // ----------------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------------

  result_unit #(
    .LANES (LANES)
  ) u_result (
    .clk                (clk),
    .rst_sync           (rst_sync),
    .scan_en            (scan_en),
    .tap_valid          (tap_valid),
    .tap_kind           (tap_kind),
    .tap_lag            (tap_lag),
    .tap_in_window      (tap_in_window),
    .tap_last           (tap_last),
    .summary_start      (summary_start),
    .lane_tap           (lane_tap),
    .lane_square        (lane_square),
    .lane_sample_energy (lane_sample_energy),
    .lane_fold_energy   (lane_fold_energy),
    .rec_periods        (rec_periods),
    .rec_first_phase    (rec_first_phase),
    .readback_count     (readback_count),
    .readback_head      (readback_head),
    .readback_next      (readback_next),
    .readback_pop       (readback_pop),
    .ready_freeze       (ready_freeze),
    .cursor_valid       (cursor_valid),
    .cursor_lag         (cursor_lag),
    .record_done        (record_done),
    .res_ready          (res_ready),
    .res_valid          (res_valid),
    .res_data           (res_data)
  );

endmodule
