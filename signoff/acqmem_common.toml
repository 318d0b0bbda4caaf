# ============================================================================
# acqmem_common.toml
# Sign-off settings that every revision and speed grade of the acquisition
# memory shares: macros, scan and crossings
# ============================================================================

# Nine macros and about 31,000 cells take longer than the default time-outs.
patience = 2

# ---------------------------------------------------------------- macros
# The ring's macro stands in each part's own file.
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after global placement"

# ---------------------------------------------------------------- resets
[[crossing]]
scheme = "reset"
from   = ["lane_rst_n", "link_rst_n"]
modes  = ["func"]
reason = "each reset asserts asynchronously and is released through a two-stage synchronizer in its own clock domain only"

[[crossing]]
scheme = "other"
from   = ["lane_rst_n", "link_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and both resets are held inactive while the chains shift"

# ---------------------------------------------------------------- reset views
[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_bridge.lane_await", "u_reset_bridge.link_await",
          "u_reset_bridge.lane_ack", "u_reset_bridge.link_ack", "u_reset_bridge.lane_cleared"]
reason = "level views of each domain's reset, their acknowledges and the lane side's clear, each into a two-flop synchronizer"

# ---------------------------------------------------------------- FIFO pointers
[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.wr_gray", "u_fifo.rd_gray", "u_fifo.sent_gray"]
reason = "Gray-coded FIFO pointers and sent-frame count, each bit into its own two-flop synchronizer"

# ---------------------------------------------------------------- configuration, link to lane
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_file.cfg_req", "u_reg_file.cfg_ack"]
reason = "request and acknowledge toggles of the configuration transfer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_file.carry_decim", "u_reg_file.carry_nseg", "u_reg_file.carry_lines", "u_reg_file.carry_pretrig",
          "u_reg_file.carry_delay", "u_reg_file.carry_level", "u_reg_file.carry_hyst", "u_reg_file.carry_slope",
          "u_reg_file.carry_start", "u_reg_file.carry_stop"]
reason = "copy of the held acquisition set and command, loaded with the request toggle and captured in the lane domain when the synchronized request toggle differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_file.start_refused"]
to     = ["u_reg_file.error"]
reason = "refusal flag of a start, held until the next transfer and read in the link domain when the synchronized acknowledge completes it"

# ---------------------------------------------------------------- status, lane to link
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_file.status_req", "u_reg_file.status_ack"]
reason = "request and acknowledge toggles of the status snapshot"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_file.snapshot_running", "u_reg_file.snapshot_stopped_full", "u_reg_file.snapshot_all_read",
          "u_reg_file.snapshot_unread", "u_reg_file.snapshot_trig_count"]
reason = "held status snapshot, captured in the link domain when the synchronized acknowledge toggle matches a request made after the last reset"
