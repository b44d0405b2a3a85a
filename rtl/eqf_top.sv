// ----------------------------------------------------------------------------
// eqf_top.sv  Steppe-EQF equalization fitter top level
// ----------------------------------------------------------------------------

module eqf_top #(
  parameter int LANES = 2
) (
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                hclk,
  input  logic                hresetn,

  input  logic [16*LANES-1:0] s_axis_tdata,
  input  logic                s_axis_tvalid,
  input  logic                s_axis_tuser,
  input  logic                s_axis_tlast,
  output logic                s_axis_tready,

  output logic [143:0]        coef_data,
  output logic                coef_valid,
  output logic                coef_fault,

  input  logic                hsel,
  input  logic [11:0]         haddr,
  input  logic [1:0]          htrans,
  input  logic                hwrite,
  input  logic [2:0]          hsize,
  input  logic [31:0]         hwdata,
  input  logic                hready,
  output logic                hreadyout,
  output logic                hresp,
  output logic [31:0]         hrdata,

  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  localparam int SUM_WIDTH = 16 + $clog2(LANES);

  // ---------------------------------------------------------------------------
  // Internal signals
  // ---------------------------------------------------------------------------

  // Domain resets
  logic                        core_rst;
  logic                        fabric_rst;

  // Fabric-side configuration and status
  logic                        ctrl_enable;
  logic [2:0]                  ctrl_k_minus_1;
  logic [31:0]                 ctrl_load;
  logic                        config_write;
  logic                        command_clear_lags_set;
  logic                        command_clear_flags_set;
  logic                        command_clear_lags;
  logic                        command_clear_flags;
  logic                        config_busy;
  logic                        core_in_reset;
  logic                        status_configured;
  logic                        status_framing_error;
  logic                        status_overflow;
  logic                        status_clear_pending;
  logic                        status_solved;
  logic [12:0]                 status_width;
  logic [31:0]                 status_swath_count;
  logic [31:0]                 status_config_count;
  logic [31:0]                 status_result_count;
  logic                        status_result_fault;
  logic [143:0]                status_coefs;
  logic [31:0]                 status_residual;

  // Core-side configuration
  logic                        cfg_enable;
  logic [3:0]                  cfg_k;
  logic [31:0]                 cfg_lambda;
  logic                        cfg_generation;
  logic                        cfg_clear_lags;
  logic                        cfg_clear_flags;
  logic                        cfg_configured;

  // Core-side status
  logic                        st_framing_error;
  logic                        st_overflow;
  logic                        st_clear_pending;
  logic [12:0]                 st_width;
  logic [31:0]                 st_swath_count;
  logic [31:0]                 st_config_count;
  logic                        st_changed;
  logic [31:0]                 st_result_count;
  logic                        st_result_fault;
  logic [143:0]                st_coefs;
  logic [31:0]                 st_residual;
  logic                        st_solved;
  logic                        st_result_changed;

  // Pixel path
  logic                        config_captured;
  logic                        framing_changed;
  logic                        overflow_changed;
  logic                        beat_valid;
  logic                        beat_last;
  logic                        beat_swath_ok;
  logic                        beat_line_start;
  logic                        beat_word_switch;
  logic [2:0]                  beat_position;
  logic [8:0]                  beat_word;
  logic                        beat_buffer_select;
  logic                        beat_read;
  logic [8:0]                  beat_read_word;
  logic                        beat_middle_valid;
  logic                        beat_top_valid;
  logic                        beat_ahead_valid;
  logic [8*LANES-1:0]          beat_reference;
  logic [8*LANES-1:0]          beat_test;
  logic [2:0]                  closed_shift;
  logic [31:0]                 closed_lambda;
  logic                        closed_clear;
  logic                        closed_clear_latest;
  logic                        closed_config_latest;
  logic [8*LANES+15:0]         start_top;
  logic [8*LANES+15:0]         start_middle;
  logic [8*LANES+15:0]         start_test;
  logic [8*LANES-1:0]          ahead_top;
  logic [8*LANES-1:0]          ahead_middle;
  logic [8*LANES-1:0]          ahead_test;
  logic                        window_valid;
  logic                        window_last;
  logic                        window_swath_ok;
  logic [8*(LANES+4)-1:0]      window_top;
  logic [8*(LANES+4)-1:0]      window_middle;
  logic [8*(LANES+2)-1:0]      window_bottom;
  logic [8*(LANES+3)-1:0]      window_test_middle;
  logic [8*(LANES+1)-1:0]      window_test_bottom;
  logic                        sum_valid;
  logic                        sum_last;
  logic                        sum_swath_ok;
  logic [23*SUM_WIDTH-1:0]     lane_sum;
  logic                        snapshot_free;
  logic                        snapshot_loaded;
  logic                        snapshot_ok;
  logic [23*40-1:0]            snapshot;

  // Solver
  logic                        solve_request;
  logic                        solve_grant;
  logic                        solver_reading;
  logic [4:0]                  lag_index;
  logic [47:0]                 lag_value;
  logic [31:0]                 store_count;
  logic [31:0]                 store_lambda;
  logic                        store_fresh;
  logic                        result_valid;
  logic                        result_fault;
  logic [143:0]                result_coefs;
  logic [31:0]                 result_residual;
  logic [31:0]                 result_count;

  // ---------------------------------------------------------------------------
  // Resets and crossings
  // ---------------------------------------------------------------------------

  eqf_cdc u_cdc (
    .core_clk                (core_clk),
    .core_rst_n              (core_rst_n),
    .hclk                    (hclk),
    .hresetn                 (hresetn),
    .test_enable             (scan_en),
    .core_rst                (core_rst),
    .fabric_rst              (fabric_rst),
    .ctrl_enable             (ctrl_enable),
    .ctrl_k_minus_1          (ctrl_k_minus_1),
    .ctrl_load               (ctrl_load),
    .config_write            (config_write),
    .command_clear_lags_set  (command_clear_lags_set),
    .command_clear_flags_set (command_clear_flags_set),
    .command_clear_lags      (command_clear_lags),
    .command_clear_flags     (command_clear_flags),
    .config_busy             (config_busy),
    .core_in_reset           (core_in_reset),
    .status_configured       (status_configured),
    .status_framing_error    (status_framing_error),
    .status_overflow         (status_overflow),
    .status_clear_pending    (status_clear_pending),
    .status_solved           (status_solved),
    .status_width            (status_width),
    .status_swath_count      (status_swath_count),
    .status_config_count     (status_config_count),
    .status_result_count     (status_result_count),
    .status_result_fault     (status_result_fault),
    .status_coefs            (status_coefs),
    .status_residual         (status_residual),
    .cfg_enable              (cfg_enable),
    .cfg_k                   (cfg_k),
    .cfg_lambda              (cfg_lambda),
    .cfg_generation          (cfg_generation),
    .cfg_clear_lags          (cfg_clear_lags),
    .cfg_clear_flags         (cfg_clear_flags),
    .cfg_configured          (cfg_configured),
    .st_framing_error        (st_framing_error),
    .st_overflow             (st_overflow),
    .st_clear_pending        (st_clear_pending),
    .st_width                (st_width),
    .st_swath_count          (st_swath_count),
    .st_config_count         (st_config_count),
    .st_changed              (st_changed),
    .st_result_count         (st_result_count),
    .st_result_fault         (st_result_fault),
    .st_coefs                (st_coefs),
    .st_residual             (st_residual),
    .st_solved               (st_solved),
    .st_result_changed       (st_result_changed)
  );

  // ---------------------------------------------------------------------------
  // Control port
  // ---------------------------------------------------------------------------

  eqf_ahb_regs #(
    .LANES (LANES)
  ) u_ahb_regs (
    .hclk                    (hclk),
    .fabric_rst              (fabric_rst),
    .test_enable             (scan_en),
    .hsel                    (hsel),
    .haddr                   (haddr),
    .htrans                  (htrans),
    .hwrite                  (hwrite),
    .hsize                   (hsize),
    .hwdata                  (hwdata),
    .hready                  (hready),
    .hreadyout               (hreadyout),
    .hresp                   (hresp),
    .hrdata                  (hrdata),
    .ctrl_enable             (ctrl_enable),
    .ctrl_k_minus_1          (ctrl_k_minus_1),
    .ctrl_load               (ctrl_load),
    .config_write            (config_write),
    .command_clear_lags_set  (command_clear_lags_set),
    .command_clear_flags_set (command_clear_flags_set),
    .command_clear_lags      (command_clear_lags),
    .command_clear_flags     (command_clear_flags),
    .config_busy             (config_busy),
    .core_in_reset           (core_in_reset),
    .status_configured       (status_configured),
    .status_framing_error    (status_framing_error),
    .status_overflow         (status_overflow),
    .status_clear_pending    (status_clear_pending),
    .status_solved           (status_solved),
    .status_width            (status_width),
    .status_swath_count      (status_swath_count),
    .status_config_count     (status_config_count),
    .status_result_count     (status_result_count),
    .status_result_fault     (status_result_fault),
    .status_coefs            (status_coefs),
    .status_residual         (status_residual)
  );

  // ---------------------------------------------------------------------------
  // Pixel path
  // ---------------------------------------------------------------------------

  eqf_pixel_in #(
    .LANES (LANES)
  ) u_pixel_in (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .test_enable          (scan_en),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tuser         (s_axis_tuser),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tready        (s_axis_tready),
    .cfg_enable           (cfg_enable),
    .cfg_k                (cfg_k),
    .cfg_lambda           (cfg_lambda),
    .cfg_generation       (cfg_generation),
    .cfg_clear_lags       (cfg_clear_lags),
    .cfg_clear_flags      (cfg_clear_flags),
    .cfg_configured       (cfg_configured),
    .clear_pending        (st_clear_pending),
    .config_captured      (config_captured),
    .st_framing_error     (st_framing_error),
    .st_width             (st_width),
    .status_changed       (framing_changed),
    .beat_valid           (beat_valid),
    .beat_last            (beat_last),
    .beat_swath_ok        (beat_swath_ok),
    .beat_line_start      (beat_line_start),
    .beat_word_switch     (beat_word_switch),
    .beat_position        (beat_position),
    .beat_word            (beat_word),
    .beat_buffer_select   (beat_buffer_select),
    .beat_read            (beat_read),
    .beat_read_word       (beat_read_word),
    .beat_middle_valid    (beat_middle_valid),
    .beat_top_valid       (beat_top_valid),
    .beat_ahead_valid     (beat_ahead_valid),
    .beat_reference       (beat_reference),
    .beat_test            (beat_test),
    .closed_shift         (closed_shift),
    .closed_lambda        (closed_lambda),
    .closed_clear         (closed_clear),
    .closed_clear_latest  (closed_clear_latest),
    .closed_config_latest (closed_config_latest)
  );

  eqf_line_buffer #(
    .LANES (LANES)
  ) u_line_buffer (
    .clk                (core_clk),
    .rst                (core_rst),
    .test_enable        (scan_en),
    .beat_valid         (beat_valid),
    .beat_line_start    (beat_line_start),
    .beat_word_switch   (beat_word_switch),
    .beat_position      (beat_position),
    .beat_word          (beat_word),
    .beat_buffer_select (beat_buffer_select),
    .beat_read          (beat_read),
    .beat_read_word     (beat_read_word),
    .beat_reference     (beat_reference),
    .beat_test          (beat_test),
    .start_top          (start_top),
    .start_middle       (start_middle),
    .start_test         (start_test),
    .ahead_top          (ahead_top),
    .ahead_middle       (ahead_middle),
    .ahead_test         (ahead_test)
  );

  eqf_window #(
    .LANES (LANES)
  ) u_window (
    .clk                (core_clk),
    .rst                (core_rst),
    .test_enable        (scan_en),
    .beat_valid         (beat_valid),
    .beat_last          (beat_last),
    .beat_swath_ok      (beat_swath_ok),
    .beat_line_start    (beat_line_start),
    .beat_middle_valid  (beat_middle_valid),
    .beat_top_valid     (beat_top_valid),
    .beat_ahead_valid   (beat_ahead_valid),
    .beat_reference     (beat_reference),
    .beat_test          (beat_test),
    .start_top          (start_top),
    .start_middle       (start_middle),
    .start_test         (start_test),
    .ahead_top          (ahead_top),
    .ahead_middle       (ahead_middle),
    .ahead_test         (ahead_test),
    .window_valid       (window_valid),
    .window_last        (window_last),
    .window_swath_ok    (window_swath_ok),
    .window_top         (window_top),
    .window_middle      (window_middle),
    .window_bottom      (window_bottom),
    .window_test_middle (window_test_middle),
    .window_test_bottom (window_test_bottom)
  );

  eqf_corr_array #(
    .LANES (LANES)
  ) u_corr_array (
    .clk                (core_clk),
    .rst                (core_rst),
    .test_enable        (scan_en),
    .window_valid       (window_valid),
    .window_last        (window_last),
    .window_swath_ok    (window_swath_ok),
    .window_top         (window_top),
    .window_middle      (window_middle),
    .window_bottom      (window_bottom),
    .window_test_middle (window_test_middle),
    .window_test_bottom (window_test_bottom),
    .sum_valid          (sum_valid),
    .sum_last           (sum_last),
    .sum_swath_ok       (sum_swath_ok),
    .lane_sum           (lane_sum)
  );

  eqf_accumulators #(
    .LANES (LANES)
  ) u_accumulators (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_enable     (scan_en),
    .sum_valid       (sum_valid),
    .sum_last        (sum_last),
    .sum_swath_ok    (sum_swath_ok),
    .lane_sum        (lane_sum),
    .snapshot_free   (snapshot_free),
    .snapshot        (snapshot),
    .snapshot_loaded (snapshot_loaded),
    .snapshot_ok     (snapshot_ok),
    .cfg_clear_flags (cfg_clear_flags),
    .st_overflow     (st_overflow),
    .status_changed  (overflow_changed)
  );

  eqf_swath_update u_swath_update (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .test_enable          (scan_en),
    .snapshot             (snapshot),
    .snapshot_loaded      (snapshot_loaded),
    .snapshot_ok          (snapshot_ok),
    .snapshot_free        (snapshot_free),
    .closed_shift         (closed_shift),
    .closed_lambda        (closed_lambda),
    .closed_clear         (closed_clear),
    .closed_clear_latest  (closed_clear_latest),
    .closed_config_latest (closed_config_latest),
    .cfg_clear_lags       (cfg_clear_lags),
    .config_captured      (config_captured),
    .framing_changed      (framing_changed),
    .overflow_changed     (overflow_changed),
    .st_clear_pending     (st_clear_pending),
    .st_swath_count       (st_swath_count),
    .st_config_count      (st_config_count),
    .st_changed           (st_changed),
    .solve_request        (solve_request),
    .solve_grant          (solve_grant),
    .solver_reading       (solver_reading),
    .lag_index            (lag_index),
    .lag_value            (lag_value),
    .store_count          (store_count),
    .store_lambda         (store_lambda),
    .store_fresh          (store_fresh)
  );

  // ---------------------------------------------------------------------------
  // Solver and coefficient outputs
  // ---------------------------------------------------------------------------

  eqf_solver u_solver (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_enable     (scan_en),
    .solve_request   (solve_request),
    .solve_grant     (solve_grant),
    .solver_reading  (solver_reading),
    .lag_index       (lag_index),
    .lag_value       (lag_value),
    .store_count     (store_count),
    .store_lambda    (store_lambda),
    .store_fresh     (store_fresh),
    .result_valid    (result_valid),
    .result_fault    (result_fault),
    .result_coefs    (result_coefs),
    .result_residual (result_residual),
    .result_count    (result_count)
  );

  eqf_coef_out u_coef_out (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_enable       (scan_en),
    .result_valid      (result_valid),
    .result_fault      (result_fault),
    .result_coefs      (result_coefs),
    .result_residual   (result_residual),
    .result_count      (result_count),
    .coef_data         (coef_data),
    .coef_valid        (coef_valid),
    .coef_fault        (coef_fault),
    .st_result_count   (st_result_count),
    .st_result_fault   (st_result_fault),
    .st_coefs          (st_coefs),
    .st_residual       (st_residual),
    .st_solved         (st_solved),
    .st_result_changed (st_result_changed)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched after placement; until then the outputs stay low
  assign scan_out = 8'h00;

endmodule
