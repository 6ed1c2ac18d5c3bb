# ============================================================================
# release_1_3.eco : timing repairs of release 1.3
# ============================================================================
# Timing repairs of the released layout on its extracted parasitics
repair setup
repair hold
