#!/usr/bin/env bash
# eqcheck job for the bank; the inputs lie in in/ below the job's folder
set -euo pipefail
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: 'rsp_bank'
verilog_design2_top: 'rsp_bank'
liberty_files: ['$lib', '$sram']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_ring']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
threads: 6
budget_wall_s: 900
report_json: 'out/report.json'
log_file: 'out/eqcheck.log'
JOB
