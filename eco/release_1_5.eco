# ============================================================================
# release_1_5.eco : timing repairs of release 1.5
# ============================================================================
# Timing repairs of the released layout on its extracted parasitics
repair setup
repair hold
