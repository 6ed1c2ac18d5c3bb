# ============================================================================
# release_1_2.eco : clock gate size and timing repairs, release 1.2
# ============================================================================
# Gate copy
# The clock-tree stage's column split left this copy of the correlator's
# job load gate as an ICGx1 at the third leaf level, driving three
# registers that set the core domain's insertion delay (347.9 ps at SS on
# sign-off's parasitics). As an ICGx2 of the SLVT set they come at
# 339.8 ps, and no other domain moves.
resize u_correlator.u_job_load_gate.u_cell_column3 ICGx2_ASAP7_75t_SL

# Timing repairs of the released layout on its extracted parasitics
repair setup
repair hold
