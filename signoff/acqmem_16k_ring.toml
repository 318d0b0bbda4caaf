# ============================================================================
# acqmem_16k_ring.toml
# Ring macro of the 16,384-sample part
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
