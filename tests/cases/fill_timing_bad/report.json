{
 "note": "made-up sign-off figures for the failing case of scripts/fill_timing.py",
 "figures": {
  "setup_slack_func_slow_1p08V_125C_ns": 0.02,
  "hold_slack_func_slow_1p08V_125C_ns": 1.0,
  "setup_slack_func_fast_1p32V_m40C_ns": 1.0,
  "hold_slack_func_fast_1p32V_m40C_ns": 1.0,
  "setup_slack_shift_slow_1p08V_125C_ns": 1.0,
  "setup_slack_shift_fast_1p32V_m40C_ns": 1.0,
  "hold_slack_shift_fast_1p32V_m40C_ns": 1.0,
  "setup_slack_capture_slow_1p08V_125C_ns": 1.0,
  "hold_slack_capture_slow_1p08V_125C_ns": 1.0,
  "setup_slack_capture_fast_1p32V_m40C_ns": 1.0,
  "hold_slack_capture_fast_1p32V_m40C_ns": 1.0,
  "setup_slack_mbist_slow_1p08V_125C_ns": 1.0,
  "hold_slack_mbist_slow_1p08V_125C_ns": 1.0,
  "setup_slack_mbist_fast_1p32V_m40C_ns": 1.0,
  "hold_slack_mbist_fast_1p32V_m40C_ns": 1.0,
  "setup_slack_jtag_slow_1p08V_125C_ns": 1.0,
  "hold_slack_jtag_slow_1p08V_125C_ns": 1.0,
  "setup_slack_jtag_fast_1p32V_m40C_ns": 1.0,
  "hold_slack_jtag_fast_1p32V_m40C_ns": 1.0
 }
}