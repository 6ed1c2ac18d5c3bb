# ============================================================================
# release_1_4.eco : timing repairs of release 1.4
# ============================================================================
# Timing repairs of the released layout on its extracted parasitics
repair setup
repair hold
