# SPARE CELLS
# The spare stage reads these from the environment. The mix, count and spread are derived in
# doc/plan.rst (Spare cells). Each group has its own tie cell, whose high output stays free for a
# patch that needs a constant.
export SPARE_GROUP_CELLS = inv_2 inv_2 nand2_2 nand2_2 nor2_2 nor2_2 a21oi_2 o21ai_2 a22oi_2 o22ai_2 \
  mux2_2 xor2_2 xnor2_2 buf_4 buf_4 buf_8 dlygate4sd3_1 sdfxtp_1 sdfrtp_1
export SPARE_BAND_GRID = 12 3
export SPARE_BAY_GROUPS = 3
export SPARE_UNITS = u_sweep_ctrl:3 u_stage_buffer:3 u_ingest:3 u_result_buffer:2 \
  u_lane[0]:2 u_lane[1]:2 u_lane[2]:2 u_lane[3]:2 u_lane[4]:2 \
  u_lane[5]:2 u_lane[6]:2 u_lane[7]:2 u_lane[8]:2
export SPARE_UNIT_SPACING = 30
export SPARE_ROW_CELLS = 10
