# ============================================================================
# acqmem_decks.toml
# DRC decks of every sign-off level
# ============================================================================

# The kit's extra DRC rules run on one core each and take over half an hour
# on this die, so a sign-off run leaves them out, as a release run does above
# 10,000 cells. The main rules run in every sign-off, and make signoff runs
# the extra and density rules on each revision's GDS from acqmem_rules.toml.
[decks]
extra_rules = false
