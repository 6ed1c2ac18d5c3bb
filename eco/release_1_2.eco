# ============================================================================
# release_1_2.eco : timing repairs that end the route of release 1.2
# ============================================================================
# Setup and hold repair on the extracted parasitics of the final database.
# On a layout that meets both, the stage changes nothing.
repair setup
repair hold
