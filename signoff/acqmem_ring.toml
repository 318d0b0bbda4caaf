# ============================================================================
# acqmem_ring.toml
# Ring macro of the 8,192-sample part
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
